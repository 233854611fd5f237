// Drift stage and timeslot binner smoke test

module tb_binner_smoke;

    localparam TAGS = 8000;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #5 clk = ~clk;

    reg         in_valid = 1'b0;
    wire        in_ready;
    reg  [1:0]  in_kind = 2'd0;
    reg  [47:0] in_coarse = 48'd0;
    reg  [2:0]  in_channel = 3'd0;
    reg  [16:0] in_phase = 17'd0;

    reg         upstream_restart = 1'b0;

    reg         drift_enable = 1'b0;
    reg  [16:0] expected_phase = 17'h0a000;
    reg  [3:0]  gain_shift = 4'd0;

    wire        bank_valid;
    reg         bank_ready = 1'b1;
    wire [47:0] bank_slot;
    wire [2:0]  bank_channel;
    wire [16:0] bank_fine;
    wire [47:0] bank_mark;
    wire        bank_discard;
    wire        full_drop;
    wire [5:0]  restart_drops;

    tt_binner dut (
        .clk(clk), .rst(rst),
        .in_valid(in_valid), .in_ready(in_ready), .in_kind(in_kind),
        .in_coarse(in_coarse), .in_channel(in_channel), .in_phase(in_phase),
        .flush(1'b0), .upstream_restart(upstream_restart), .upstream_ready(1'b1),
        .drift_enable(drift_enable), .expected_phase(expected_phase),
        .gain_shift(gain_shift),
        .bank_valid(bank_valid), .bank_ready(bank_ready), .bank_slot(bank_slot),
        .bank_channel(bank_channel), .bank_fine(bank_fine), .bank_mark(bank_mark),
        .bank_discard(bank_discard), .full_drop(full_drop), .restart_drops(restart_drops),
        .reg_sel(1'b0), .reg_write(1'b0), .reg_addr(8'd0), .reg_wdata(32'd0),
        .reg_ack(), .reg_rdata(), .reg_clamp()
    );

    integer errors = 0;
    integer seed = 11;
    integer cycle = 0;
    integer break_at = -1;

    always @(posedge clk) cycle <= cycle + 1;

    // Stop a run that hangs, such as one in which the binner never takes an
    // item. A passing run takes about 7,800 cycles.
    always @(posedge clk)
        if (cycle == 100000) begin
            $display("FAIL: no end within %0d cycles", cycle);
            $finish;
        end

    task fail;
        input [8*80-1:0] text;
        begin
            if (errors < 10) $display("FAIL: %0s at cycle %0d", text, cycle);
            errors = errors + 1;
            if (break_at >= 0) $finish;
        end
    endtask

    // Drop counts from the drops of each cycle
    integer overflow_count = 0;
    integer restart_drop_count = 0;

    always @(posedge clk) begin
        if (!rst) begin
            overflow_count = overflow_count + full_drop;
            restart_drop_count = restart_drop_count + restart_drops;
            if (bank_discard !== 1'b0) fail("write flagged as old time base without a flush");
        end
    end

    // Wrap-safe slot order
    function slot_le;
        input [47:0] a;
        input [47:0] b;
        reg   [47:0] difference;
        begin
            difference = b - a;
            slot_le = ~difference[47];
        end
    endfunction

    // Reference drift and tag arithmetic, applied in lane order
    integer model_drift [0:7];
    reg [47:0] model_watermark;
    reg [47:0] exp_slot [0:TAGS - 1];
    reg [2:0]  exp_channel [0:TAGS - 1];
    reg [16:0] exp_fine [0:TAGS - 1];
    reg [1:0]  exp_state [0:TAGS - 1];
    integer    tags = 0;
    integer    model_restart_drops = 0;
    integer    offset_seen [0:2];

    reg signed [71:0] t;
    integer e, k, ch;

    always @(posedge clk) begin
        if (in_valid && in_ready) begin
            if (rst) fail("input accepted during reset");
            if (in_kind == 2'd2 && drift_enable) begin
                e = $signed({15'd0, in_phase}) - $signed({15'd0, expected_phase});
                k = model_drift[in_channel] + ((e - model_drift[in_channel]) >>> gain_shift);
                if (k > 131071) k = 131071;
                if (k < -131071) k = -131071;
                model_drift[in_channel] = k;
            end
            if (in_kind == 2'd1) begin
                t = $signed({24'd0, in_coarse}) * 131072 - $signed({55'd0, in_phase}) +
                    model_drift[in_channel];
                exp_slot[tags] = t[64:17];
                exp_channel[tags] = in_channel;
                exp_fine[tags] = t[16:0];
                if (tags == break_at) exp_fine[tags] = ~t[16:0];
                exp_state[tags] = 2'd0;
                k = in_coarse - t[64:17];
                if (k >= 0 && k <= 2) offset_seen[k] = offset_seen[k] + 1;
                tags = tags + 1;
            end
            if (in_kind == 2'd3) begin
                // Tags above B were still held and are dropped
                for (k = 0; k < tags; k = k + 1)
                    if (exp_state[k] == 2'd0 && !slot_le(exp_slot[k], model_watermark - 48'd2)) begin
                        exp_state[k] = 2'd2;
                        model_restart_drops = model_restart_drops + 1;
                    end
            end
            model_watermark = in_coarse;
        end
        if (!drift_enable)
            for (ch = 0; ch < 8; ch = ch + 1) model_drift[ch] = 0;
    end

    // Bank side checks
    integer    written = 0;
    integer    oldest = 0;
    integer    found;
    reg [47:0] last_slot;
    reg [47:0] mark_seen;
    reg        any_written = 1'b0;
    integer    rebase = 0;

    // Let the mark and the write order start afresh behind a restart item
    always @(posedge clk)
        if (in_valid && in_ready && in_kind == 2'd3) rebase <= 6;
        else if (rebase > 0) rebase <= rebase - 1;

    always @(posedge clk) begin
        if (rst || rebase > 0) begin
            mark_seen <= bank_mark;
            any_written <= 1'b0;
        end else begin
            if (!slot_le(mark_seen, bank_mark)) fail("bank mark moved back");
            mark_seen <= bank_mark;
        end
        if (bank_valid && bank_ready && !rst) begin
            if (any_written && rebase == 0 && !slot_le(last_slot, bank_slot)) fail("bank writes out of slot order");
            if (rebase == 0 && !slot_le(mark_seen, bank_slot)) fail("bank write below an earlier mark");
            last_slot = bank_slot;
            any_written <= 1'b1;
            found = -1;
            for (k = oldest; k < tags && found < 0; k = k + 1)
                if (exp_state[k] == 2'd0 && exp_slot[k] == bank_slot &&
                    exp_channel[k] == bank_channel && exp_fine[k] == bank_fine)
                    found = k;
            if (found < 0) begin
                fail("unexpected bank write");
                if (errors < 10)
                    $display("      slot %h channel %0d fine %h", bank_slot, bank_channel, bank_fine);
            end else begin
                exp_state[found] = 2'd1;
            end
            while (oldest < tags && exp_state[oldest] != 2'd0) oldest = oldest + 1;
            written = written + 1;
        end
    end

    // Stimulus
    reg [47:0] coarse;
    integer    per_slot;

    // A restart item leaves the link reader before it reaches the binner
    task send;
        input [1:0]  kind;
        input [2:0]  channel;
        input [16:0] phase;
        begin
            if (kind == 2'd3) begin
                upstream_restart <= 1'b1;
                @(posedge clk);
                upstream_restart <= 1'b0;
            end
            in_valid   <= 1'b1;
            in_kind    <= kind;
            in_coarse  <= coarse;
            in_channel <= channel;
            in_phase   <= phase;
            @(posedge clk);
            while (!in_ready) @(posedge clk);
            in_valid   <= 1'b0;
        end
    endtask

    // One lane item: photons at most 8 per slot, some refs and tokens
    task random_item;
        integer r;
        begin
            r = $unsigned($random(seed)) % 100;
            if (per_slot >= 8 || r < 15) begin
                coarse = coarse + 1 + $unsigned($random(seed)) % 3;
                per_slot = 0;
            end
            r = $unsigned($random(seed)) % 100;
            if (r < 6)
                send(2'd2, $random(seed), $random(seed));
            else if (r < 14)
                send(2'd0, 3'd0, 17'd0);
            else begin
                send(2'd1, $random(seed), $random(seed));
                per_slot = per_slot + 1;
            end
        end
    endtask

    task settle;
        begin
            coarse = coarse + 3;
            send(2'd0, 3'd0, 17'd0);
            repeat (40) @(posedge clk);
        end
    endtask

    integer n, before, drops_before;

    initial begin
        if (!$value$plusargs("break=%d", break_at)) break_at = -1;
        for (ch = 0; ch < 8; ch = ch + 1) model_drift[ch] = 0;
        model_watermark = 48'd0;
        for (k = 0; k < 3; k = k + 1) offset_seen[k] = 0;

        // Offer an item during reset
        coarse = 48'hffff_ffff_fe70;
        per_slot = 0;
        in_valid <= 1'b1;
        in_kind <= 2'd1;
        repeat (5) @(posedge clk);
        in_valid <= 1'b0;
        rst <= 1'b0;
        @(posedge clk);
        send(2'd3, 3'd0, 17'd0);

        // The slot count wraps through 2^48 during this phase
        $display("phase 1: drift disabled");
        for (n = 0; n < 1500; n = n + 1) random_item;
        settle;

        $display("phase 2: drift enabled, refs back to back with photons (coarse %h)", coarse);
        drift_enable <= 1'b1;
        @(posedge clk);
        for (n = 0; n < 3000; n = n + 1) begin
            if (n % 500 == 0) gain_shift <= $unsigned($random(seed)) % 4;
            random_item;
        end
        settle;

        $display("phase 3: bank stalls");
        fork
            begin
                for (n = 0; n < 2000; n = n + 1) random_item;
            end
            begin
                while (n < 2000) begin
                    bank_ready <= ($unsigned($random(seed)) % 10) != 0;
                    @(posedge clk);
                end
                bank_ready <= 1'b1;
            end
        join
        settle;
        if (overflow_count !== 0) fail("overflow in normal traffic");
        if (written != tags) fail("tags not all released after settling");
        $display("tags %0d, written %0d", tags, written);

        $display("phase 4: restart drops held tags");
        drift_enable <= 1'b0;
        @(posedge clk);
        before = model_restart_drops;
        for (n = 0; n < 8; n = n + 1) send(2'd1, n, 17'd0);
        coarse = coarse + 1;
        for (n = 0; n < 5; n = n + 1) send(2'd1, n, 17'd100);
        repeat (10) @(posedge clk);
        coarse = 48'd5;
        send(2'd3, 3'd0, 17'd0);
        repeat (5) @(posedge clk);
        if (restart_drop_count !== model_restart_drops || model_restart_drops - before != 13)
            fail("restart drop count");
        if (bank_mark != 48'd3) begin
            fail("bank mark after restart");
            $display("      bank mark %h", bank_mark);
        end

        $display("phase 5: overflow of one offset FIFO");
        for (n = 0; n < 20; n = n + 1) send(2'd1, n, 17'd0);
        repeat (5) @(posedge clk);
        if (overflow_count !== 3) fail("overflow count");
        drops_before = restart_drop_count;
        coarse = 48'd100;
        send(2'd3, 3'd0, 17'd0);
        repeat (4) @(posedge clk);
        if (restart_drop_count - drops_before !== 17) fail("restart drops after overflow");
        // The model drops all 20, the unit dropped 3 at the FIFO and 17 here
        model_restart_drops = model_restart_drops - 3;

        $display("phase 6: release after restart");
        for (n = 0; n < 300; n = n + 1) random_item;
        settle;
        for (k = 0; k < tags; k = k + 1)
            if (exp_state[k] == 2'd0) begin
                fail("tag never written");
                k = tags;
            end
        if (bank_mark != coarse - 48'd2) fail("final bank mark is not W - 2");

        $display("tags %0d, written %0d, overflow %0d, restart drops %0d",
                 tags, written, overflow_count, restart_drop_count);
        $display("tags per slot offset: %0d %0d %0d", offset_seen[0], offset_seen[1], offset_seen[2]);
        if (offset_seen[0] < 100 || offset_seen[1] < 100 || offset_seen[2] < 100)
            fail("a slot offset was hardly exercised");
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    end

endmodule
