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
    output reg [5:0]  restart_drops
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
    // item reads the drift that the ref item wrote.
    reg hold;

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
            in_ready <= 1'b1;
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

    // Drift per channel
    reg signed [17:0] drift [0:7];

    wire signed [17:0] drift_a = drift[channel_a];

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
    wire signed [17:0] drift_new = (drift_sum > DRIFT_MAX) ? DRIFT_MAX[17:0] :
                                   (drift_sum < DRIFT_MIN) ? DRIFT_MIN[17:0] :
                                   drift_sum[17:0];

    integer c;
    always @(posedge clk) begin
        if (rst || !drift_enable) begin
            for (c = 0; c < 8; c = c + 1)
                drift[c] <= 18'sd0;
        end else if (update_c) begin
            drift[update_channel_c] <= drift_new;
        end
    end

    // Stage B: fine time and slot offset. With the drift inside one slot,
    // t = (coarse << 17) + x with x = d - phase in -2^18 < x < 2^17, so the
    // slot offset o = coarse - slot is 0, 1 or 2 and comes from the top of x.
    reg        valid_b;
    reg [1:0]  kind_b;
    reg [2:0]  channel_b;
    reg [18:0] offset_time_b;
    reg [47:0] coarse_b;
    reg [47:0] coarse_less1_b;
    reg [47:0] coarse_less2_b;

    always @(posedge clk) begin
        valid_b        <= valid_a & ~rst;
        kind_b         <= kind_a;
        channel_b      <= channel_a;
        offset_time_b  <= drift_a - $signed({2'b0, phase_a});
        coarse_b       <= coarse_a;
        coarse_less1_b <= coarse_a - 48'd1;
        coarse_less2_b <= coarse_a - 48'd2;
    end

    wire photon_b  = valid_b && kind_b == KIND_PHOTON;
    wire restart_b = valid_b && kind_b == KIND_RESTART;
    wire offset1_b = offset_time_b[18] &  offset_time_b[17];
    wire offset2_b = offset_time_b[18] & ~offset_time_b[17];
    wire offset0_b = ~offset_time_b[18];

    wire [67:0] entry_b = {offset2_b ? coarse_less2_b :
                           offset1_b ? coarse_less1_b : coarse_b,
                           channel_b, offset_time_b[16:0]};

    // Lane watermark W, kept as the release limit B = W - 2
    reg [47:0] release_limit;

    always @(posedge clk) begin
        if (rst)
            release_limit <= -48'd2;
        else if (valid_b)
            release_limit <= coarse_less2_b;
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
        .clk(clk), .rst(rst), .clear(restart_b),
        .push(photon_b & offset0_b), .push_data(entry_b), .full(full[0]),
        .head_valid(head_valid[0]), .head_data(head0), .pop(pop[0]), .fill(fill0)
    );

    tt_binner_fifo u_offset1 (
        .clk(clk), .rst(rst), .clear(restart_b),
        .push(photon_b & offset1_b), .push_data(entry_b), .full(full[1]),
        .head_valid(head_valid[1]), .head_data(head1), .pop(pop[1]), .fill(fill1)
    );

    tt_binner_fifo u_offset2 (
        .clk(clk), .rst(rst), .clear(restart_b),
        .push(photon_b & offset2_b), .push_data(entry_b), .full(full[2]),
        .head_valid(head_valid[2]), .head_data(head2), .pop(pop[2]), .fill(fill2)
    );

    wire overflow = photon_b && |(full & {offset2_b, offset1_b, offset0_b});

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

    assign pop = (out_free && !restart_b) ? picked_due : 3'b000;

    wire [67:0] picked = pick0 ? head0 : pick1 ? head1 : head2;

    // Bank write
    always @(posedge clk) begin
        if (rst || restart_b)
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
        restart_drops <= (restart_b && !rst) ? held : 6'd0;
    end

    // Old time base flag
    wire handed  = upstream_restart & upstream_ready;
    wire offered = upstream_restart & ~upstream_ready;

    reg [2:0] ahead;
    reg [2:0] older;
    reg       older_offered;
    reg       discard;
    reg       flush_seen;

    // Count restart items between the reader and stage B
    always @(posedge clk) begin
        if (rst)
            ahead <= 3'd0;
        else
            ahead <= ahead + {2'd0, handed} - {2'd0, restart_b};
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
            else if (restart_b && older == 3'd0 && !flush_seen)
                discard <= 1'b0;

            if (flush_seen) begin
                older         <= ahead + {2'd0, handed} - {2'd0, restart_b} + {2'd0, offered};
                older_offered <= offered;
            end else begin
                older         <= older - {2'd0, restart_b && older != 3'd0} - {2'd0, older_lost};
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

endmodule
