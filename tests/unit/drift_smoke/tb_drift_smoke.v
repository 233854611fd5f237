// Drift tracker and reference trigger testbench

`timescale 1ps / 1ps

module tb_drift_smoke;

    localparam integer PERIOD = 13332;
    localparam integer CYCLES_PER_US = 75;

    // Drift tracker words, read from tt_drift_tracker because no register
    // table documents the block yet
    localparam [15:0] DRIFT_CONTROL  = 16'h3000;
    localparam [15:0] DRIFT_INTERVAL = 16'h3004;
    localparam [15:0] DRIFT_GAIN     = 16'h3008;
    localparam [15:0] DRIFT_PHASE    = 16'h300C;
    localparam [15:0] DRIFT_WITHHELD = 16'h3020;
    localparam [15:0] CLAMP_COUNT    = 16'h0018;

    reg clk = 1'b0;
    always #(PERIOD / 2) clk = ~clk;
    reg rst = 1'b1;

    // Register bus
    reg         req_valid = 1'b0;
    wire        req_ready;
    reg         req_write = 1'b0;
    reg  [15:0] req_addr = 16'd0;
    reg  [31:0] req_wdata = 32'd0;
    wire        rsp_valid;
    wire [31:0] rsp_rdata;
    wire [1:0]  rsp_status;
    wire [15:0] reg_sel;
    wire [15:0] reg_write;
    wire [127:0] reg_addr;
    wire [511:0] reg_wdata;
    wire [15:0] reg_ack;
    wire [511:0] reg_rdata;
    wire        unmapped_event, timeout_event;
    wire        drift_clamp;

    tt_regbus bus (
        .clk(clk), .rst(rst),
        .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write),
        .req_addr(req_addr), .req_wdata(req_wdata),
        .rsp_valid(rsp_valid), .rsp_rdata(rsp_rdata), .rsp_status(rsp_status),
        .reg_sel(reg_sel), .reg_write(reg_write), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
        .unmapped_event(unmapped_event), .timeout_event(timeout_event)
    );

    wire unused_clear, unused_core, unused_tx, unused_rx;
    wire [3:0] unused_links;

    tt_sys_regs system (
        .clk(clk), .rst(rst),
        .reg_sel(reg_sel[0]), .reg_write(reg_write[0]), .reg_addr(reg_addr[7:0]),
        .reg_wdata(reg_wdata[31:0]), .reg_ack(reg_ack[0]), .reg_rdata(reg_rdata[31:0]),
        .pll_locked(1'b1), .link_locked(4'hF), .link_live(4'hF),
        .slot_count(48'd0), .stream_sequence(16'd1),
        .clamp_events({6'd0, drift_clamp, 9'd0}),
        .unmapped_event(unmapped_event), .timeout_event(timeout_event),
        .counter_clear_request(unused_clear), .core_reset_request(unused_core),
        .eth_tx_reset_request(unused_tx), .eth_rx_reset_request(unused_rx),
        .link_reset_request(unused_links)
    );

    assign reg_ack[8:1] = 8'd0;
    assign reg_ack[15:10] = 6'd0;
    assign reg_rdata[287:32] = 256'd0;
    assign reg_rdata[511:320] = 192'd0;

    // Tracker and time base
    reg  [3:0]  photon_seen = 4'd0;
    wire [3:0]  ref_request, ref_sent;
    wire        drift_enable;
    wire [16:0] expected_phase;
    wire [3:0]  gain_shift;

    tt_drift_tracker dut (
        .clk(clk), .rst(rst), .photon_seen(photon_seen),
        .ref_request(ref_request), .ref_taken(ref_sent),
        .drift_enable(drift_enable), .expected_phase(expected_phase),
        .gain_shift(gain_shift),
        .reg_sel(reg_sel[9]), .reg_write(reg_write[9]), .reg_addr(reg_addr[79:72]),
        .reg_wdata(reg_wdata[319:288]), .reg_ack(reg_ack[9]),
        .reg_rdata(reg_rdata[319:288]), .clamp_event(drift_clamp)
    );

    reg         clear_request = 1'b0;
    wire        clear_ready;
    wire [1:0]  ref_phase;
    wire [47:0] slot;
    wire        clear_pulse;
    wire [3:0]  clear_chips;
    wire [191:0] chip_offset;
    wire [3:0]  sync_out, trig_out;

    tt_timebase timebase (
        .clk_core(clk), .core_reset(rst),
        .clear_request(clear_request), .clear_global(1'b1), .clear_chip(2'd0),
        .clear_ready(clear_ready), .ref_request(ref_request), .ref_sent(ref_sent),
        .ref_phase(ref_phase), .slot(slot), .clear_pulse(clear_pulse),
        .clear_chips(clear_chips), .chip_offset(chip_offset),
        .sync_out(sync_out), .trig_out(trig_out)
    );

    integer log;
    integer errors = 0;
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // Log every trigger pulse at the pins with the time since the last sync rise
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : watch
            time sync_rise = 0;
            time trig_rise = 0;
            time phase_offset = 0;
            always @(posedge sync_out[g]) sync_rise = $time;
            always @(posedge trig_out[g]) begin
                #1 trig_rise = $time - 1;
                phase_offset = trig_rise - sync_rise;
            end
            always @(negedge trig_out[g])
                if (!rst)
                    $fdisplay(log, "P %0d %0d %0d %0d", g, trig_rise, $time - trig_rise,
                              phase_offset);
        end
    endgenerate

    // Clamp pulses seen at the tracker's own output
    integer clamp_pulses = 0;
    always @(posedge clk) if (!rst && drift_clamp) clamp_pulses <= clamp_pulses + 1;

    // Photon load per link, in photon frames out of every 75 frame periods
    integer load [0:3];
    integer credit [0:3];
    integer k;
    initial for (k = 0; k < 4; k = k + 1) begin
        load[k] = 0;
        credit[k] = 0;
    end

    always @(posedge clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            photon_seen[k] <= 1'b0;
            if (cycle % 4 == 0) begin
                credit[k] = credit[k] + load[k];
                if (credit[k] >= 75) begin
                    credit[k] = credit[k] - 75;
                    photon_seen[k] <= 1'b1;
                end
            end
        end
    end

    reg [31:0] value;

    task access(input write, input [15:0] address, input [31:0] data);
    begin
        @(posedge clk);
        req_valid <= 1'b1;
        req_write <= write;
        req_addr <= address;
        req_wdata <= data;
        @(posedge clk);
        while (!req_ready) @(posedge clk);
        req_valid <= 1'b0;
        while (!rsp_valid) @(posedge clk);
        value = rsp_rdata;
        if (rsp_status != 2'd0) begin
            $display("FAIL: access to 0x%04x ended with status %0d", address, rsp_status);
            errors = errors + 1;
        end
    end
    endtask

    task expect_value(input [15:0] address, input [31:0] expected, input [8*40-1:0] what);
    begin
        access(1'b0, address, 32'd0);
        $fdisplay(log, "V %0s %0d %0d", what, value, expected);
        if (value !== expected) begin
            $display("FAIL: %0s reads %0d, expected %0d", what, value, expected);
            errors = errors + 1;
        end
    end
    endtask

    task mark(input [8*24-1:0] name);
        $fdisplay(log, "M %0s %0d", name, $time);
    endtask

    task wait_us(input integer us);
        repeat (us * CYCLES_PER_US) @(posedge clk);
    endtask

    // Last reference pulses of chips 0 and 2
    time last_pulse0 = 0;
    time last_pulse2 = 0;
    always @(negedge trig_out[0]) if (!rst) last_pulse0 = watch[0].trig_rise;
    always @(negedge trig_out[2]) if (!rst) last_pulse2 = watch[2].trig_rise;

    // Load link 2 from 20 us before chip 2's next due trigger for 60 us
    task busy_over_due(input integer frames, input [8*24-1:0] name);
    begin
        while ($time < last_pulse2 + 44 * CYCLES_PER_US * PERIOD) @(posedge clk);
        mark(name);
        load[2] = frames;
        wait_us(60);
        load[2] = 45;
        mark("quiet");
        wait_us(30);
    end
    endtask

    initial begin
        log = $fopen("events.txt", "w");
        repeat (10) @(posedge clk);
        rst <= 1'b0;
        repeat (20) @(posedge clk);
        for (k = 0; k < 4; k = k + 1) load[k] = 45;

        // No pulse while the tracker is disabled
        $display("[drift-smoke] tracker disabled for 100 us");
        mark("disabled");
        wait_us(100);

        // Writes below the floor are clamped and counted
        $display("[drift-smoke] interval writes below the 64 us floor");
        mark("clamp");
        access(1'b1, DRIFT_INTERVAL, 32'd10);
        expect_value(DRIFT_INTERVAL, 32'd64, "interval after writing 10");
        access(1'b1, DRIFT_INTERVAL, 32'd63);
        expect_value(DRIFT_INTERVAL, 32'd64, "interval after writing 63");
        access(1'b1, DRIFT_INTERVAL, 32'd0);
        expect_value(DRIFT_INTERVAL, 32'd64, "interval after writing 0");
        access(1'b1, DRIFT_INTERVAL, 32'd64);
        expect_value(DRIFT_INTERVAL, 32'd64, "interval after writing 64");
        access(1'b1, DRIFT_INTERVAL, 32'd80);
        expect_value(DRIFT_INTERVAL, 32'd80, "interval after writing 80");
        expect_value(CLAMP_COUNT, 32'd3, "CLAMP_COUNT");
        repeat (4) @(posedge clk);
        $fdisplay(log, "V clamp_pulses %0d 3", clamp_pulses);
        if (clamp_pulses != 3) begin
            $display("FAIL: %0d clamp pulses from the tracker, expected 3", clamp_pulses);
            errors = errors + 1;
        end

        // Drift settings reach the lanes
        access(1'b1, DRIFT_PHASE, 32'd70000);
        access(1'b1, DRIFT_GAIN, 32'd3);
        expect_value(DRIFT_PHASE, 32'd70000, "expected phase");
        expect_value(DRIFT_GAIN, 32'd3, "gain");
        if (expected_phase != 17'd70000 || gain_shift != 4'd3 || drift_enable) begin
            $display("FAIL: drift settings at the lanes %0d %0d %0d", expected_phase, gain_shift, drift_enable);
            errors = errors + 1;
        end

        // Pulses at the floor interval, chips in turn
        $display("[drift-smoke] enabled at 64 us, 300 us at 60 %% load");
        access(1'b1, DRIFT_INTERVAL, 32'd64);
        mark("enable64");
        access(1'b1, DRIFT_CONTROL, 32'd1);
        if (!drift_enable) begin
            $display("FAIL: drift_enable low after enabling the tracker");
            errors = errors + 1;
        end
        wait_us(300);

        // A new interval applies from each chip's next pulse
        $display("[drift-smoke] interval changed to 100 us while running");
        mark("interval100");
        access(1'b1, DRIFT_INTERVAL, 32'd100);
        wait_us(420);

        // Back to the floor, then a busy link
        $display("[drift-smoke] link 2 at 100, 93 and 88 %% photon frames across its due triggers");
        mark("interval64");
        access(1'b1, DRIFT_INTERVAL, 32'd64);
        wait_us(200);
        busy_over_due(75, "busy100");
        expect_value(DRIFT_WITHHELD + 8, 32'd1, "withheld triggers of chip 2");
        busy_over_due(70, "busy93");
        expect_value(DRIFT_WITHHELD + 8, 32'd2, "withheld triggers of chip 2");
        busy_over_due(66, "busy88");
        expect_value(DRIFT_WITHHELD + 8, 32'd2, "withheld triggers of chip 2");
        expect_value(DRIFT_WITHHELD + 0, 32'd0, "withheld triggers of chip 0");

        // A clear pulse that meets a due request of chip 0
        $display("[drift-smoke] counter clear over a due reference request");
        @(posedge clk);
        while ($time < last_pulse0 + 64 * CYCLES_PER_US * PERIOD - 8 * PERIOD) @(posedge clk);
        while (!clear_ready) @(posedge clk);
        mark("clear");
        clear_request <= 1'b1;
        @(posedge clk);
        clear_request <= 1'b0;
        wait_us(150);

        // Disabling stops the pulses
        $display("[drift-smoke] tracker disabled again");
        access(1'b1, DRIFT_CONTROL, 32'd0);
        mark("disabled");
        wait_us(150);
        mark("end");

        $fdisplay(log, "E %0d", errors);
        $fclose(log);
        $display("[drift-smoke] simulation done, %0d errors", errors);
        $finish;
    end

endmodule
