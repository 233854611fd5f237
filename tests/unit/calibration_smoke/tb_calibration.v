// Calibration smoke testbench

`timescale 1ns / 1ps

module tb_calibration;

    reg clk = 1'b0;
    always #6.667 clk = !clk;

    reg         rst = 1'b1;

    reg         in_valid = 1'b0;
    wire        in_ready;
    reg  [1:0]  in_kind = 2'd0;
    reg  [47:0] in_coarse = 48'd0;
    reg  [2:0]  in_channel = 3'd0;
    reg  [6:0]  in_pos0 = 7'd0;
    reg  [6:0]  in_pos1 = 7'd0;
    reg  [6:0]  in_pos2 = 7'd0;
    reg  [6:0]  in_pos3 = 7'd0;
    reg         in_good = 1'b0;

    wire        out_valid;
    reg         out_ready = 1'b0;
    wire [1:0]  out_kind;
    wire [47:0] out_coarse;
    wire [2:0]  out_channel;
    wire [16:0] out_phase;

    reg         reg_sel = 1'b0;
    reg         reg_write = 1'b0;
    reg  [7:0]  reg_addr = 8'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        reg_clamp;

    tt_calibration dut (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (in_valid),
        .in_ready    (in_ready),
        .in_kind     (in_kind),
        .in_coarse   (in_coarse),
        .in_channel  (in_channel),
        .in_pos0     (in_pos0),
        .in_pos1     (in_pos1),
        .in_pos2     (in_pos2),
        .in_pos3     (in_pos3),
        .in_good     (in_good),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .out_kind    (out_kind),
        .out_coarse  (out_coarse),
        .out_channel (out_channel),
        .out_phase   (out_phase),
        .reg_sel     (reg_sel),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .reg_clamp   (reg_clamp)
    );

    reg [1023:0] item_path;
    reg [1023:0] reg_path;
    reg [1023:0] log_path;
    integer item_file;
    integer reg_file;
    integer log_file;
    integer seed = 1;

    integer cycle = 0;
    integer accepted = 0;
    integer outputs = 0;
    integer dropped = 0;
    integer clamps = 0;
    integer errors = 0;
    integer gap_percent = 0;
    integer stall_percent = 0;
    reg     paused = 1'b1;
    reg     release_items = 1'b0;
    reg     items_done = 1'b0;
    reg     sim_done = 1'b0;
    reg     in_reset_window = 1'b1;

    // Open the files named on the command line
    initial begin
        if (!$value$plusargs("items=%s", item_path) ||
            !$value$plusargs("regs=%s", reg_path) ||
            !$value$plusargs("log=%s", log_path)) begin
            $display("FAIL: +items, +regs and +log are required");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        item_file = $fopen(item_path, "r");
        reg_file  = $fopen(reg_path, "r");
        log_file  = $fopen(log_path, "w");
        if (item_file == 0 || reg_file == 0 || log_file == 0) begin
            $display("FAIL: cannot open the stimulus or log files");
            $finish;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // Count clamp pulses
    always @(posedge clk)
        if (reg_clamp)
            clamps <= clamps + 1;

    // Check that nothing moves while the lane is in reset or clearing
    always @(posedge clk) begin
        if (rst && in_ready) begin
            $display("FAIL: input ready at cycle %0d during reset", cycle);
            errors = errors + 1;
        end
        if (rst && out_valid) begin
            $display("FAIL: output valid at cycle %0d during reset", cycle);
            errors = errors + 1;
        end
    end

    // Check that hits move at least four cycles apart, which the lane's
    // registered round decisions rely on
    integer last_hit = -100;
    integer hit_moves = 0;
    always @(posedge clk)
        if (dut.hold_move && dut.hold_hit) begin
            if (cycle - last_hit < 4) begin
                $display("FAIL: hits moved %0d cycles apart at cycle %0d", cycle - last_hit, cycle);
                errors = errors + 1;
            end
            last_hit = cycle;
            hit_moves = hit_moves + 1;
        end

    // Check the decisions that the lane makes a cycle ahead. The issue
    // forecast and the count, guard and half read for the hold item are
    // exact only because no move follows another in the next cycle.
    reg     moved = 1'b0;
    reg     full_pop = 1'b0;
    integer forecasts = 0;
    integer stolen_forecasts = 0;
    integer full_forecasts = 0;
    always @(posedge clk) begin
        if (dut.hold_move && moved) begin
            $display("FAIL: moves in consecutive cycles at cycle %0d", cycle);
            errors = errors + 1;
        end
        if (dut.hold_valid) begin
            forecasts = forecasts + 1;
            if (dut.issue_valid && dut.issue_final && dut.steal)
                stolen_forecasts = stolen_forecasts + 1;
            if (full_pop)
                full_forecasts = full_forecasts + 1;
            if (dut.issue_free !== ((!dut.issue_valid || dut.issue_last) && dut.occupancy != 4'd8)) begin
                $display("FAIL: issue forecast %b is wrong at cycle %0d", dut.issue_free, cycle);
                errors = errors + 1;
            end
        end
        if (dut.hold_move && (dut.hold_count || dut.hold_guard) &&
            dut.remaining_less !== dut.remaining[dut.hold_channel] - 25'd1) begin
            $display("FAIL: stale remaining count for channel %0d at cycle %0d", dut.hold_channel, cycle);
            errors = errors + 1;
        end
        if (dut.hold_move && dut.hold_last && dut.guard_held !== dut.round_g[dut.hold_channel]) begin
            $display("FAIL: stale guard for channel %0d at cycle %0d", dut.hold_channel, cycle);
            errors = errors + 1;
        end
        if (dut.hold_move && dut.half_held !== dut.active_half[dut.hold_channel]) begin
            $display("FAIL: stale active half for channel %0d at cycle %0d", dut.hold_channel, cycle);
            errors = errors + 1;
        end
        moved    <= dut.hold_move;
        full_pop <= dut.occupancy == 4'd8 && dut.out_pop;
    end

    // Log every stolen read cycle with the items that entered the lookup
    // before it, counted from the last reset
    integer moves = 0;
    always @(posedge clk) begin
        if (dut.steal)
            $fdisplay(log_file, "S %0d %0d %0d", moves, dut.issue_valid, dut.issue_edge);
        if (rst)
            moves = 0;
        else if (dut.hold_move)
            moves = moves + 1;
    end

    // Measure how long the lane refuses input after reset
    integer refused = 0;
    always @(posedge clk) begin
        if (rst) begin
            refused = 0;
        end else if (in_reset_window) begin
            if (in_ready) begin
                in_reset_window = 1'b0;
                $fdisplay(log_file, "C %0d", refused);
            end else begin
                refused = refused + 1;
            end
        end
    end

    // Read the next item, or a pause or mode line
    task next_item;
        reg [8*8-1:0] word;
        integer count;
        integer kind, channel, p0, p1, p2, p3, good;
        reg [47:0] coarse;
        begin
            in_valid = 1'b0;
            while (!in_valid && !paused && !items_done) begin
                count = $fscanf(item_file, "%s", word);
                if (count != 1) begin
                    items_done = 1'b1;
                end else if (word == "I") begin
                    count = $fscanf(item_file, "%d %d %d %d %d %d %d %d",
                                    kind, coarse, channel, p0, p1, p2, p3, good);
                    if (count != 8) begin
                        $display("FAIL: bad item line after item %0d", accepted);
                        errors = errors + 1;
                        items_done = 1'b1;
                    end else begin
                        in_kind    = kind;
                        in_coarse  = coarse;
                        in_channel = channel;
                        in_pos0    = p0;
                        in_pos1    = p1;
                        in_pos2    = p2;
                        in_pos3    = p3;
                        in_good    = good;
                        in_valid   = 1'b1;
                    end
                end else if (word == "M") begin
                    count = $fscanf(item_file, "%d %d", gap_percent, stall_percent);
                end else if (word == "P") begin
                    paused = 1'b1;
                end else begin
                    $display("FAIL: unknown item command %0s", word);
                    errors = errors + 1;
                    items_done = 1'b1;
                end
            end
        end
    endtask

    // Drive items with random gaps, holding each one until it is taken
    reg offered = 1'b0;
    integer first_accept = -1;
    always @(posedge clk) begin
        if (in_valid && in_ready) begin
            if (first_accept < 0)
                first_accept = cycle;
            accepted = accepted + 1;
            offered  = 1'b0;
        end
        #1;
        if (paused && release_items) begin
            paused = 1'b0;
            release_items = 1'b0;
        end
        if (!offered && !paused && !items_done && !sim_done) begin
            next_item;
            offered = in_valid;
        end
        if (!offered)
            in_valid = 1'b0;
        else if (!in_valid)
            in_valid = (($random(seed) & 32'h7fffffff) % 100) >= gap_percent;
    end

    // Sink outputs with random back-pressure
    always @(posedge clk) begin
        if (out_valid && out_ready) begin
            $fdisplay(log_file, "O %0d %0d %0d %0d", out_kind, out_coarse, out_channel, out_phase);
            outputs = outputs + 1;
        end
        #1;
        out_ready = (($random(seed) & 32'h7fffffff) % 100) >= stall_percent;
    end

    // Run one register access
    task access;
        input        write;
        input [7:0]  addr;
        input [31:0] data;
        integer start_accepted, start_outputs, waited;
        begin
            @(posedge clk);
            #1;
            start_accepted = accepted;
            start_outputs  = outputs;
            reg_sel   = 1'b1;
            reg_write = write;
            reg_addr  = addr;
            reg_wdata = data;
            waited = 0;
            @(posedge clk);
            while (!reg_ack && waited < 100000) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (!reg_ack) begin
                $display("FAIL: no acknowledge for address 0x%02h", addr);
                errors = errors + 1;
            end
            if (write)
                $fdisplay(log_file, "W %0d %0d %0d %0d %0d", addr, data, start_accepted,
                          start_outputs, accepted);
            else
                $fdisplay(log_file, "R %0d %0d %0d %0d %0d", addr, reg_rdata, start_accepted,
                          start_outputs, accepted);
            #1;
            reg_sel = 1'b0;
        end
    endtask

    // Follow the register script
    reg [8*8-1:0] command;
    integer count;
    integer value_a, value_b;
    integer waited;
    initial begin
        @(posedge clk);
        while (!sim_done) begin
            count = $fscanf(reg_file, "%s", command);
            if (count != 1) begin
                sim_done = 1'b1;
            end else if (command == "W") begin
                count = $fscanf(reg_file, "%h %h", value_a, value_b);
                access(1'b1, value_a, value_b);
            end else if (command == "R") begin
                count = $fscanf(reg_file, "%h", value_a);
                access(1'b0, value_a, 32'd0);
            end else if (command == "L") begin
                while (!dut.issue_inc && !items_done)
                    @(posedge clk);
                access(1'b1, 8'h10, {13'd0, dut.issue_channel, 7'd0, dut.issue_bin});
            end else if (command == "U") begin
                while (!(dut.rebuild_busy && dut.rebuild_bin > 9'd100) && !items_done)
                    @(posedge clk);
                $fdisplay(log_file, "U %0d", dut.rebuild_channel);
            end else if (command == "A") begin
                count = $fscanf(reg_file, "%d", value_a);
                while (accepted < value_a && !items_done)
                    @(posedge clk);
            end else if (command == "D") begin
                waited = 0;
                while (!((paused || items_done) && outputs + dropped == accepted && !in_valid)
                       && waited < 1000000) begin
                    @(posedge clk);
                    waited = waited + 1;
                end
                $fdisplay(log_file, "F %0d %0d %0d", cycle, accepted, first_accept);
                if (waited >= 1000000) begin
                    $display("FAIL: lane did not drain, %0d accepted, %0d out", accepted, outputs);
                    $display("hold valid %b channel %0d wait %b, issue valid %b, rebuilt %b, queue %0d, engine busy %b",
                             dut.hold_valid, dut.hold_channel, dut.hold_wait, dut.issue_valid,
                             dut.rebuilt, dut.queue_count, dut.rebuild_busy);
                    errors = errors + 1;
                    sim_done = 1'b1;
                end
            end else if (command == "Z") begin
                count = $fscanf(reg_file, "%d", value_a);
                repeat (value_a) @(posedge clk);
            end else if (command == "G") begin
                release_items = 1'b1;
                $fdisplay(log_file, "B %0d %0d", cycle, accepted);
                first_accept = -1;
                while (paused)
                    @(posedge clk);
                @(posedge clk);
            end else if (command == "T") begin
                count = $fscanf(reg_file, "%d", value_a);
                @(posedge clk);
                #2;
                $fdisplay(log_file, "X %0d %0d", accepted, outputs);
                dropped = accepted - outputs;
                in_reset_window = 1'b1;
                rst = 1'b1;
                repeat (value_a) @(posedge clk);
                #1;
                rst = 1'b0;
            end else if (command == "K") begin
                $fdisplay(log_file, "K %0d", clamps);
            end else begin
                $display("FAIL: unknown register command %0s", command);
                errors = errors + 1;
                sim_done = 1'b1;
            end
        end
        repeat (20) @(posedge clk);
        $fdisplay(log_file, "E %0d %0d %0d", accepted, outputs, errors);
        $fclose(log_file);
        if (errors != 0)
            $display("FAIL: %0d testbench errors", errors);
        $display("simulation ended at cycle %0d, %0d items in, %0d out, %0d counted hits",
                 cycle, accepted, outputs, hit_moves);
        $display("issue forecast checked in %0d cycles, %0d behind a stolen cycle, %0d after a full output queue popped",
                 forecasts, stolen_forecasts, full_forecasts);
        $finish;
    end

endmodule
