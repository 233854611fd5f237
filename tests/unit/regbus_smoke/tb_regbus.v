// Register bus smoke test

`timescale 1ns / 1ps

// Stand-in block: acknowledges after a set delay, reads back its store and address
module tb_block_standin (
    input  wire        clk,
    input  wire        reg_sel,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    input  wire [15:0] delay,
    input  wire        silent
);
    reg [15:0] waited = 16'd0;
    reg [31:0] store = 32'd0;
    integer    accesses = 0;
    integer    writes = 0;

    initial begin
        reg_ack = 1'b0;
        reg_rdata = 32'd0;
    end

    always @(posedge clk) begin
        reg_ack <= 1'b0;
        if (reg_sel && !reg_ack && !silent) begin
            if (waited >= delay) begin
                reg_ack <= 1'b1;
                waited <= 16'd0;
                accesses = accesses + 1;
                if (reg_write) begin
                    store <= reg_wdata;
                    writes = writes + 1;
                end
                reg_rdata <= {store[23:0], reg_addr};
            end else begin
                waited <= waited + 16'd1;
            end
        end
    end
endmodule

// Select monitor: the select must fall in the cycle after the acknowledge,
// and a window without one must last exactly the time-out
module tb_select_monitor #(
    parameter INDEX = 0,
    parameter TIMEOUT_CYCLES = 4096
) (
    input  wire clk,
    input  wire rst,
    input  wire reg_sel,
    input  wire reg_ack
);
    integer errors = 0;
    integer windows = 0;
    integer acked_windows = 0;
    integer length = 0;
    integer acks = 0;
    reg     was_sel = 1'b0;
    reg     was_acked = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            length = 0;
            acks = 0;
        end else begin
            // check the cycle after an acknowledge
            if (was_sel && was_acked && reg_sel) begin
                $display("FAIL block %0d: select high after its acknowledge at %0t", INDEX, $time);
                errors = errors + 1;
            end

            // measure each select window
            if (reg_sel) begin
                length = length + 1;
                if (reg_ack)
                    acks = acks + 1;
            end else if (was_sel) begin
                windows = windows + 1;
                if (acks > 1) begin
                    $display("FAIL block %0d: %0d acknowledges in one select window", INDEX, acks);
                    errors = errors + 1;
                end
                if (acks == 1)
                    acked_windows = acked_windows + 1;
                if ((acks == 0 && length != TIMEOUT_CYCLES) || length > TIMEOUT_CYCLES) begin
                    $display("FAIL block %0d: select window of %0d cycles with %0d acknowledges", INDEX, length, acks);
                    errors = errors + 1;
                end
                length = 0;
                acks = 0;
            end
        end
        was_sel = reg_sel && !rst;
        was_acked = reg_ack;
    end
endmodule

`define SUM_MONITOR(i) \
    windows = windows + monitor[i].check.windows; \
    acked_windows = acked_windows + monitor[i].check.acked_windows; \
    monitor_errors = monitor_errors + monitor[i].check.errors;

