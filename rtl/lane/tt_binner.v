// Drift stage and timeslot binner

module tt_binner (
    input             clk,
    input             rst,

    input             in_valid,
    output reg        in_ready,
    input      [1:0]  in_kind,
    input      [47:0] in_coarse,
    input      [2:0]  in_channel,
    input      [16:0] in_phase,

    input             flush,
    input             upstream_restart,
    input             upstream_ready,

    input             drift_enable,
    input      [16:0] expected_phase,
    input      [3:0]  gain_shift,

    output reg        bank_valid,
    input             bank_ready,
    output reg [47:0] bank_slot,
    output reg [2:0]  bank_channel,
    output reg [16:0] bank_fine,
    output reg [47:0] bank_mark,
    output reg        bank_discard,

    output reg        full_drop,
    output reg [5:0]  restart_drops,

    input             reg_sel,
    input             reg_write,
    input      [7:0]  reg_addr,
    input      [31:0] reg_wdata,
    output reg        reg_ack,
    output reg [31:0] reg_rdata,
    output reg        reg_clamp
);

    localparam [1:0] KIND_PHOTON  = 2'd1;
    localparam [1:0] KIND_REF     = 2'd2;
    localparam [1:0] KIND_RESTART = 2'd3;

    localparam signed [19:0] DRIFT_MAX = 20'sd131071;
    localparam signed [19:0] DRIFT_MIN = -20'sd131071;

    // Wrap-safe a <= b on 48-bit slot numbers. Only the sign of the
    // difference is used.
    function slot_le;
        input [47:0] a;
        input [47:0] b;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [47:0] difference;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            difference = b - a;
            slot_le = ~difference[47];
        end
    endfunction

    wire in_fire = in_valid & in_ready;

    // Close the input for two cycles behind a ref item, so that the next
    // item reads the drift that the ref item wrote. The clear after reset
    // closes it, and so does a register access that has found no free cycle
    // in its first four.
    reg  hold;
    reg  clearing;
    wire close;

    always @(posedge clk) begin
        if (rst) begin
            hold     <= 1'b0;
            in_ready <= 1'b0;
        end else if (in_fire && in_kind == KIND_REF) begin
            hold     <= 1'b1;
            in_ready <= 1'b0;
        end else if (hold) begin
            hold     <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            in_ready <= ~close & ~clearing;
        end
    end

    // Stage A: input register
    reg        valid_a;
    reg [1:0]  kind_a;
    reg [47:0] coarse_a;
    reg [2:0]  channel_a;
    reg [16:0] phase_a;

    always @(posedge clk) begin
        valid_a <= in_fire & ~rst;
        if (in_fire) begin
            kind_a    <= in_kind;
            coarse_a  <= in_coarse;
            channel_a <= in_channel;
            phase_a   <= in_phase;
        end
    end

    // Drift per channel in distributed RAM. Entries 8 to 15 hold 0 from
    // configuration and are never written. A channel reads one of them until
    // the tracker writes it again, so that every drift can be cleared at
    // once without a clear port.
    reg signed [17:0] drift [0:15];
    reg        [7:0]  drift_written;

    integer m;
    initial
        for (m = 0; m < 16; m = m + 1)
            drift[m] = 18'sd0;

    wire signed [17:0] drift_a = drift[{~drift_written[channel_a], channel_a}];

    // Update the drift from a ref item over three cycles
    reg               update_b;
    reg        [2:0]  update_channel_b;
    reg signed [17:0] error_b;
    reg signed [17:0] drift_b;

    always @(posedge clk) begin
        update_b         <= valid_a && kind_a == KIND_REF && drift_enable && !rst;
        update_channel_b <= channel_a;
        error_b          <= $signed({1'b0, phase_a}) - $signed({1'b0, expected_phase});
        drift_b          <= drift_a;
    end

    wire signed [18:0] difference_b = error_b - drift_b;

    reg               update_c;
    reg        [2:0]  update_channel_c;
    reg signed [18:0] step_c;
    reg signed [17:0] drift_c;

    always @(posedge clk) begin
        update_c         <= update_b & ~rst;
        update_channel_c <= update_channel_b;
        step_c           <= difference_b >>> gain_shift;
        drift_c          <= drift_b;
    end

    wire signed [19:0] drift_sum = {{2{drift_c[17]}}, drift_c} + {step_c[18], step_c};

    // Clamp to the limits from the top bits of the sum, which saves two
    // compare chains
    wire drift_high = !drift_sum[19] && drift_sum[18:17] != 2'b00;
    wire drift_low  = drift_sum[19] && (drift_sum[18:17] != 2'b11 || drift_sum[16:0] == 17'd0);

    wire signed [17:0] drift_new = drift_high ? DRIFT_MAX[17:0] :
                                   drift_low  ? DRIFT_MIN[17:0] :
                                   drift_sum[17:0];

    always @(posedge clk) begin
        if (rst || !drift_enable)
            drift_written <= 8'd0;
        else if (update_c)
            drift_written[update_channel_c] <= 1'b1;
    end

    always @(posedge clk) begin
        if (update_c)
            drift[{1'b0, update_channel_c}] <= drift_new;
    end

    // Read the dead time a stage ahead. The port also serves register reads,
    // which come only while the stages are empty.
    reg  [15:0] dead_time [0:7];
    wire [2:0]  access_channel;
    wire [2:0]  dead_channel = valid_a ? channel_a : reg_addr[2:0];
    wire [15:0] dead_read    = dead_time[dead_channel];

    // Stage B: tag time. With the drift inside one slot the time is
    // (coarse << 17) + d - phase, taken here in one subtraction, and the slot
    // offset o = coarse - slot is 0, 1 or 2.
    reg        valid_b;
    reg [1:0]  kind_b;
    reg [2:0]  channel_b;
    reg [47:0] slot_b;
    reg [16:0] fine_b;
    reg [19:0] dead_end_b;
    reg        dead_set_b;
    reg [1:0]  coarse_low_b;
    reg [3:0]  coarse_age_b;
    reg [47:0] coarse_less2_b;
    reg [7:0]  photon_channel_b;
    reg        age_one_b;
    reg        age_two_b;

    // Count the multiples of 2^13 slots that the item's count passes beyond
    // W, the count of the item ahead
    reg  [3:0] age_mark;
    wire [3:0] age_ahead = valid_b ? coarse_age_b : age_mark;
    wire [3:0] age_step  = coarse_a[16:13] - age_ahead;

    wire [64:0] time_a = {coarse_a, drift_a[16:0]} - {47'd0, drift_a[17], phase_a};

    always @(posedge clk) begin
        valid_b        <= valid_a & ~rst;
        kind_b         <= kind_a;
        channel_b      <= channel_a;
        slot_b         <= time_a[64:17];
        fine_b         <= time_a[16:0];
        dead_end_b     <= time_a[32:13] - {4'd0, dead_read};
        dead_set_b     <= dead_read != 16'd0;
        coarse_low_b   <= coarse_a[1:0];
        coarse_age_b   <= coarse_a[16:13];
        coarse_less2_b <= coarse_a - 48'd2;
        age_one_b      <= age_step == 4'd1;
        age_two_b      <= age_step[3:1] != 3'd0;
    end

    // Decode the photon's channel ahead of the rule
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : channel_decode
            always @(posedge clk)
                photon_channel_b[g] <= valid_a && kind_a == KIND_PHOTON && channel_a == g && !rst;
        end
    endgenerate

    always @(posedge clk) begin
        if (valid_b)
            age_mark <= coarse_age_b;
        if (rst)
            age_mark <= 4'd0;
    end

    wire       photon_b  = valid_b && kind_b == KIND_PHOTON;
    wire       restart_b = valid_b && kind_b == KIND_RESTART;
    wire [1:0] offset_b  = coarse_low_b - slot_b[1:0];

    // Dead-time rule on the tag time t in 1/16 slot, from 16 slot bits and
    // the top 4 fine bits. The test t - L < D is made as t - D - L < 0
    // modulo 2^20, with t - D formed a stage ahead. While a channel is armed
    // t - L lies between -47 and 2^18 + 47, so the sign is exact. L is
    // written at the edge, so the next item of the channel reads it without
    // forwarding.
    reg  [19:0] last_time [0:7];
    reg  [7:0]  armed;
    reg  [7:0]  aged;

    wire [19:0] time_b   = {slot_b[15:0], fine_b[16:13]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] before_b = dead_end_b - last_time[channel_b];
    /* verilator lint_on UNUSEDSIGNAL */

    // End every channel's dead time after two multiples of 2^13 slots, and
    // after a restart item
    wire age_one = valid_b && age_one_b;
    wire age_all = restart_b || (valid_b && age_two_b);

    wire [7:0] armed_now = armed & ~(aged & {8{age_one}}) & ~{8{age_all}};

    wire suppress_b = photon_b && armed_now[channel_b] && dead_set_b && before_b[19];
    wire accept_b   = photon_b && !suppress_b;

    // Take an accepted tag as the channel's last
    always @(posedge clk) begin
        if (accept_b)
            last_time[channel_b] <= time_b;
    end

    generate
        for (g = 0; g < 8; g = g + 1) begin : channel_state
            wire set = photon_channel_b[g] && !suppress_b;

            always @(posedge clk) begin
                if (rst)
                    armed[g] <= 1'b0;
                else if (set || age_all || (age_one && aged[g]))
                    armed[g] <= set;

                if (set)
                    aged[g] <= 1'b0;
                else if (age_one)
                    aged[g] <= 1'b1;
            end
        end
    endgenerate

    // Stage R: the judged item, into the offset FIFOs and the count
    reg        valid_r;
    reg        restart_r;
    reg [2:0]  push_r;
    reg        suppressed_r;
    reg [2:0]  channel_r;
    reg [67:0] entry_r;
    reg [47:0] coarse_less2_r;

    always @(posedge clk) begin
        valid_r        <= valid_b & ~rst;
        restart_r      <= restart_b & ~rst;
        push_r         <= {offset_b == 2'd2, offset_b == 2'd1, offset_b == 2'd0} & {3{accept_b && !rst}};
        suppressed_r   <= suppress_b & ~rst;
        channel_r      <= channel_b;
        entry_r        <= {slot_b, channel_b, fine_b};
        coarse_less2_r <= coarse_less2_b;
    end

    // Lane watermark W, kept as the release limit B = W - 2. It moves with
    // the push, so the bank mark never passes a tag still being judged.
    reg [47:0] release_limit;

    always @(posedge clk) begin
        if (rst)
            release_limit <= -48'd2;
        else if (valid_r)
            release_limit <= coarse_less2_r;
    end

    // Suppressed counts, saturating. Entries 8 to 15 hold 0 from
    // configuration and are never written. A clear reads one of them and
    // writes it back through the incrementer, which saves a 32-bit clear
    // multiplexer.
    reg  [31:0] suppressed [0:15];
    wire        zero_read;
    wire [2:0]  count_channel = suppressed_r ? channel_r : access_channel;
    wire [31:0] count_read    = suppressed[{zero_read, count_channel}];
    wire [32:0] count_next    = {1'b0, count_read} + {32'd0, suppressed_r};
    wire        count_clear;

    integer e;
    initial
        for (e = 0; e < 16; e = e + 1)
            suppressed[e] = 32'd0;

    always @(posedge clk) begin
        if ((suppressed_r && !count_next[32]) || count_clear)
            suppressed[{1'b0, count_channel}] <= count_next[31:0];
    end

    // Offset FIFOs, each in slot order. Sixteen entries and the head register
    // hold 17 tags. At most 8 tags fall in one slot of a lane, so at most 16
    // wait for W (slots W - 1 and W), and the item that advances W adds one
    // before the first release. From then on one tag leaves per cycle while
    // at most one arrives, as long as the bank takes a write per cycle.
    wire [2:0]  full;
    wire [2:0]  head_valid;
    wire [67:0] head0;
    wire [67:0] head1;
    wire [67:0] head2;
    wire [4:0]  fill0;
    wire [4:0]  fill1;
    wire [4:0]  fill2;
    wire [2:0]  pop;

    tt_binner_fifo u_offset0 (
        .clk(clk), .rst(rst), .clear(restart_r),
        .push(push_r[0]), .push_data(entry_r), .full(full[0]),
        .head_valid(head_valid[0]), .head_data(head0), .pop(pop[0]), .fill(fill0)
    );

    tt_binner_fifo u_offset1 (
        .clk(clk), .rst(rst), .clear(restart_r),
        .push(push_r[1]), .push_data(entry_r), .full(full[1]),
        .head_valid(head_valid[1]), .head_data(head1), .pop(pop[1]), .fill(fill1)
    );

    tt_binner_fifo u_offset2 (
        .clk(clk), .rst(rst), .clear(restart_r),
        .push(push_r[2]), .push_data(entry_r), .full(full[2]),
        .head_valid(head_valid[2]), .head_data(head2), .pop(pop[2]), .fill(fill2)
    );

    wire overflow = |(full & push_r);

    // Pick the smallest head slot, ties to the lower offset
    wire [47:0] slot0 = head0[67:20];
    wire [47:0] slot1 = head1[67:20];
    wire [47:0] slot2 = head2[67:20];

    wire le01 = slot_le(slot0, slot1);
    wire le02 = slot_le(slot0, slot2);
    wire le12 = slot_le(slot1, slot2);

    wire pick0 = head_valid[0] & (~head_valid[1] |  le01) & (~head_valid[2] |  le02);
    wire pick1 = head_valid[1] & (~head_valid[0] | ~le01) & (~head_valid[2] |  le12);
    wire pick2 = head_valid[2] & (~head_valid[0] | ~le02) & (~head_valid[1] | ~le12);

    wire [2:0] due = {slot_le(slot2, release_limit),
                      slot_le(slot1, release_limit),
                      slot_le(slot0, release_limit)};

    wire [2:0] picked_due = {pick2, pick1, pick0} & due;
    wire       out_free   = ~bank_valid | bank_ready;

    assign pop = (out_free && !restart_r) ? picked_due : 3'b000;

    wire [67:0] picked = pick0 ? head0 : pick1 ? head1 : head2;

    // Bank write
    always @(posedge clk) begin
        if (rst || restart_r)
            bank_valid <= 1'b0;
        else if (pop != 3'b000)
            bank_valid <= 1'b1;
        else if (bank_ready)
            bank_valid <= 1'b0;
    end

    // Load the write data whenever the register is free, which keeps the
    // pick off its clock enable
    always @(posedge clk) begin
        if (out_free)
            {bank_slot, bank_channel, bank_fine} <= picked;
    end

    // Hold the bank watermark at the oldest tag still in the binner. A mark
    // of W - 2 alone could pass a due tag that is still waiting here.
    always @(posedge clk) begin
        if (rst)
            bank_mark <= -48'd2;
        else if (bank_valid)
            bank_mark <= bank_slot;
        else if (picked_due != 3'b000)
            bank_mark <= picked[67:20];
        else
            bank_mark <= release_limit;
    end

    // Drops of this cycle
    wire [5:0] held = {1'b0, fill0} + {1'b0, fill1} + {1'b0, fill2} +
                      {5'd0, bank_valid & ~bank_ready};

    always @(posedge clk) begin
        full_drop     <= overflow & ~rst;
        restart_drops <= (restart_r && !rst) ? held : 6'd0;
    end

    // Old time base flag
    wire handed  = upstream_restart & upstream_ready;
    wire offered = upstream_restart & ~upstream_ready;

    reg [2:0] ahead;
    reg [2:0] older;
    reg       older_offered;
    reg       discard;
    reg       flush_seen;

    // Count restart items between the reader and stage R
    always @(posedge clk) begin
        if (rst)
            ahead <= 3'd0;
        else
            ahead <= ahead + {2'd0, handed} - {2'd0, restart_r};
    end

    // An earlier restart item still offered leaves into the lane or, at a
    // link reset, nowhere
    wire older_lost = older_offered & ~upstream_restart;

    // Take the restart items of earlier clears one cycle after the flush,
    // because the reader can still load one in the cycle of the clear. Only
    // the restart item behind them ends the wait.
    always @(posedge clk) begin
        if (rst) begin
            flush_seen    <= 1'b0;
            discard       <= 1'b0;
            older         <= 3'd0;
            older_offered <= 1'b0;
        end else begin
            flush_seen <= flush;

            if (flush)
                discard <= 1'b1;
            else if (restart_r && older == 3'd0 && !flush_seen)
                discard <= 1'b0;

            if (flush_seen) begin
                older         <= ahead + {2'd0, handed} - {2'd0, restart_r} + {2'd0, offered};
                older_offered <= offered;
            end else begin
                older         <= older - {2'd0, restart_r && older != 3'd0} - {2'd0, older_lost};
                older_offered <= older_offered & offered;
            end
        end
    end

    // Trail the flag by one cycle, like the write and the mark
    always @(posedge clk) begin
        if (rst)
            bank_discard <= 1'b0;
        else
            bank_discard <= discard | flush;
    end

    // Register block, DEAD_TIME_c at words 0 to 7 and SUPPRESSED_c at 8 to
    // 15. An access is made in a free cycle, in which no stage from the input
    // register to the count stage holds an item, so that no item meets it.
    wire access_open = reg_sel & ~reg_ack;
    wire dead_word   = reg_addr[7:3] == 5'd0;
    wire count_word  = reg_addr[7:3] == 5'd1;
    wire access      = access_open && !valid_a && !valid_b && !valid_r && !clearing;
    wire over        = reg_wdata[31:16] != 16'd0;

    reg [1:0] access_wait;
    reg [2:0] clear_channel;

    // Count the cycles of the wait, up to the fourth
    always @(posedge clk) begin
        if (rst || !access_open)
            access_wait <= 2'd0;
        else if (access_wait != 2'd3)
            access_wait <= access_wait + 2'd1;
    end

    assign close = access_open && access_wait == 2'd3 && !access;

    assign access_channel = clearing ? clear_channel : reg_addr[2:0];
    assign zero_read      = !suppressed_r && (clearing || (access_open && reg_write && count_word));
    assign count_clear    = clearing || (access && reg_write && count_word);

    // Clear every channel's values in the 8 cycles after reset
    always @(posedge clk) begin
        if (rst) begin
            clearing      <= 1'b1;
            clear_channel <= 3'd0;
        end else if (clearing) begin
            clear_channel <= clear_channel + 3'd1;
            if (clear_channel == 3'd7)
                clearing <= 1'b0;
        end
    end

    // Write a dead time, clamped to 16 bits
    always @(posedge clk) begin
        if (clearing || (access && reg_write && dead_word))
            dead_time[access_channel] <= clearing ? 16'd0 : over ? 16'hffff : reg_wdata[15:0];
    end

    // Answer in the cycle after the access
    always @(posedge clk) begin
        reg_ack   <= access & ~rst;
        reg_clamp <= access && reg_write && dead_word && over && !rst;
        reg_rdata <= dead_word  ? {16'd0, dead_read} :
                     count_word ? count_read : 32'd0;
    end

endmodule
