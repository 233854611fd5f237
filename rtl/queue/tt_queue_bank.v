// Calendar queue bank

module tt_queue_bank (
    input             clk,
    input             rst,
    input             flush,

    // time base and close slot, registered in the queue
    input             close_valid,
    input      [47:0] close_slot,
    input      [47:0] ahead_limit,
    input      [47:0] live_low,
    input      [47:0] live_high,
    input      [15:0] stale_limit,

    // binner write port
    input             in_valid,
    input      [47:0] in_slot,
    input      [2:0]  in_channel,
    input      [16:0] in_fine,
    input      [47:0] in_mark,
    input             in_discard,
    input             in_locked,

    // drain side
    input             pop,
    output reg        head_ready,
    output reg        head_eligible,
    output reg        head_stale,
    output reg        head_block,
    output     [35:0] head,
    output     [15:0] next_slot,
    output reg [47:0] mark,
    output reg        live,

    // status
    output reg [12:0] occupancy,
    output reg        drop_late,
    output reg        drop_range,
    output reg        drop_full,
    output reg [13:0] drop_flush
);
    localparam HEADS = 3;

    // Input register
    reg        write1;
    reg [47:0] slot1;
    reg [19:0] data1;
    reg [47:0] mark1;
    reg        locked1;
    reg        discard1;
    reg        discard2;

    always @(posedge clk) begin
        if (rst || flush)
            write1 <= 1'b0;
        else
            write1 <= in_valid;
        slot1    <= in_slot;
        data1    <= {in_channel, in_fine};
        mark1    <= in_mark;
        locked1  <= in_locked && !rst;
        discard1 <= in_discard || flush;
        discard2 <= discard1;
    end

    // Check the write against C, the window and the space left
    reg        write2;
    reg [35:0] entry2;
    reg [47:0] mark2;

    // Compare as 48-bit differences, which hold across a wrap of S
    /* verilator lint_off UNUSEDSIGNAL */
    wire [47:0] to_close  = slot1 - close_slot;
    wire [47:0] past_far  = ahead_limit - slot1;
    wire [47:0] above_low = mark1 - live_low;
    wire [47:0] below_top = live_high - mark1;
    /* verilator lint_on UNUSEDSIGNAL */

    wire late  = close_valid && to_close[47];
    wire ahead = past_far[47];
    wire full  = occupancy == 13'd4096 || (occupancy == 13'd4095 && write2);

    always @(posedge clk) begin
        if (rst || flush) begin
            write2     <= 1'b0;
            drop_late  <= 1'b0;
            drop_range <= 1'b0;
            drop_full  <= 1'b0;
        end else begin
            write2     <= write1 && !discard1 && !late && !ahead && !full;
            drop_late  <= write1 && !discard1 && late;
            drop_range <= write1 && !discard1 && !late && ahead;
            drop_full  <= write1 && !discard1 && !late && !ahead && full;
        end
        entry2 <= {slot1[15:0], data1};
        mark2  <= mark1;
    end

    // Liveness from the mark the binner reports. A mark of the old time base
    // never counts, and the counted mark lags this flag by one cycle, so the
    // link stays out for one cycle after the binner leaves the old time base.
    always @(posedge clk) begin
        if (rst || flush)
            live <= 1'b0;
        else
            live <= locked1 && !discard1 && !discard2 && !above_low[47] && !below_top[47];
    end

    // Bank memory
    reg [35:0] memory [0:4095];
    reg [35:0] read_data;
    reg [12:0] write_pointer;
    reg [12:0] read_pointer;

    always @(posedge clk) begin
        if (write2)
            memory[write_pointer[11:0]] <= entry2;
        read_data <= memory[read_pointer[11:0]];
    end

    // Prefetch registers, head first
    reg [35:0] head0;
    reg [35:0] head1;
    reg [35:0] head2;
    reg [1:0]  heads;
    reg        reading;
    reg [15:0] floor_slot;

    wire [1:0] left       = heads - {1'b0, pop};
    wire [1:0] heads_next = left + {1'b0, reading};
    wire       unread     = write_pointer != read_pointer;
    wire       issue      = unread && heads_next != HEADS;
    wire       fresh      = reading && left == 2'd0;

    // Form both counts before the pop is known, so that the drain's late pick
    // only selects between them
    wire [12:0] occupancy_kept   = occupancy + {12'd0, write2};
    wire [12:0] occupancy_popped = occupancy + {12'd0, write2} - 13'd1;
    wire [12:0] occupancy_next   = pop ? occupancy_popped : occupancy_kept;
    wire        empty_write    = write2 && occupancy == 13'd0;

    assign head      = head0;
    assign next_slot = head1[35:20];

    // Compare both candidate heads before the pick is known, then let the
    // pop select. The pick comes late in the cycle, so only a mux may follow it.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] close0 = close_slot[15:0] - head0[35:20];
    wire [15:0] close1 = close_slot[15:0] - head1[35:20];
    wire [15:0] closew = close_slot[15:0] - entry2[35:20];
    wire [15:0] closef = close_slot[15:0] - floor_slot;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0] stale0 = stale_limit - head0[35:20];
    wire [15:0] stale1 = stale_limit - head1[35:20];

    wire eligible0 = !close0[15];
    wire eligible1 = !close1[15];
    wire old0      = stale0 < 16'd30535;
    wire old1      = stale1 < 16'd30535;

    wire floor_closed = pop ? eligible0 : empty_write ? !closew[15] : !closef[15];
    wire [15:0] floor_next = pop ? head0[35:20] : empty_write ? entry2[35:20] : floor_slot;

    wire held_next  = write2 || (pop ? occupancy != 13'd1 : occupancy != 13'd0);
    wire ready_next = heads_next != 2'd0 && !fresh;

    always @(posedge clk) begin
        if (rst || flush) begin
            write_pointer <= 13'd0;
            read_pointer  <= 13'd0;
            occupancy     <= 13'd0;
            heads         <= 2'd0;
            reading       <= 1'b0;
            head_ready    <= 1'b0;
            head_eligible <= 1'b0;
            head_stale    <= 1'b0;
            head_block    <= 1'b0;
        end else begin
            if (write2)
                write_pointer <= write_pointer + 13'd1;
            if (issue)
                read_pointer <= read_pointer + 13'd1;
            occupancy     <= occupancy_next;
            heads         <= heads_next;
            reading       <= issue;
            head_ready    <= ready_next;
            head_eligible <= close_valid && (pop ? eligible1 : eligible0);
            head_stale    <= pop ? old1 : old0;
            head_block    <= !ready_next && held_next && close_valid && floor_closed;
        end
        floor_slot <= floor_next;
    end

    // Shift on a pop and land the read in the first free register
    always @(posedge clk) begin
        if (pop) begin
            head0 <= head1;
            head1 <= head2;
        end
        if (reading) begin
            case (left)
                2'd0:    head0 <= read_data;
                2'd1:    head1 <= read_data;
                default: head2 <= read_data;
            endcase
        end
    end

    // Count the mark once the bank shows its lowest entry
    always @(posedge clk) begin
        if (rst || flush)
            mark <= 48'd0;
        else if ((occupancy == 13'd0 && !write2) || head_ready)
            mark <= mark2;
    end

    // Start empty at configuration, so that the first reset counts no drop
    initial begin
        write1    = 1'b0;
        write2    = 1'b0;
        occupancy  = 13'd0;
        drop_flush = 14'd0;
    end

    // Count what a flush or reset empties, and every write of the old time base
    always @(posedge clk)
        drop_flush <= (rst || flush) ? {1'b0, occupancy} + {13'd0, write2} + {13'd0, write1} + {13'd0, in_valid && !rst} :
                                       {13'd0, write1 && discard1};

endmodule
