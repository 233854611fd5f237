// Code-density calibration of one lane

// Keep this block whole, so that its address decode is not merged with the
// identical decode of another block across the die
(* keep_hierarchy *)
module tt_calibration (
    input             clk,
    // rst clears running asynchronously and everything else synchronously
    /* verilator lint_off SYNCASYNCNET */
    input             rst,
    /* verilator lint_on SYNCASYNCNET */

    input             in_valid,
    output            in_ready,
    input      [1:0]  in_kind,
    input      [47:0] in_coarse,
    input      [2:0]  in_channel,
    input      [6:0]  in_pos0,
    input      [6:0]  in_pos1,
    input      [6:0]  in_pos2,
    input      [6:0]  in_pos3,
    input             in_good,

    output            out_valid,
    input             out_ready,
    output     [1:0]  out_kind,
    output     [47:0] out_coarse,
    output     [2:0]  out_channel,
    output     [16:0] out_phase,

    input             reg_sel,
    input             reg_write,
    input      [7:0]  reg_addr,
    input      [31:0] reg_wdata,
    output reg        reg_ack,
    output reg [31:0] reg_rdata,
    output reg        reg_clamp
);

    localparam [1:0] KIND_TOKEN  = 2'd0;
    localparam [1:0] KIND_PHOTON = 2'd1;
    localparam [1:0] KIND_REF    = 2'd2;

    localparam [1:0] OP_READ  = 2'd0;
    localparam [1:0] OP_INC   = 2'd1;
    localparam [1:0] OP_CLEAR = 2'd2;

    localparam [1:0] ROUND_START = 2'd0;
    localparam [1:0] ROUND_COUNT = 2'd1;
    localparam [1:0] ROUND_GUARD = 2'd2;

    localparam [4:0]  K_MIN   = 5'd8;
    localparam [4:0]  K_MAX   = 5'd24;
    localparam [4:0]  K_RESET = 5'd16;
    localparam [15:0] G_RESET = 16'd1040;

    localparam [7:0] REG_CONTROL     = 8'h00;
    localparam [7:0] REG_ROUND_K     = 8'h01;
    localparam [7:0] REG_GUARD_G     = 8'h02;
    localparam [7:0] REG_STATUS      = 8'h03;
    localparam [7:0] REG_DECODE_ERR  = 8'h04;
    localparam [7:0] REG_SWAPS       = 8'h05;
    localparam [7:0] REG_STALLS      = 8'h06;
    localparam [7:0] REG_REBUILDS    = 8'h07;
    localparam [7:0] REG_HIST_ADDR   = 8'h10;
    localparam [7:0] REG_HIST_LOW    = 8'h11;
    localparam [7:0] REG_TABLE_ADDR  = 8'h14;
    localparam [7:0] REG_TABLE_DATA  = 8'h15;

    genvar c;
    integer n;
    integer m;

    // Control registers

    reg  [4:0]  k_setting;
    reg  [15:0] g_setting;
    reg  [24:0] n_less_one;
    reg         freeze;

    // Histogram clear after reset

    reg        clearing;
    reg  [8:0] clear_bin;

    always @(posedge clk) begin
        if (rst) begin
            clearing  <= 1'b1;
            clear_bin <= 9'd0;
        end else if (clearing) begin
            clear_bin <= clear_bin + 9'd1;
            if (clear_bin == 9'd511)
                clearing <= 1'b0;
        end
    end

    // Hold stage

    reg         hold_valid;
    reg  [1:0]  hold_kind;
    reg  [47:0] hold_coarse;
    reg  [2:0]  hold_channel;
    reg  [27:0] hold_pos;
    reg         hold_good;
    reg         hold_photon;
    reg         hold_lookup;
    reg         hold_failed;

    // Per-channel round state
    reg  [1:0]  round_state [0:7];
    reg  [24:0] remaining   [0:7];
    reg  [7:0]  remaining_zero;
    reg  [7:0]  remaining_one;
    reg  [4:0]  round_k     [0:7];
    reg  [15:0] round_g     [0:7];
    reg  [7:0]  rebuilt;

    // Keep the active halves and the calibrated flags through a core reset,
    // so they take their values from configuration only
    /* verilator lint_off PROCASSINIT */
    reg  [7:0]  active_half = 8'd0;
    reg  [7:0]  calibrated  = 8'd0;
    /* verilator lint_on PROCASSINIT */

    reg         steal;
    wire        steal_next;
    reg         rebuild_done;
    reg  [2:0]  rebuild_channel;

    // Clear the running flag as soon as reset rises, so that no handshake is
    // offered in a reset cycle. An asynchronous clear keeps rst, which comes
    // from across the die, out of the logic in front of in_ready and
    // out_valid. The flag rises a cycle after reset, when the histogram
    // clear still holds in_ready low and the output stage is empty.
    reg running;

    always @(posedge clk or posedge rst)
        if (rst)
            running <= 1'b0;
        else
            running <= 1'b1;

    // Take an item only into an empty hold stage, so in_ready comes from
    // registers alone. A hit still moves every 4 cycles because the hold
    // stage refills while the lookup runs.
    assign in_ready = running && !clearing && !hold_valid;

    // Registered decisions of the item in the hold stage. Freeze is applied
    // after the registers, so that a write still reaches a hit that moves in
    // the next cycle.
    reg         hit_begin;
    reg         hit_count;
    reg         hit_last;
    reg         hit_guard;
    reg         hit_swap;
    reg         hit_wait;
    reg         issue_free;
    reg  [24:0] remaining_less;
    reg  [15:0] guard_held;
    reg         half_held;

    wire        hold_begin = hit_begin && !freeze;
    wire        hold_count = hit_count && !freeze;
    wire        hold_last  = hit_last  && !freeze;
    wire        hold_guard = hit_guard && !freeze;
    wire        hold_swap  = hit_swap  && !freeze;
    wire        hold_wait  = hit_wait  && !freeze;
    wire        hold_hit   = hold_begin || hold_count || hold_guard;
    wire        hold_error = hold_valid && hold_failed;
    wire        hold_move  = hold_valid && issue_free && !hold_wait;

    always @(posedge clk) begin
        if (rst)
            hold_valid <= 1'b0;
        else if (in_ready)
            hold_valid <= in_valid;
        else if (hold_move)
            hold_valid <= 1'b0;

        if (in_ready) begin
            hold_photon  <= in_kind == KIND_PHOTON;
            hold_lookup  <= (in_kind == KIND_REF || in_kind == KIND_PHOTON) && in_good;
            hold_failed  <= (in_kind == KIND_REF || in_kind == KIND_PHOTON) && !in_good;
            hold_kind    <= in_kind;
            hold_coarse  <= in_coarse;
            hold_channel <= in_channel;
            hold_pos     <= {in_pos3, in_pos2, in_pos1, in_pos0};
            hold_good    <= in_good;
        end
    end

    // Decide the round step of the item that the hold stage holds in the
    // next cycle, the arriving one or the one still waiting. The decision
    // sees the round state a cycle late and the remaining-count flags three
    // cycles after the move that wrote them, which is safe because hits of a
    // lane move at least four cycles apart (asserted in the testbench).
    wire [2:0]  next_channel = hold_valid ? hold_channel : in_channel;
    wire        next_hit     = hold_valid ? !hold_move && hold_photon && hold_good :
                                            in_ready && in_valid && in_kind == KIND_PHOTON && in_good;
    wire [1:0]  next_state   = round_state[next_channel];
    wire        next_zero    = remaining_zero[next_channel];
    wire        next_start   = next_state == ROUND_START;
    wire        next_counts  = next_state == ROUND_COUNT;
    wire        next_guards  = next_state == ROUND_GUARD;

    always @(posedge clk) begin
        hit_swap  <= next_hit && next_guards && next_zero;
        hit_wait  <= next_hit && next_guards && next_zero && !rebuilt[next_channel];
        hit_begin <= next_hit && (next_start || (next_guards && next_zero));
        hit_count <= next_hit && next_counts;
        hit_last  <= next_hit && next_counts && remaining_one[next_channel];
        hit_guard <= next_hit && next_guards && !next_zero;
    end

    // Read the channel's count, guard and half a cycle ahead as well. Only a
    // move writes them, and a move empties the hold stage, so no move comes
    // in the cycle before another and the values read are still current when
    // the item moves (asserted in the testbench).
    always @(posedge clk) begin
        remaining_less <= remaining[next_channel] - 25'd1;
        guard_held     <= round_g[next_channel];
        half_held      <= active_half[next_channel];
    end

    // Advance the round of the hit's channel as the hit moves on
    wire [24:0] remaining_next  = hold_begin ? n_less_one :
                                  hold_last  ? {9'd0, guard_held} : remaining_less;
    wire        remaining_write = hold_move && hold_hit;

    reg         flag_write;
    reg  [2:0]  flag_channel;
    reg  [24:0] flag_value;

    always @(posedge clk) begin
        if (remaining_write)
            remaining[hold_channel] <= remaining_next;

        if (hold_move && hold_begin) begin
            round_k[hold_channel] <= k_setting;
            round_g[hold_channel] <= g_setting;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            for (n = 0; n < 8; n = n + 1)
                round_state[n] <= ROUND_START;
            rebuilt <= 8'd0;
        end else begin
            if (hold_move && hold_begin)
                round_state[hold_channel] <= ROUND_COUNT;
            if (hold_move && hold_last) begin
                round_state[hold_channel] <= ROUND_GUARD;
                rebuilt[hold_channel]     <= 1'b0;
            end
            if (rebuild_done)
                rebuilt[rebuild_channel] <= 1'b1;
        end
    end

    // Decode the written count a cycle later. The flags then lag remaining
    // by two cycles, which is safe because hits of a lane move at least four
    // cycles apart.
    always @(posedge clk) begin
        flag_write   <= remaining_write && !rst;
        flag_channel <= hold_channel;
        flag_value   <= remaining_next;
        if (flag_write) begin
            remaining_zero[flag_channel] <= flag_value == 25'd0;
            remaining_one[flag_channel]  <= flag_value == 25'd1;
        end
    end

    // Swap halves before the first hit of a new round
    always @(posedge clk)
        if (!rst && hold_move && hold_swap) begin
            active_half[hold_channel] <= !active_half[hold_channel];
            calibrated[hold_channel]  <= 1'b1;
        end

    // Edge issue stage

    reg         issue_valid;
    reg  [1:0]  issue_edge;
    reg  [1:0]  issue_kind;
    reg  [47:0] issue_coarse;
    reg  [2:0]  issue_channel;
    reg  [27:0] issue_pos;
    reg         issue_lookup;
    reg         issue_histogram;
    reg         issue_request;
    reg         issue_half;
    reg         issue_final;
    reg  [3:0]  occupancy;

    // Mark the item's last issue cycle ahead, so the move does not wait for
    // the edge count
    wire        out_pop;
    wire        issue_go   = issue_valid && !steal;
    wire        issue_last = issue_go && issue_final;
    wire [8:0]  issue_bin  = {issue_edge, issue_pos[6:0]};
    wire        issue_inc  = issue_go && issue_histogram;

    // Tell a cycle ahead whether the issue stage can take the hold item: it
    // is empty or in its last edge, and the output queue has room. The
    // forecast assumes no move in the current cycle. That holds wherever it
    // is used, because a move empties the hold stage and the forecast counts
    // only while the stage is full (asserted in the testbench).
    wire        final_next = issue_go ? issue_edge == 2'd2 : issue_final;

    always @(posedge clk)
        issue_free <= (!issue_valid || (!steal && issue_final) || (!steal_next && final_next)) &&
                      (occupancy != 4'd8 || out_pop);

    always @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
            occupancy   <= 4'd0;
        end else begin
            if (hold_move)
                issue_valid <= 1'b1;
            else if (issue_last)
                issue_valid <= 1'b0;
            occupancy <= occupancy + {3'd0, hold_move} - {3'd0, out_pop};
        end

        if (hold_move) begin
            issue_edge  <= 2'd0;
            issue_final <= !hold_lookup;
        end else if (issue_go) begin
            issue_edge  <= issue_edge + 2'd1;
            issue_final <= issue_edge == 2'd2;
        end

        // Shift the next edge's position into place after every issue
        if (hold_move)
            issue_pos <= hold_pos;
        else if (issue_go)
            issue_pos <= {7'd0, issue_pos[27:7]};

        if (hold_move) begin
            issue_kind      <= hold_error ? KIND_TOKEN : hold_kind;
            issue_coarse    <= hold_coarse;
            issue_channel   <= hold_channel;
            issue_lookup    <= hold_lookup;
            issue_histogram <= hold_begin || hold_count;
            issue_request   <= hold_last;
            issue_half      <= half_held ^ hold_swap;
        end
    end

    // Rebuild request queue, one entry per channel at most

    reg  [2:0]  queue_channel [0:7];
    reg  [2:0]  queue_write;
    reg  [2:0]  queue_read;
    reg  [3:0]  queue_count;
    wire        queue_push = issue_last && issue_request;
    wire        queue_pop;

    always @(posedge clk) begin
        if (rst) begin
            queue_write <= 3'd0;
            queue_read  <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (queue_push) begin
                queue_channel[queue_write] <= issue_channel;
                queue_write <= queue_write + 3'd1;
            end
            if (queue_pop)
                queue_read <= queue_read + 3'd1;
            queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
        end
    end

    // Rebuild engine

    reg         rebuild_busy;
    reg         rebuild_issuing;
    reg  [4:0]  rebuild_shift;
    reg         rebuild_half;
    reg  [8:0]  rebuild_bin;
    reg  [2:0]  rebuild_pipe;
    reg  [8:0]  rebuild_bin1;
    reg  [8:0]  rebuild_bin2;
    reg  [8:0]  rebuild_bin3;
    reg  [8:0]  rebuild_bin4;
    reg  [8:0]  scale_bin;
    reg         sum_valid;
    reg         scale_valid;
    reg         write_valid;
    reg  [24:0] bin_count;
    reg  [24:0] running_sum;
    reg  [25:0] midpoint;
    reg  [17:0] write_entry;
    reg  [8:0]  write_bin;

    wire        rebuild_go = rebuild_issuing && !steal;
    wire [24:0] hist_count [0:7];
    reg  [24:0] hist_any;
    wire [17:0] lookup_entry [0:7];
    reg  [17:0] lookup_any;
    wire [17:0] table_read [0:7];
    reg  [17:0] table_any;

    // The histogram's result strobe serves its own testbench. Here the
    // results are timed by hist_pipe and rebuild_pipe instead.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]  hist_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    // Merge the memories' outputs, which are zero unless selected
    always @* begin
        hist_any   = 25'd0;
        lookup_any = 18'd0;
        table_any  = 18'd0;
        for (m = 0; m < 8; m = m + 1) begin
            hist_any   = hist_any   | hist_count[m];
            lookup_any = lookup_any | lookup_entry[m];
            table_any  = table_any  | table_read[m];
        end
    end

    assign queue_pop = !rst && !rebuild_busy && !clearing && queue_count != 4'd0;

    always @(posedge clk) begin
        if (rst) begin
            rebuild_busy    <= 1'b0;
            rebuild_issuing <= 1'b0;
            rebuild_pipe    <= 3'd0;
            sum_valid       <= 1'b0;
            scale_valid     <= 1'b0;
            write_valid     <= 1'b0;
            rebuild_done    <= 1'b0;
        end else begin
            rebuild_done <= 1'b0;
            if (queue_pop) begin
                rebuild_busy    <= 1'b1;
                rebuild_issuing <= 1'b1;
            end else if (rebuild_go && rebuild_bin == 9'd511) begin
                rebuild_issuing <= 1'b0;
            end
            if (write_valid && write_bin == 9'd511) begin
                rebuild_busy <= 1'b0;
                rebuild_done <= 1'b1;
            end
            rebuild_pipe <= {rebuild_pipe[1:0], rebuild_go};
            sum_valid    <= rebuild_pipe[2];
            scale_valid  <= sum_valid;
            write_valid  <= scale_valid;
        end

        if (queue_pop) begin
            rebuild_channel <= queue_channel[queue_read];
            rebuild_shift   <= round_k[queue_channel[queue_read]] - K_MIN;
            rebuild_half    <= !active_half[queue_channel[queue_read]];
            rebuild_bin     <= 9'd0;
        end else if (rebuild_go) begin
            rebuild_bin <= rebuild_bin + 9'd1;
        end

        rebuild_bin1 <= rebuild_bin;
        rebuild_bin2 <= rebuild_bin1;
        rebuild_bin3 <= rebuild_bin2;
        rebuild_bin4 <= rebuild_bin3;
    end

    // Form the midpoint of each bin's cumulative density. A bin never holds
    // more than N = 2^24 counts, so 25 bits of it are kept.
    wire [24:0] sum_base   = (rebuild_bin4[6:0] == 7'd0) ? 25'd0 : running_sum;
    wire [34:0] scaled     = {midpoint, 9'd0} >> rebuild_shift;

    always @(posedge clk) begin
        bin_count <= hist_any;

        if (sum_valid) begin
            midpoint    <= {sum_base, 1'b0} + {1'b0, bin_count};
            running_sum <= sum_base + bin_count;
        end

        scale_bin   <= rebuild_bin4;
        write_bin   <= scale_bin;
        write_entry <= (scaled[34:18] != 17'd0) ? 18'h3ffff : scaled[17:0];
    end

    // Register access engine

    reg         reg_busy;
    reg         hist_pending;
    reg  [2:0]  hist_channel;
    reg  [8:0]  hist_bin;
    reg  [24:0] hist_data;
    reg  [2:0]  hist_pipe;
    reg         table_pending;
    reg         table_reading;
    reg  [2:0]  table_channel;
    reg  [9:0]  table_index;
    reg  [17:0] table_data;
    reg  [31:0] count_decode;
    reg  [31:0] count_swaps;
    reg  [31:0] count_stalls;
    reg  [31:0] count_rebuilds;

    wire        table_fetch = table_pending && !table_reading &&
                              !(rebuild_busy && rebuild_channel == table_channel);
    wire        reg_start = reg_sel && !reg_ack && !reg_busy && !rst;
    wire        k_low     = reg_wdata[31:3] == 29'd0;
    wire        k_high    = reg_wdata[31:5] != 27'd0 || reg_wdata[4:0] > K_MAX;
    wire [4:0]  k_written = k_low ? K_MIN : k_high ? K_MAX : reg_wdata[4:0];

    // Load a written k a cycle after the write, so that the route from the
    // register bus and the mask of N - 1 fall in different cycles. The
    // acknowledge is set in that same cycle, so a read returns the new k.
    reg         k_load;
    reg  [4:0]  k_pending;

    // Steal one cycle from the lookup and the rebuild for a histogram read,
    // so the read enters the same read-modify-write path as the increments.
    // The steal is registered to keep it off the move path.
    reg         hist_sent;

    assign steal_next = hist_pending && !hist_sent && !steal && !clearing;

    always @(posedge clk) begin
        if (rst) begin
            k_setting     <= K_RESET;
            n_less_one    <= (25'd1 << K_RESET) - 25'd1;
            k_load        <= 1'b0;
            g_setting     <= G_RESET;
            freeze        <= 1'b0;
            reg_busy      <= 1'b0;
            reg_ack       <= 1'b0;
            reg_clamp     <= 1'b0;
            hist_pending  <= 1'b0;
            hist_sent     <= 1'b0;
            steal         <= 1'b0;
            hist_pipe     <= 3'd0;
            table_pending <= 1'b0;
            table_reading <= 1'b0;
            hist_channel  <= 3'd0;
            hist_bin      <= 9'd0;
            table_channel <= 3'd0;
            table_index   <= 10'd0;
        end else begin
            reg_ack       <= 1'b0;
            reg_clamp     <= 1'b0;
            k_load        <= 1'b0;
            hist_pipe     <= {hist_pipe[1:0], steal};
            steal         <= steal_next;
            if (steal)
                hist_sent <= 1'b1;

            if (reg_start) begin
                reg_busy  <= 1'b1;
                reg_rdata <= 32'd0;
                if (reg_write) begin
                    case (reg_addr)
                    REG_CONTROL:
                        freeze <= reg_wdata[0];
                    REG_ROUND_K: begin
                        k_pending <= k_written;
                        k_load    <= 1'b1;
                        reg_clamp <= k_low || k_high;
                    end
                    REG_GUARD_G:
                        if (reg_wdata[31:16] != 16'd0) begin
                            g_setting <= 16'hffff;
                            reg_clamp <= 1'b1;
                        end else begin
                            g_setting <= reg_wdata[15:0];
                        end
                    REG_HIST_ADDR: begin
                        hist_channel <= reg_wdata[18:16];
                        hist_bin     <= reg_wdata[8:0];
                        hist_pending <= 1'b1;
                    end
                    REG_TABLE_ADDR: begin
                        table_channel <= reg_wdata[18:16];
                        table_index   <= reg_wdata[9:0];
                        table_pending <= 1'b1;
                    end
                    default: ;
                    endcase
                end else begin
                    case (reg_addr)
                    REG_CONTROL:    reg_rdata <= {31'd0, freeze};
                    REG_ROUND_K:    reg_rdata <= {27'd0, k_setting};
                    REG_GUARD_G:    reg_rdata <= {16'd0, g_setting};
                    REG_STATUS:     reg_rdata <= {7'd0, clearing, rebuilt,
                                                  active_half, calibrated};
                    REG_DECODE_ERR: reg_rdata <= count_decode;
                    REG_SWAPS:      reg_rdata <= count_swaps;
                    REG_STALLS:     reg_rdata <= count_stalls;
                    REG_REBUILDS:   reg_rdata <= count_rebuilds;
                    REG_HIST_ADDR:  reg_rdata <= {13'd0, hist_channel, 7'd0, hist_bin};
                    REG_HIST_LOW:   reg_rdata <= {7'd0, hist_data};
                    REG_TABLE_ADDR: reg_rdata <= {13'd0, table_channel, 6'd0, table_index};
                    REG_TABLE_DATA: reg_rdata <= {14'd0, table_data};
                    default:        reg_rdata <= 32'd0;
                    endcase
                end
            end

            if (k_load) begin
                k_setting  <= k_pending;
                n_less_one <= (25'd1 << k_pending) - 25'd1;
            end

            // Finish a plain access in the next cycle
            if (reg_busy && !hist_pending && !table_pending && !reg_ack) begin
                reg_ack  <= 1'b1;
                reg_busy <= 1'b0;
            end

            // Catch the histogram read three cycles after its stolen cycle
            if (hist_pipe[2]) begin
                hist_data    <= hist_any;
                hist_pending <= 1'b0;
                hist_sent    <= 1'b0;
            end

            // Read the table on port B once the rebuild is not writing it
            table_reading <= table_fetch;
            if (table_reading) begin
                table_data    <= table_any;
                table_pending <= 1'b0;
            end
        end

    end

    // Count events
    always @(posedge clk) begin
        if (rst || (reg_start && reg_write && reg_addr == REG_CONTROL && reg_wdata[1])) begin
            count_decode   <= 32'd0;
            count_swaps    <= 32'd0;
            count_stalls   <= 32'd0;
            count_rebuilds <= 32'd0;
        end else begin
            if (hold_move && hold_error)
                count_decode <= count_decode + 32'd1;
            if (hold_move && hold_swap)
                count_swaps <= count_swaps + 32'd1;
            if (hold_valid && hold_wait)
                count_stalls <= count_stalls + 32'd1;
            if (rebuild_done)
                count_rebuilds <= count_rebuilds + 32'd1;
        end
    end

    // Memories of the eight channels

    wire [9:0]  lookup_index = {issue_half, issue_bin};
    wire [9:0]  rebuild_index = {rebuild_half, write_bin};
    wire [8:0]  shared_bin = clearing ? clear_bin : steal ? hist_bin : issue_bin;

    generate
        for (c = 0; c < 8; c = c + 1) begin : channel
            wire rebuild_here = rebuild_channel == c;
            wire op_rebuild = rebuild_go && rebuild_here;
            wire op_valid = clearing || op_rebuild ||
                            (steal && hist_channel == c) ||
                            (issue_inc && issue_channel == c);
            wire [1:0] op_code = (steal && hist_channel == c) ? OP_READ :
                                 (clearing || op_rebuild)    ? OP_CLEAR : OP_INC;
            wire [8:0] op_bin = op_rebuild ? rebuild_bin : shared_bin;
            // Gate table writes with reset, which also covers the first clock
            // edge while write_valid still holds its power-up value
            wire write_here = write_valid && rebuild_here && !rst;

            tt_cal_histogram histogram (
                .clk          (clk),
                .rst          (rst),
                .op_valid     (op_valid),
                .op_code      (op_code),
                .op_bin       (op_bin),
                .result_valid (hist_ready[c]),
                .result_count (hist_count[c])
            );

            tt_cal_table table_ram (
                .clk           (clk),
                .lookup_select (issue_go && issue_lookup && issue_channel == c),
                .lookup_index  (lookup_index),
                .lookup_entry  (lookup_entry[c]),
                .access_select (table_fetch && table_channel == c),
                .access_write  (write_here),
                .access_index  (write_here ? rebuild_index : table_index),
                .access_entry  (write_entry),
                .access_read   (table_read[c])
            );
        end
    endgenerate

    // Phase sum

    reg         look_valid;
    reg         look_first;
    reg         look_last;
    reg         look_lookup;
    reg  [52:0] look_item;
    reg         sum_item_valid;
    reg         sum_first;
    reg         sum_last;
    reg         sum_lookup;
    reg  [17:0] sum_entry;
    reg  [52:0] sum_item;
    reg  [19:0] phase_sum;

    wire [19:0] phase_total = (sum_first ? 20'd0 : phase_sum) + {2'd0, sum_entry};

    always @(posedge clk) begin
        if (rst) begin
            look_valid     <= 1'b0;
            sum_item_valid <= 1'b0;
        end else begin
            look_valid     <= issue_go;
            sum_item_valid <= look_valid;
        end

        look_first   <= issue_edge == 2'd0;
        look_last    <= issue_last;
        look_lookup  <= issue_lookup;
        look_item    <= {issue_kind, issue_coarse, issue_channel};

        sum_first  <= look_first;
        sum_last   <= look_last;
        sum_lookup <= look_lookup;
        sum_entry  <= lookup_any;
        sum_item   <= look_item;

        if (sum_item_valid)
            phase_sum <= phase_total;
    end

    // Output queue

    reg  [69:0] out_queue [0:7];
    reg  [2:0]  out_write;
    reg  [2:0]  out_read;
    reg  [3:0]  out_count;
    reg         out_hold_valid;
    reg  [69:0] out_hold;

    wire        out_push  = sum_item_valid && sum_last;
    wire        out_load  = out_count != 4'd0 && (!out_hold_valid || out_ready);
    wire [16:0] out_value = sum_lookup ? phase_total[19:3] : 17'd0;

    assign out_pop = out_hold_valid && out_ready;

    always @(posedge clk) begin
        if (rst) begin
            out_write      <= 3'd0;
            out_read       <= 3'd0;
            out_count      <= 4'd0;
            out_hold_valid <= 1'b0;
        end else begin
            if (out_push) begin
                out_queue[out_write] <= {sum_item, out_value};
                out_write <= out_write + 3'd1;
            end
            if (out_load) begin
                out_read <= out_read + 3'd1;
                out_hold_valid <= 1'b1;
            end else if (out_pop) begin
                out_hold_valid <= 1'b0;
            end
            out_count <= out_count + {3'd0, out_push} - {3'd0, out_load};
        end

        if (out_load)
            out_hold <= out_queue[out_read];
    end

    assign out_valid   = out_hold_valid && running;
    assign out_kind    = out_hold[69:68];
    assign out_coarse  = out_hold[67:20];
    assign out_channel = out_hold[19:17];
    assign out_phase   = out_hold[16:0];

endmodule
