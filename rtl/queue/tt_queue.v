// Calendar queue and slot-order drain

// Keep this block whole, so that its address decode is not merged with the
// identical decode of another block across the die
(* keep_hierarchy *)
module tt_queue (
    input              clk,
    input              rst,
    input              flush,
    input      [47:0]  slot_count,
    input      [3:0]   link_locked,

    // binner write ports, bank k at bit k of each group
    input      [3:0]   bank_valid,
    output     [3:0]   bank_ready,
    input      [191:0] bank_slot,
    input      [11:0]  bank_channel,
    input      [67:0]  bank_fine,
    input      [191:0] bank_mark,
    input      [3:0]   bank_discard,
    output     [3:0]   live_mask,

    // binner drops, bank k at bit k or field k
    input      [3:0]   binner_full,
    input      [23:0]  restart_drops,

    // drain to packer
    output             out_valid,
    input              out_ready,
    output     [47:0]  out_slot,
    output     [4:0]   out_channel,
    output     [16:0]  out_fine,

    // register block
    input              reg_sel,
    input              reg_write,
    input      [7:0]   reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    // A write clears the maximum occupancy whatever its data
    input      [31:0]  reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         reg_ack,
    output reg [31:0]  reg_rdata
);
    localparam [47:0] HOLD      = 48'd5750;
    localparam [47:0] LIVE_LOW  = 48'd10002;
    localparam [47:0] LIVE_HIGH = 48'd9998;
    localparam [47:0] AHEAD     = 48'd10000;
    localparam [47:0] STALE     = 48'd25001;

    // Slot order of two 16-bit slots less than 2^15 apart
    function at_or_below;
        input [15:0] a;
        input [15:0] b;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [15:0] gap;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            gap = b - a;
            at_or_below = !gap[15];
        end
    endfunction

    // Slot order of two 48-bit slots less than 2^47 apart, so that the
    // comparisons hold across a wrap of S and below a small S
    function earlier;
        input [47:0] a;
        input [47:0] b;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [47:0] gap;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            gap = a - b;
            earlier = gap[47];
        end
    endfunction

    // Slot counter limits, all from one sample of S
    reg [47:0] cap;
    reg        cap_valid;
    reg [2:0]  settle;
    reg [47:0] ahead_limit;
    reg [47:0] live_low;
    reg [47:0] live_high;
    reg [15:0] stale_limit;

    always @(posedge clk) begin
        cap         <= slot_count - HOLD;
        ahead_limit <= slot_count + AHEAD;
        live_low    <= slot_count - LIVE_LOW;
        live_high   <= slot_count + LIVE_HIGH;
        stale_limit <= slot_count[15:0] - STALE[15:0];
    end

    // Banks
    reg  [47:0]  close_slot;
    reg          close_valid;
    wire [3:0]   pop;
    wire [3:0]   ready;
    wire [3:0]   eligible;
    wire [3:0]   stale;
    wire [3:0]   block;
    wire [143:0] heads;
    wire [63:0]  next_slots;
    wire [191:0] marks;
    wire [3:0]   live;
    wire [51:0]  occupancy;
    wire [3:0]   drop_late;
    wire [3:0]   drop_range;
    wire [3:0]   drop_full;
    wire [55:0]  drop_flush;

    // Reset copies, one per bank, one for the drain and one for the
    // register block
    wire [3:0] bank_reset;
    wire       drain_reset;
    wire       register_reset;

    tt_reset_copy drain_reset_copy (
        .clk       (clk),
        .reset_in  (rst),
        .reset_out (drain_reset)
    );

    tt_reset_copy register_reset_copy (
        .clk       (clk),
        .reset_in  (rst),
        .reset_out (register_reset)
    );

    // Refuse a write while the bank's own copy holds it in reset
    assign bank_ready = ~bank_reset;
    assign live_mask  = live;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : bank
            tt_reset_copy reset_copy (
                .clk       (clk),
                .reset_in  (rst),
                .reset_out (bank_reset[k])
            );

            tt_queue_bank lane_bank (
                .clk           (clk),
                .rst           (bank_reset[k]),
                .flush         (flush),
                .close_valid   (close_valid),
                .close_slot    (close_slot),
                .ahead_limit   (ahead_limit),
                .live_low      (live_low),
                .live_high     (live_high),
                .stale_limit   (stale_limit),
                .in_valid      (bank_valid[k] && !bank_reset[k]),
                .in_slot       (bank_slot[48*k +: 48]),
                .in_channel    (bank_channel[3*k +: 3]),
                .in_fine       (bank_fine[17*k +: 17]),
                .in_mark       (bank_mark[48*k +: 48]),
                .in_discard    (bank_discard[k]),
                .in_locked     (link_locked[k]),
                .pop           (pop[k]),
                .head_ready    (ready[k]),
                .head_eligible (eligible[k]),
                .head_stale    (stale[k]),
                .head_block    (block[k]),
                .head          (heads[36*k +: 36]),
                .next_slot     (next_slots[16*k +: 16]),
                .mark          (marks[48*k +: 48]),
                .live          (live[k]),
                .occupancy     (occupancy[13*k +: 13]),
                .drop_late     (drop_late[k]),
                .drop_range    (drop_range[k]),
                .drop_full     (drop_full[k]),
                .drop_flush    (drop_flush[14*k +: 14])
            );
        end
    endgenerate

    // Close slot, two stages. A live link joins the minimum once its mark
    // reaches the cap, which bounds every C still in the pipeline, so C never
    // moves back. It stays in while it is live.
    wire [47:0] mark0 = marks[47:0];
    wire [47:0] mark1 = marks[95:48];
    wire [47:0] mark2 = marks[143:96];
    wire [47:0] mark3 = marks[191:144];

    reg [3:0] joined;

    always @(posedge clk) begin
        if (drain_reset || flush)
            joined <= 4'd0;
        else
            joined <= live & (joined | ({4{cap_valid}} &
                      ~{earlier(mark3, cap), earlier(mark2, cap), earlier(mark1, cap), earlier(mark0, cap)}));
    end

    // Compare every pair of marks and each mark with the cap
    reg [191:0] held_marks;
    reg [47:0]  held_cap;
    reg         held_valid;
    reg [3:0]   held_joined;
    reg [3:0]   held_under;
    reg         le01, le02, le03, le12, le13, le23;

    always @(posedge clk) begin
        held_marks  <= marks;
        held_cap    <= cap;
        held_valid  <= cap_valid;
        held_joined <= joined & live;
        held_under  <= {earlier(mark3, cap), earlier(mark2, cap), earlier(mark1, cap), earlier(mark0, cap)};
        le01 <= !earlier(mark1, mark0);
        le02 <= !earlier(mark2, mark0);
        le03 <= !earlier(mark3, mark0);
        le12 <= !earlier(mark2, mark1);
        le13 <= !earlier(mark3, mark1);
        le23 <= !earlier(mark3, mark2);
    end

    // Pick the joined mark that no other undercuts, or the cap
    wire [3:0] in_min = held_joined & held_under;
    wire [3:0] lowest;
    assign lowest[0] = in_min[0] & (~in_min[1] | le01) & (~in_min[2] | le02) & (~in_min[3] | le03);
    assign lowest[1] = in_min[1] & (~in_min[0] | ~le01) & (~in_min[2] | le12) & (~in_min[3] | le13);
    assign lowest[2] = in_min[2] & (~in_min[0] | ~le02) & (~in_min[1] | ~le12) & (~in_min[3] | le23);
    assign lowest[3] = in_min[3] & (~in_min[0] | ~le03) & (~in_min[1] | ~le13) & (~in_min[2] | ~le23);

    wire [47:0] close_next = ({48{lowest[0]}} & held_marks[47:0])   | ({48{lowest[1]}} & held_marks[95:48]) |
                             ({48{lowest[2]}} & held_marks[143:96]) | ({48{lowest[3]}} & held_marks[191:144]) |
                             ({48{~|lowest}} & held_cap);

    // Hold C invalid until the limits and the pipeline show the slot counter
    // from after a flush or reset.

    // The cap is valid once S has reached 5,750 after a flush or reset, and
    // stays valid through a wrap of S.
    always @(posedge clk) begin
        if (drain_reset || flush)
            cap_valid <= 1'b0;
        else if (settle == 3'd0 && slot_count >= HOLD)
            cap_valid <= 1'b1;
    end

    always @(posedge clk) begin
        if (drain_reset || flush) begin
            settle      <= 3'd5;
            close_valid <= 1'b0;
        end else begin
            if (settle != 3'd0)
                settle <= settle - 3'd1;
            close_valid <= held_valid && settle == 3'd0;
        end
        close_slot <= close_next;
    end

    // Drain pick from the registered compare bits
    reg       lower01, lower02, lower03, lower12, lower13, lower23;
    reg       stage_valid;
    reg [2:0] fifo_count;

    // Drop the stale head of every bank in the same cycle, so that an entry
    // never waits behind the stale heads of other banks until it leaves the
    // extension window. Several banks can pop at once, which the compare
    // bits below do not cover, so the drain waits one cycle after a drop.
    wire [3:0] stale_pick = ready & stale;
    wire       stale_any  = |stale_pick;
    reg        stale_seen;

    always @(posedge clk)
        stale_seen <= stale_any;

    wire [3:0] candidate = ready & eligible;
    wire [3:0] win;
    assign win[0] = candidate[0] & (~candidate[1] | lower01) & (~candidate[2] | lower02) & (~candidate[3] | lower03);
    assign win[1] = candidate[1] & (~candidate[0] | ~lower01) & (~candidate[2] | lower12) & (~candidate[3] | lower13);
    assign win[2] = candidate[2] & (~candidate[0] | ~lower02) & (~candidate[1] | ~lower12) & (~candidate[3] | lower23);
    assign win[3] = candidate[3] & (~candidate[0] | ~lower03) & (~candidate[1] | ~lower13) & (~candidate[2] | ~lower23);

    wire       can_take = fifo_count + {2'd0, stage_valid} < 3'd4;
    wire       drain    = !stale_any && !stale_seen && |win && can_take && !(|block) && !drain_reset;

    assign pop = drain_reset ? 4'd0 : stale_any ? stale_pick : win & {4{drain}};

    // Compare the heads of the next cycle, at most one bank pops. Each pair
    // is compared for every case before the pick, which then only selects.
    wire [15:0] head_slot0 = heads[35:20];
    wire [15:0] head_slot1 = heads[71:56];
    wire [15:0] head_slot2 = heads[107:92];
    wire [15:0] head_slot3 = heads[143:128];
    wire [15:0] next_slot0 = next_slots[15:0];
    wire [15:0] next_slot1 = next_slots[31:16];
    wire [15:0] next_slot2 = next_slots[47:32];
    wire [15:0] next_slot3 = next_slots[63:48];

    wire lower01_next = pop[0] ? at_or_below(next_slot0, head_slot1) :
                        pop[1] ? at_or_below(head_slot0, next_slot1) : at_or_below(head_slot0, head_slot1);
    wire lower02_next = pop[0] ? at_or_below(next_slot0, head_slot2) :
                        pop[2] ? at_or_below(head_slot0, next_slot2) : at_or_below(head_slot0, head_slot2);
    wire lower03_next = pop[0] ? at_or_below(next_slot0, head_slot3) :
                        pop[3] ? at_or_below(head_slot0, next_slot3) : at_or_below(head_slot0, head_slot3);
    wire lower12_next = pop[1] ? at_or_below(next_slot1, head_slot2) :
                        pop[2] ? at_or_below(head_slot1, next_slot2) : at_or_below(head_slot1, head_slot2);
    wire lower13_next = pop[1] ? at_or_below(next_slot1, head_slot3) :
                        pop[3] ? at_or_below(head_slot1, next_slot3) : at_or_below(head_slot1, head_slot3);
    wire lower23_next = pop[2] ? at_or_below(next_slot2, head_slot3) :
                        pop[3] ? at_or_below(head_slot2, next_slot3) : at_or_below(head_slot2, head_slot3);

    always @(posedge clk) begin
        lower01 <= lower01_next;
        lower02 <= lower02_next;
        lower03 <= lower03_next;
        lower12 <= lower12_next;
        lower13 <= lower13_next;
        lower23 <= lower23_next;
    end

    // Stage the picked entry, then extend its slot against S
    reg [35:0] stage_entry;
    reg [1:0]  stage_bank;

    wire [35:0] picked = ({36{win[0]}} & heads[35:0])   | ({36{win[1]}} & heads[71:36]) |
                         ({36{win[2]}} & heads[107:72]) | ({36{win[3]}} & heads[143:108]);

    always @(posedge clk) begin
        if (drain_reset || flush)
            stage_valid <= 1'b0;
        else
            stage_valid <= drain;
        stage_entry <= picked;
        stage_bank  <= {win[3] | win[2], win[3] | win[1]};
    end

    wire [15:0] age      = ahead_limit[15:0] - stage_entry[35:20];
    wire [47:0] extended = ahead_limit - {32'd0, age};

    // Output queue
    reg [69:0] fifo [0:3];
    reg [1:0]  fifo_read;
    reg [1:0]  fifo_write;

    wire fifo_pop = out_valid && out_ready;

    always @(posedge clk) begin
        if (stage_valid)
            fifo[fifo_write] <= {extended, stage_bank, stage_entry[19:0]};
        if (drain_reset || flush) begin
            fifo_read  <= 2'd0;
            fifo_write <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            if (stage_valid)
                fifo_write <= fifo_write + 2'd1;
            if (fifo_pop)
                fifo_read <= fifo_read + 2'd1;
            fifo_count <= fifo_count + {2'd0, stage_valid} - {2'd0, fifo_pop};
        end
    end

    assign out_valid   = fifo_count != 3'd0;
    assign out_slot    = fifo[fifo_read][69:22];
    assign out_channel = fifo[fifo_read][21:17];
    assign out_fine    = fifo[fifo_read][16:0];

    // Drop counters
    reg [31:0] late_count  [0:3];
    reg [31:0] full_count  [0:3];
    reg [31:0] stale_count [0:3];
    reg [31:0] range_count [0:3];
    reg [31:0] flush_count [0:3];
    reg [31:0] binner_full_count [0:3];
    reg [31:0] restart_count [0:3];
    reg [12:0] occupancy_max [0:3];
    reg [3:0]  max_clear;

    integer start_lane, flush_lane, binner_lane, drop_lane;
    initial begin
        for (start_lane = 0; start_lane < 4; start_lane = start_lane + 1)
            flush_count[start_lane] = 32'd0;
    end

    // Flush counts survive a core reset, so that they show what it dropped
    always @(posedge clk) begin
        for (flush_lane = 0; flush_lane < 4; flush_lane = flush_lane + 1)
            flush_count[flush_lane] <= flush_count[flush_lane] + {18'd0, drop_flush[14*flush_lane +: 14]};
    end

    // Register the binner drops, which come from the lanes across the die
    reg [3:0]  full_seen;
    reg [23:0] restart_seen;

    always @(posedge clk) begin
        full_seen    <= register_reset ? 4'd0 : binner_full;
        restart_seen <= register_reset ? 24'd0 : restart_drops;
    end

    always @(posedge clk) begin
        for (binner_lane = 0; binner_lane < 4; binner_lane = binner_lane + 1) begin
            if (register_reset) begin
                binner_full_count[binner_lane] <= 32'd0;
                restart_count[binner_lane]     <= 32'd0;
            end else begin
                binner_full_count[binner_lane] <= binner_full_count[binner_lane] + {31'd0, full_seen[binner_lane]};
                restart_count[binner_lane]     <= restart_count[binner_lane] + {26'd0, restart_seen[6*binner_lane +: 6]};
            end
        end
    end

    always @(posedge clk) begin
        for (drop_lane = 0; drop_lane < 4; drop_lane = drop_lane + 1) begin
            if (register_reset) begin
                late_count[drop_lane]    <= 32'd0;
                full_count[drop_lane]    <= 32'd0;
                stale_count[drop_lane]   <= 32'd0;
                range_count[drop_lane]   <= 32'd0;
                occupancy_max[drop_lane] <= 13'd0;
            end else begin
                late_count[drop_lane]  <= late_count[drop_lane]  + {31'd0, drop_late[drop_lane]};
                full_count[drop_lane]  <= full_count[drop_lane]  + {31'd0, drop_full[drop_lane]};
                range_count[drop_lane] <= range_count[drop_lane] + {31'd0, drop_range[drop_lane]};
                stale_count[drop_lane] <= stale_count[drop_lane] + {31'd0, stale_pick[drop_lane]};
                if (max_clear[drop_lane])
                    occupancy_max[drop_lane] <= occupancy[13*drop_lane +: 13];
                else if (occupancy[13*drop_lane +: 13] > occupancy_max[drop_lane])
                    occupancy_max[drop_lane] <= occupancy[13*drop_lane +: 13];
            end
        end
    end

    // Register reads and the max-occupancy clear
    wire       request = reg_sel && !reg_ack;
    wire [1:0] index   = reg_addr[1:0];

    // Take the current occupancy into the maximum that is read, because the
    // registered maximum lags a rising occupancy by one cycle
    wire [12:0] read_occupancy = occupancy[13*index +: 13];
    wire [12:0] read_maximum   = read_occupancy > occupancy_max[index] ? read_occupancy : occupancy_max[index];

    always @(posedge clk) begin
        if (register_reset)
            reg_ack <= 1'b0;
        else
            reg_ack <= request;

        max_clear <= 4'd0;
        if (request && reg_write && reg_addr[7:2] == 6'd1)
            max_clear[index] <= 1'b1;

        case (reg_addr[7:2])
            6'd0: case (index)
                2'd0:    reg_rdata <= {27'd0, close_valid, live};
                2'd1:    reg_rdata <= close_slot[31:0];
                2'd2:    reg_rdata <= {16'd0, close_slot[47:32]};
                default: reg_rdata <= 32'd0;
            endcase
            6'd1:    reg_rdata <= {3'd0, read_maximum, 3'd0, read_occupancy};
            6'd2:    reg_rdata <= late_count[index];
            6'd3:    reg_rdata <= full_count[index];
            6'd4:    reg_rdata <= stale_count[index];
            6'd5:    reg_rdata <= range_count[index];
            6'd6:    reg_rdata <= flush_count[index];
            6'd8:    reg_rdata <= binner_full_count[index];
            6'd9:    reg_rdata <= restart_count[index];
            default: reg_rdata <= 32'd0;
        endcase
    end

endmodule
