// Link receiver

module tt_link_rx (
    input          clk_link,
    input  [23:0]  rx_word,

    input          clk_core,
    input          rst_core,
    input  [47:0]  slot_count,
    input          ref_pulse,
    input          count_clear,
    input          count_clear_local,
    input          link_reset_request,

    output         out_valid,
    input          out_ready,
    output [1:0]   out_kind,
    output [47:0]  out_coarse,
    output [2:0]   out_channel,
    output [127:0] out_word,
    output         locked,
    output [47:0]  watermark,
    output         restart_due,
    output         restart_taken,
    output         clear_hold,
    output         capture_restart,

    input          reg_sel,
    input          reg_write,
    input  [7:0]   reg_addr,
    input  [31:0]  reg_wdata,
    output         reg_ack,
    output [31:0]  reg_rdata
);
    wire enable;
    wire link_rst;
    wire run_done_seen;
    reg  link_down;

    // Link reset request, held until the link clock has run 16 cycles
    localparam HOLD_IDLE    = 2'd0;
    localparam HOLD_ASSERT  = 2'd1;
    localparam HOLD_RELEASE = 2'd2;

    reg  [1:0] hold_state;
    reg        hold;
    reg        hold_link;
    reg        hold_again;
    wire       hold_wanted = link_reset_request || !enable || link_down;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            hold_state <= HOLD_ASSERT;
            hold       <= 1'b1;
            hold_link  <= 1'b1;
            hold_again <= 1'b0;
        end else begin
            case (hold_state)
                HOLD_IDLE:
                    if (hold_wanted) begin
                        hold_state <= HOLD_ASSERT;
                        hold       <= 1'b1;
                        hold_link  <= 1'b1;
                    end
                HOLD_ASSERT:
                    if (run_done_seen && !hold_wanted) begin
                        hold_state <= HOLD_RELEASE;
                        hold       <= 1'b0;
                        hold_link  <= 1'b0;
                    end
                default: begin
                    if (hold_wanted)
                        hold_again <= 1'b1;
                    if (!run_done_seen) begin
                        hold_again <= 1'b0;
                        if (hold_again || hold_wanted) begin
                            hold_state <= HOLD_ASSERT;
                            hold       <= 1'b1;
                            hold_link  <= 1'b1;
                        end else begin
                            hold_state <= HOLD_IDLE;
                        end
                    end
                end
            endcase
        end

    // Count link cycles under the request. These flops have no reset
    // because they must run while the link logic is held in reset, and they
    // start from their configuration value.
    /* verilator lint_off PROCASSINIT */
    reg       hold_meta = 1'b0;
    reg       hold_seen = 1'b0;
    reg [4:0] run       = 5'd0;
    reg [3:0] pace      = 4'd0;
    reg [3:0] pace_gray = 4'd0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk_link) begin
        hold_meta <= hold;
        hold_seen <= hold_meta;
        if (!hold_seen)
            run <= 5'd0;
        else if (!run[4])
            run <= run + 5'd1;
    end

    tt_link_sync #(.WIDTH(1)) run_done_sync (
        .clk(clk_core), .rst(rst_core), .in(run[4]), .out(run_done_seen));

    // Link reset, asserted with the request and released on the link clock.
    // A copy of the hold flop drives it, so that hold itself stays a plain
    // synchronous signal in the core.
    reg [1:0] link_rst_pipe;

    always @(posedge clk_link or posedge hold_link)
        if (hold_link)
            link_rst_pipe <= 2'b11;
        else
            link_rst_pipe <= {link_rst_pipe[0], 1'b0};

    assign link_rst = link_rst_pipe[1];

    // Count link cycles for the core, free running, in Gray code from a flop
    always @(posedge clk_link) begin
        pace      <= pace + 4'd1;
        pace_gray <= pace ^ (pace >> 1);
    end

    // Alignment and frame checks
    wire [7:0]   offset;
    wire         aligned;
    wire [127:0] frame_word;
    wire         accept;
    wire [1:0]   accept_kind;
    wire [19:0]  accept_coarse;
    wire [2:0]   accept_channel;
    wire         event_hunt;
    wire         event_frame;
    wire         event_crc_error;
    wire         event_coarse_error;
    wire         event_fifo_drop;

    tt_link_align align (
        .clk                (clk_link),
        .rst                (link_rst),
        .rx_word            (rx_word),
        .offset             (offset),
        .locked             (aligned),
        .frame_word         (frame_word),
        .accept             (accept),
        .accept_kind        (accept_kind),
        .accept_coarse      (accept_coarse),
        .accept_channel     (accept_channel),
        .event_hunt         (event_hunt),
        .event_frame        (event_frame),
        .event_crc_error    (event_crc_error),
        .event_coarse_error (event_coarse_error)
    );

    // Crossing FIFO
    wire        write_enable;
    wire [71:0] write_data;
    wire        write_room_one;
    wire        write_room_three;
    wire        read_enable;
    wire [71:0] read_data;
    wire        read_empty;
    wire [9:0]  read_used;

    tt_link_writer writer (
        .clk             (clk_link),
        .rst             (link_rst),
        .locked          (aligned),
        .accept          (accept),
        .accept_kind     (accept_kind),
        .accept_coarse   (accept_coarse),
        .accept_channel  (accept_channel),
        .frame_word      (frame_word),
        .write_room_one   (write_room_one),
        .write_room_three (write_room_three),
        .write_enable    (write_enable),
        .write_data      (write_data),
        .event_fifo_drop (event_fifo_drop)
    );

    tt_link_fifo fifo (
        .write_clk    (clk_link),
        .write_rst    (link_rst),
        .write_enable (write_enable),
        .write_data   (write_data),
        .write_room_one   (write_room_one),
        .write_room_three (write_room_three),
        .read_clk     (clk_core),
        .read_rst     (rst_core),
        .read_clear   (hold),
        .read_enable  (read_enable),
        .read_data    (read_data),
        .read_empty   (read_empty),
        .read_used    (read_used)
    );

    // Core side of the lane
    wire aligned_seen;
    wire waiting_restart;
    wire restart_lost;
    wire event_drop;
    reg  locked_core;

    tt_link_reader reader (
        .clk               (clk_core),
        .rst               (rst_core),
        .flush             (hold),
        .read_empty        (read_empty),
        .read_enable       (read_enable),
        .read_data         (read_data),
        .slot_count        (slot_count),
        .count_clear       (count_clear),
        .count_clear_local (count_clear_local),
        .locked            (locked_core),
        .out_valid         (out_valid),
        .out_ready         (out_ready),
        .out_kind          (out_kind),
        .out_coarse        (out_coarse),
        .out_channel       (out_channel),
        .out_word          (out_word),
        .watermark         (watermark),
        .waiting_restart   (waiting_restart),
        .restart_lost      (restart_lost),
        .restart_due       (restart_due),
        .restart_taken     (restart_taken),
        .clear_hold        (clear_hold),
        .event_drop        (event_drop)
    );

    // Link events cross as toggles. Events of one kind are at least six link
    // cycles apart, so every toggle is seen by the core.
    reg  [4:0] event_toggle;
    wire [4:0] event_toggle_seen;
    reg  [4:0] event_toggle_last;
    wire [4:0] link_events = {event_fifo_drop, event_hunt, event_coarse_error,
                              event_crc_error, event_frame};

    always @(posedge clk_link or posedge link_rst)
        if (link_rst)
            event_toggle <= 5'd0;
        else
            event_toggle <= event_toggle ^ link_events;

    tt_link_sync #(.WIDTH(5)) event_sync (
        .clk(clk_core), .rst(rst_core), .in(event_toggle), .out(event_toggle_seen));

    // Ignore toggle changes under the link reset, which clears the toggles
    always @(posedge clk_core or posedge rst_core)
        if (rst_core)
            event_toggle_last <= 5'd0;
        else
            event_toggle_last <= event_toggle_seen;

    wire [4:0] core_events = hold ? 5'd0 : (event_toggle_seen ^ event_toggle_last);

    // Status bits and offset
    wire [3:0] pace_seen_gray;
    wire [7:0] offset_seen;

    tt_link_sync #(.WIDTH(1)) status_sync (
        .clk(clk_core), .rst(rst_core), .in(aligned), .out(aligned_seen));

    tt_link_sync #(.WIDTH(4)) pace_sync (
        .clk(clk_core), .rst(rst_core), .in(pace_gray), .out(pace_seen_gray));

    tt_link_handshake #(.WIDTH(8)) offset_handshake (
        .src_clk(clk_link), .src_rst(link_rst), .src_data(offset),
        .dst_clk(clk_core), .dst_rst(rst_core), .dst_data(offset_seen));

    // Clock check. The link clock makes exactly 5 cycles in every 3 core
    // cycles, so the count seen at the end of each 3-cycle window, less 5
    // per window, stays within one cycle of its value when the check was
    // armed. Each reading can miss the cycle whose edge lies at the sampling
    // instant, which is why one cycle is allowed. A drift of 2 or more
    // cycles means that the chip's clock, and with it its count, slipped.
    reg  [3:0] pace_seen;
    reg  [3:0] pace_last;
    reg  [1:0] window;
    reg        armed;
    reg  [4:0] drift;
    reg        clock_lost;
    reg        slip_seen;
    wire [3:0] pace_step   = pace_seen - pace_last;
    wire       window_end  = (window == 2'd2);
    wire [4:0] drift_sum   = drift + {1'b0, pace_step} - (window_end ? 5'd5 : 5'd0);
    wire       drift_out   = (drift_sum != 5'd0) && (drift_sum != 5'd1) && (drift_sum != 5'd31);
    wire       slip        = armed && window_end && drift_out && !hold;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            pace_seen  <= 4'd0;
            pace_last  <= 4'd0;
            window     <= 2'd0;
            armed      <= 1'b0;
            drift      <= 5'd0;
            clock_lost <= 1'b0;
            slip_seen  <= 1'b0;
        end else begin
            pace_seen <= {pace_seen_gray[3], ^pace_seen_gray[3:2],
                          ^pace_seen_gray[3:1], ^pace_seen_gray[3:0]};
            pace_last <= pace_seen;
            window    <= window_end ? 2'd0 : window + 2'd1;
            slip_seen <= slip;

            // Arm at the first window end out of the link reset
            if (hold || slip) begin
                armed <= 1'b0;
                drift <= 5'd0;
            end else if (!armed) begin
                armed <= window_end;
                drift <= 5'd0;
            end else begin
                drift <= drift_sum;
            end

            if (slip)
                clock_lost <= 1'b1;
            else if (hold_state == HOLD_RELEASE)
                clock_lost <= 1'b0;
        end

    // Reference slot check. A chip reads its count at the falling edge of
    // a reference request, so every reference item of one request carries
    // S at that request plus a constant gap. Only the low 8 bits are
    // compared, and a slip by a multiple of 256 slots is left to the clock
    // check.
    localparam KIND_REF = 2'd2;

    reg  [7:0] trigger_slot;
    reg        trigger_valid;
    reg        ref_seen;
    reg  [7:0] ref_gap;
    reg  [7:0] ref_delay;
    reg        ref_learned;
    reg  [7:0] slip_offset;
    reg        slip_recheck;
    reg        slot_slip;
    reg        slot_lost;
    wire       global_clear = count_clear && !count_clear_local;
    wire [7:0] ref_offset   = ref_gap - ref_delay;
    wire       ref_check    = ref_seen && ref_learned && !slot_lost && !hold;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            trigger_slot  <= 8'd0;
            trigger_valid <= 1'b0;
            ref_seen      <= 1'b0;
            ref_gap       <= 8'd0;
            ref_delay     <= 8'd0;
            ref_learned   <= 1'b0;
            slip_offset   <= 8'd0;
            slip_recheck  <= 1'b0;
            slot_slip     <= 1'b0;
            slot_lost     <= 1'b0;
        end else begin
            // Note S of the latest request to this chip
            if (global_clear)
                trigger_valid <= 1'b0;
            else if (ref_pulse) begin
                trigger_slot  <= slot_count[7:0];
                trigger_valid <= 1'b1;
            end

            // Take the gap of every reference item that leaves the reader
            ref_seen <= out_valid && out_ready && out_kind == KIND_REF && trigger_valid && !global_clear;
            ref_gap  <= out_coarse[7:0] - trigger_slot;

            // Learn the gap at the first reference of each time base. A
            // link reset keeps it, because its link clear restores the gap.
            // The first reference after a slip take-down that shows the
            // same offset again means the learned gap was wrong, so it is
            // learned again instead of taking the link down a second time.
            slot_slip <= 1'b0;
            if (global_clear) begin
                ref_learned  <= 1'b0;
                slip_recheck <= 1'b0;
            end else if (ref_seen && !ref_learned) begin
                ref_learned <= 1'b1;
                ref_delay   <= ref_gap;
            end else if (ref_check) begin
                slip_recheck <= 1'b0;
                if (slip_recheck && ref_offset == slip_offset) begin
                    ref_delay <= ref_gap;
                end else if (ref_offset != 8'd0) begin
                    slot_slip    <= 1'b1;
                    slip_offset  <= ref_offset;
                    slip_recheck <= 1'b1;
                end
            end

            // Ignore the rest of the request until the link reset ends
            if (slot_slip)
                slot_lost <= 1'b1;
            else if (hold_state == HOLD_RELEASE)
                slot_lost <= 1'b0;
        end

    // The link goes down for a take-down of its own, a clock slip, a slot
    // slip or a lost restart frame, and every one of them resets it. The
    // request leaves a flop, which keeps the checks off the reset and
    // counter paths.
    reg aligned_last;
    reg restart_lost_last;
    reg restart_missed;
    reg locked_last;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            link_down         <= 1'b0;
            aligned_last      <= 1'b0;
            restart_lost_last <= 1'b0;
            restart_missed    <= 1'b0;
            locked_core       <= 1'b0;
            locked_last       <= 1'b0;
        end else begin
            link_down         <= !hold && ((aligned_last && !aligned_seen) || slip || slot_slip ||
                                           (restart_lost && !restart_lost_last));
            aligned_last      <= aligned_seen && !hold;
            restart_lost_last <= restart_lost;
            if (restart_lost)
                restart_missed <= 1'b1;
            else if (hold_state == HOLD_RELEASE)
                restart_missed <= 1'b0;
            locked_core <= aligned_seen && !hold && !clock_lost && !slot_lost && !restart_lost;
            locked_last <= locked_core;
        end

    assign locked = locked_core;

    // Count the beats dropped by a link reset a cycle after it starts, from
    // flops, on both ways into HOLD_ASSERT. The same pulse restarts the
    // capture cells, whose reset is asynchronous.
    reg       flush_event;
    reg [9:0] flush_beats;

    always @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            flush_event <= 1'b0;
            flush_beats <= 10'd0;
        end else begin
            flush_event <= (hold_state == HOLD_IDLE && hold_wanted) ||
                           (hold_state == HOLD_RELEASE && !run_done_seen && (hold_again || hold_wanted));
            flush_beats <= read_used;
        end

    assign capture_restart = flush_event;

    // Register block
    wire [7:0] status = {2'd0, hold, restart_missed, waiting_restart,
                         clock_lost, aligned_seen, locked_core};
    wire [7:0] events = {slip_seen, core_events[4], core_events[3],
                         locked_last && !locked_core, event_drop,
                         core_events[2], core_events[1], core_events[0]};

    tt_link_regs regs (
        .clk         (clk_core),
        .rst         (rst_core),
        .reg_sel     (reg_sel),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .enable      (enable),
        .status      (status),
        .offset      (offset_seen),
        .watermark   (watermark),
        .events      (events),
        .slip_event  (slot_slip),
        .flush_event (flush_event),
        .flush_beats (flush_beats)
    );
endmodule