module tb_regbus;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #6.667 clk = !clk;

    integer failures = 0;

    // master side
    reg         req_valid = 1'b0;
    reg         req_write = 1'b0;
    reg  [15:0] req_addr = 16'd0;
    reg  [31:0] req_wdata = 32'd0;
    wire        req_ready;
    wire        rsp_valid;
    wire [31:0] rsp_rdata;
    wire [1:0]  rsp_status;

    wire [15:0]  reg_sel;
    wire [15:0]  reg_write;
    wire [127:0] reg_addr;
    wire [511:0] reg_wdata;
    wire [15:0]  reg_ack;
    wire [511:0] reg_rdata;
    wire         unmapped_event, timeout_event;

    tt_regbus bus (
        .clk            (clk),
        .rst            (rst),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .rsp_valid      (rsp_valid),
        .rsp_rdata      (rsp_rdata),
        .rsp_status     (rsp_status),
        .reg_sel        (reg_sel),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .unmapped_event (unmapped_event),
        .timeout_event  (timeout_event)
    );

    // system block
    reg  [47:0] slot_count = 48'h0000FFFFFFF0;
    reg  [15:0] clamp_events = 16'd0;
    wire        counter_clear_request, core_reset_request, eth_tx_reset_request, eth_rx_reset_request;
    wire [3:0]  link_reset_request;

    always @(posedge clk)
        slot_count <= slot_count + 48'd10;

    tt_sys_regs system (
        .clk                   (clk),
        .rst                   (rst),
        .reg_sel               (reg_sel[0]),
        .reg_write             (reg_write[0]),
        .reg_addr              (reg_addr[7:0]),
        .reg_wdata             (reg_wdata[31:0]),
        .reg_ack               (reg_ack[0]),
        .reg_rdata             (reg_rdata[31:0]),
        .pll_locked            (1'b1),
        .link_locked           (4'b1011),
        .link_live             (4'b0011),
        .slot_count            (slot_count),
        .stream_sequence       (16'h0042),
        .clamp_events          (clamp_events),
        .unmapped_event        (unmapped_event),
        .timeout_event         (timeout_event),
        .counter_clear_request (counter_clear_request),
        .core_reset_request    (core_reset_request),
        .eth_tx_reset_request  (eth_tx_reset_request),
        .eth_rx_reset_request  (eth_rx_reset_request),
        .link_reset_request    (link_reset_request)
    );

    // stand-ins for the link, calibration, drift and queue blocks
    reg [15:0] delay [1:10];
    reg [10:1] silent = 10'd0;
    integer    d;

    initial
        for (d = 1; d <= 10; d = d + 1)
            delay[d] = 16'd0;

    genvar g;
    generate
        for (g = 1; g <= 10; g = g + 1) begin : standin
            tb_block_standin block (
                .clk       (clk),
                .reg_sel   (reg_sel[g]),
                .reg_write (reg_write[g]),
                .reg_addr  (reg_addr[8*g +: 8]),
                .reg_wdata (reg_wdata[32*g +: 32]),
                .reg_ack   (reg_ack[g]),
                .reg_rdata (reg_rdata[32*g +: 32]),
                .delay     (delay[g]),
                .silent    (silent[g])
            );
        end
    endgenerate

    // stand-ins for the binner blocks
    generate
        for (g = 12; g <= 15; g = g + 1) begin : binner_standin
            tb_block_standin block (
                .clk       (clk),
                .reg_sel   (reg_sel[g]),
                .reg_write (reg_write[g]),
                .reg_addr  (reg_addr[8*g +: 8]),
                .reg_wdata (reg_wdata[32*g +: 32]),
                .reg_ack   (reg_ack[g]),
                .reg_rdata (reg_rdata[32*g +: 32]),
                .delay     (16'd0),
                .silent    (1'b0)
            );
        end
    endgenerate

    // packer block for its clamp
    wire packer_clamp;
    wire [47:0] local_mac, data_mac;
    wire [31:0] local_ip, data_ip;
    wire [15:0] data_source_port, data_dest_port, control_port;
    wire [10:0] flush_cycles;

    tt_packer_regs packer (
        .clk              (clk),
        .rst              (rst),
        .reg_sel          (reg_sel[11]),
        .reg_write        (reg_write[11]),
        .reg_addr         (reg_addr[95:88]),
        .reg_wdata        (reg_wdata[383:352]),
        .reg_ack          (reg_ack[11]),
        .reg_rdata        (reg_rdata[383:352]),
        .clamp_event      (packer_clamp),
        .local_mac        (local_mac),
        .local_ip         (local_ip),
        .data_mac         (data_mac),
        .data_ip          (data_ip),
        .data_source_port (data_source_port),
        .data_dest_port   (data_dest_port),
        .control_port     (control_port),
        .flush_cycles     (flush_cycles),
        .packet_event     (1'b0),
        .record_event     (1'b0),
        .marker_event     (1'b0),
        .stall_event      (1'b0),
        .tx_drops         (5'd0),
        .fcs_error_event  (1'b0),
        .arp_event        (1'b0),
        .command_event    (1'b0),
        .malformed_event  (1'b0),
        .rx_drop_event    (1'b0),
        .full_event       (1'b0),
        .command_drops    (3'd0),
        .reply_drops      (3'd0),
        .stale_event      (1'b0)
    );

    // a monitor on every block's select
    generate
        for (g = 0; g < 16; g = g + 1) begin : monitor
            tb_select_monitor #(.INDEX(g)) check (
                .clk     (clk),
                .rst     (rst),
                .reg_sel (reg_sel[g]),
                .reg_ack (reg_ack[g])
            );
        end
    endgenerate

    // count responses and pulses, and time each request
    integer responses = 0;
    integer mapped_responses = 0;
    integer clear_pulses = 0, core_pulses = 0, tx_pulses = 0, rx_pulses = 0, link_pulses = 0;
    integer edge_count = 0;
    integer taken_edge = 0;
    integer latency = 0;

    always @(posedge clk) begin
        edge_count = edge_count + 1;
        if (req_valid && req_ready === 1'b1)
            taken_edge = edge_count;
        if (rsp_valid === 1'b1) begin
            responses = responses + 1;
            if (rsp_status !== 2'd1)
                mapped_responses = mapped_responses + 1;
            latency = edge_count - taken_edge;
        end
        if (counter_clear_request) clear_pulses = clear_pulses + 1;
        if (core_reset_request) core_pulses = core_pulses + 1;
        if (eth_tx_reset_request) tx_pulses = tx_pulses + 1;
        if (eth_rx_reset_request) rx_pulses = rx_pulses + 1;
        if (link_reset_request != 4'd0) link_pulses = link_pulses + 1;
        clamp_events <= {15'd0, packer_clamp};
    end

    // four-state check of the control outputs after reset
    always @(posedge clk)
        if (!rst && (^{req_ready, rsp_valid, reg_sel, counter_clear_request, core_reset_request,
                       eth_tx_reset_request, eth_rx_reset_request, link_reset_request} === 1'bx)) begin
            $display("FAIL unknown control output at %0t", $time);
            failures = failures + 1;
        end

    // one request, waiting for its response
    reg [31:0] data;
    reg [1:0]  status;

    task access;
        input        write;
        input [15:0] addr;
        input [31:0] wdata;
        begin
            @(negedge clk);
            req_valid = 1'b1;
            req_write = write;
            req_addr = addr;
            req_wdata = wdata;
            @(posedge clk);
            while (!req_ready) @(posedge clk);
            @(negedge clk);
            req_valid = 1'b0;
            while (rsp_valid !== 1'b1) @(negedge clk);
            data = rsp_rdata;
            status = rsp_status;
            @(posedge clk);
            #1;
        end
    endtask

    task expect;
        input [15:0] addr;
        input [31:0] want;
        input [1:0]  want_status;
        begin
            access(1'b0, addr, 32'd0);
            if (data !== want || status !== want_status) begin
                $display("FAIL read %h: %h status %0d, expected %h status %0d", addr, data, status, want, want_status);
                failures = failures + 1;
            end
        end
    endtask

    task expect_latency;
        input [15:0] addr;
        input integer want;
        begin
            if (latency != want) begin
                $display("FAIL access to %h answered %0d cycles after it was taken, expected %0d", addr, latency, want);
                failures = failures + 1;
            end
        end
    endtask

    reg [31:0] low, high;
    reg [47:0] slot_at_read;
    reg [15:0] base;
    integer    before, accesses_before, k, n;
    integer    windows, acked_windows, monitor_errors;

    initial begin
        // a request waits through reset and is taken in the first cycle after
        $display("[regbus-smoke] request held across reset");
        @(negedge clk);
        req_valid = 1'b1;
        req_addr = 16'h0000;
        req_write = 1'b0;
        repeat (5) begin
            @(posedge clk);
            #1;
            if (req_ready !== 1'b0) begin
                $display("FAIL request ready during reset");
                failures = failures + 1;
            end
        end
        @(negedge clk);
        rst = 1'b0;
        #1;
        if (req_ready !== 1'b1) begin
            $display("FAIL request not taken in the first cycle after reset");
            failures = failures + 1;
        end
        @(posedge clk);
        @(negedge clk);
        req_valid = 1'b0;
        while (rsp_valid !== 1'b1) @(posedge clk);
        #1;
        if (rsp_rdata !== 32'h54544147) begin
            $display("FAIL identity %h", rsp_rdata);
            failures = failures + 1;
        end

        $display("[regbus-smoke] system registers");
        expect(16'h0004, 32'h00010000, 2'd0);
        expect_latency(16'h0004, 6);
        expect(16'h000C, 32'h00003B01, 2'd0);
        expect(16'h0024, 32'h00000042, 2'd0);
        access(1'b1, 16'h0028, 32'h89ABCDEF);
        if (data !== 32'd0 || status !== 2'd0) begin
            $display("FAIL write response %h %0d", data, status);
            failures = failures + 1;
        end
        expect(16'h0028, 32'h89ABCDEF, 2'd0);

        $display("[regbus-smoke] slot counter latch");
        // the counter crosses 2^32 between the two reads
        @(negedge clk);
        slot_count = 48'h0000FFFFFF00;
        access(1'b0, 16'h0010, 32'd0);
        low = data;
        repeat (40) @(posedge clk);
        access(1'b0, 16'h0014, 32'd0);
        high = data;
        slot_at_read = {high[15:0], low};
        if (slot_at_read[47:32] !== 16'h0000 || low < 32'hFFFFFF00 || high[31:16] !== 16'd0
                || slot_count[47:32] !== 16'h0001) begin
            $display("FAIL slot counter read %h %h", high, low);
            failures = failures + 1;
        end

        $display("[regbus-smoke] self-clearing control");
        access(1'b1, 16'h0008, 32'h000000FF);
        repeat (3) @(posedge clk);
        if (clear_pulses != 1 || core_pulses != 1 || tx_pulses != 1 || rx_pulses != 1 || link_pulses != 1) begin
            $display("FAIL control pulses %0d %0d %0d %0d %0d", clear_pulses, core_pulses, tx_pulses, rx_pulses, link_pulses);
            failures = failures + 1;
        end
        expect(16'h0008, 32'h00000000, 2'd0);

        $display("[regbus-smoke] unmapped addresses");
        expect(16'h002C, 32'h0, 2'd1);
        expect_latency(16'h002C, 1);
        expect(16'h0400, 32'h0, 2'd1);
        expect(16'h1400, 32'h0, 2'd1);
        expect(16'h6400, 32'h0, 2'd1);
        expect(16'h0002, 32'h0, 2'd1);
        expect(16'h505C, 32'h0, 2'd1);
        access(1'b1, 16'hF000, 32'h12345678);
        expect(16'h001C, 32'd7, 2'd0);

        $display("[regbus-smoke] every block through its own stage");
        // write a mark into each stand-in, then read it back from each
        for (k = 1; k <= 10; k = k + 1) begin
            base = (k <= 4) ? 16'h1000 + 16'h0100 * (k - 1)
                 : (k <= 8) ? 16'h2000 + 16'h0100 * (k - 5)
                 : 16'h3000 + 16'h1000 * (k - 9);
            access(1'b1, base + 16'h0004, {8'd0, k[7:0], 16'hA5C3});
        end
        for (k = 1; k <= 10; k = k + 1) begin
            base = (k <= 4) ? 16'h1000 + 16'h0100 * (k - 1)
                 : (k <= 8) ? 16'h2000 + 16'h0100 * (k - 5)
                 : 16'h3000 + 16'h1000 * (k - 9);
            expect(base + 16'h0008, {k[7:0], 16'hA5C3, 8'h02}, 2'd0);
            expect_latency(base + 16'h0008, 6);
        end
        for (k = 12; k <= 15; k = k + 1) begin
            base = 16'h6000 + 16'h0100 * (k - 12);
            access(1'b1, base + 16'h00FC, {8'd0, k[7:0], 16'hA5C3});
            expect(base + 16'h0008, {k[7:0], 16'hA5C3, 8'h02}, 2'd0);
            expect_latency(base + 16'h0008, 6);
        end

        $display("[regbus-smoke] slow block and back-to-back writes");
        access(1'b1, 16'h1004, 32'h00ABCDEF);
        delay[1] = 16'd100;
        expect(16'h1008, 32'hABCDEF02, 2'd0);
        expect_latency(16'h1008, 106);
        delay[1] = 16'd0;
        @(posedge clk);
        @(posedge clk);
        before = responses;
        accesses_before = standin[1].block.writes;
        @(negedge clk);
        req_valid = 1'b1;
        req_write = 1'b1;
        req_addr = 16'h100C;
        repeat (40) @(posedge clk);
        @(negedge clk);
        req_valid = 1'b0;
        repeat (10) @(posedge clk);
        if (responses - before != standin[1].block.writes - accesses_before || responses == before) begin
            $display("FAIL %0d responses for %0d writes", responses - before, standin[1].block.writes - accesses_before);
            failures = failures + 1;
        end

        // Hold the request valid so that each access follows its response
        // at once, then alternate two blocks and vary the delay. A select
        // left high after an acknowledge shows in the monitors and as a
        // second control pulse.
        $display("[regbus-smoke] lingering select");
        before = responses;
        accesses_before = standin[1].block.accesses + standin[5].block.accesses;
        for (n = 0; n < 4; n = n + 1) begin
            delay[1] = n;
            delay[5] = 3 - n;
            @(negedge clk);
            req_valid = 1'b1;
            req_write = 1'b0;
            for (k = 0; k < 12; k = k + 1) begin
                req_addr = k[0] ? 16'h2000 : 16'h1000;
                @(posedge clk);
                while (!req_ready) @(posedge clk);
                @(negedge clk);
            end
            req_valid = 1'b0;
            while (responses - before < 12 * (n + 1)) @(negedge clk);
        end
        if (standin[1].block.accesses + standin[5].block.accesses - accesses_before != 48) begin
            $display("FAIL %0d block accesses for 48 requests",
                     standin[1].block.accesses + standin[5].block.accesses - accesses_before);
            failures = failures + 1;
        end
        @(negedge clk);
        req_valid = 1'b1;
        req_write = 1'b1;
        req_addr = 16'h0008;
        req_wdata = 32'h00000001;
        before = clear_pulses;
        for (k = 0; k < 4; k = k + 1) begin
            @(posedge clk);
            while (!req_ready) @(posedge clk);
            @(negedge clk);
        end
        req_valid = 1'b0;
        repeat (20) @(posedge clk);
        if (clear_pulses - before != 4) begin
            $display("FAIL %0d counter clear pulses for 4 writes", clear_pulses - before);
            failures = failures + 1;
        end

        $display("[regbus-smoke] time-out");
        silent[2] = 1'b1;
        expect(16'h1100, 32'h0, 2'd2);
        expect_latency(16'h1100, 4100);
        expect(16'h0020, 32'd1, 2'd0);
        silent[2] = 1'b0;

        // The last acknowledge that counts comes in the last cycle of the
        // select, and one that comes with the select's fall is ignored
        $display("[regbus-smoke] acknowledge at the time-out");
        delay[2] = 16'd4094;
        access(1'b1, 16'h1104, 32'h00123456);
        if (status !== 2'd0) begin
            $display("FAIL acknowledge in the last select cycle gave status %0d", status);
            failures = failures + 1;
        end
        expect_latency(16'h1104, 4100);
        delay[2] = 16'd4095;
        accesses_before = standin[2].block.accesses;
        expect(16'h1108, 32'h0, 2'd2);
        if (standin[2].block.accesses - accesses_before != 1) begin
            $display("FAIL late acknowledge not given by the stand-in");
            failures = failures + 1;
        end
        delay[2] = 16'd0;
        expect(16'h110C, 32'h12345603, 2'd0);
        expect(16'h0020, 32'd2, 2'd0);

        $display("[regbus-smoke] core reset with a request in flight");
        delay[3] = 16'd50;
        @(negedge clk);
        req_valid = 1'b1;
        req_write = 1'b0;
        req_addr = 16'h1200;
        @(posedge clk);
        @(negedge clk);
        req_valid = 1'b0;
        repeat (20) @(posedge clk);
        before = responses;
        rst = 1'b1;
        repeat (3) @(posedge clk);
        #1;
        if (reg_sel !== 16'd0) begin
            $display("FAIL select %h during reset", reg_sel);
            failures = failures + 1;
        end
        @(negedge clk);
        rst = 1'b0;
        repeat (100) @(posedge clk);
        if (responses != before) begin
            $display("FAIL response to a request cut by reset");
            failures = failures + 1;
        end
        delay[3] = 16'd0;
        expect(16'h1204, 32'h03A5C301, 2'd0);

        $display("[regbus-smoke] clamp count");
        access(1'b1, 16'h5020, 32'd5);
        expect(16'h5020, 32'd16, 2'd0);
        access(1'b1, 16'h5020, 32'd5000);
        expect(16'h5020, 32'd1200, 2'd0);
        access(1'b1, 16'h5020, 32'd600);
        expect(16'h5020, 32'd600, 2'd0);
        expect(16'h0018, 32'd2, 2'd0);

        $display("[regbus-smoke] packer defaults");
        rst = 1'b1;
        repeat (3) @(posedge clk);
        rst = 1'b0;
        expect(16'h5000, 32'h00000254, 2'd0);
        expect(16'h5004, 32'h54000001, 2'd0);
        expect(16'h5008, 32'h0A000002, 2'd0);
        expect(16'h500C, 32'h0000FFFF, 2'd0);
        expect(16'h5010, 32'hFFFFFFFF, 2'd0);
        expect(16'h5014, 32'h0A000001, 2'd0);
        expect(16'h5018, 32'h54545454, 2'd0);
        expect(16'h501C, 32'h00005455, 2'd0);
        expect(16'h5020, 32'd1200, 2'd0);
        expect(16'h0018, 32'd0, 2'd0);

        // add up the monitors
        repeat (4) @(posedge clk);
        windows = 0;
        acked_windows = 0;
        monitor_errors = 0;
        `SUM_MONITOR(0) `SUM_MONITOR(1) `SUM_MONITOR(2) `SUM_MONITOR(3)
        `SUM_MONITOR(4) `SUM_MONITOR(5) `SUM_MONITOR(6) `SUM_MONITOR(7)
        `SUM_MONITOR(8) `SUM_MONITOR(9) `SUM_MONITOR(10) `SUM_MONITOR(11)
        `SUM_MONITOR(12) `SUM_MONITOR(13) `SUM_MONITOR(14) `SUM_MONITOR(15)
        $display("[regbus-smoke] %0d select windows checked, %0d acknowledged, %0d mapped responses",
                 windows, acked_windows, mapped_responses);
        failures = failures + monitor_errors;
        if (windows != mapped_responses) begin
            $display("FAIL %0d select windows for %0d mapped responses", windows, mapped_responses);
            failures = failures + 1;
        end

        if (failures != 0) begin
            $display("[regbus-smoke] FAILED with %0d errors", failures);
            $fatal(1);
        end
        $display("[regbus-smoke] passed");
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL watchdog");
        $fatal(1);
    end

endmodule
