// Register bus smoke test

`timescale 1ns / 1ps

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

    wire [11:0]  reg_sel;
    wire         reg_write;
    wire [7:0]   reg_addr;
    wire [31:0]  reg_wdata;
    wire [11:0]  reg_ack;
    wire [383:0] reg_rdata;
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
    reg  [11:0] clamp_events = 12'd0;
    wire        counter_clear_request, core_reset_request, eth_tx_reset_request, eth_rx_reset_request;
    wire [3:0]  link_reset_request;

    always @(posedge clk)
        slot_count <= slot_count + 48'd10;

    tt_sys_regs system (
        .clk                   (clk),
        .rst                   (rst),
        .reg_sel               (reg_sel[0]),
        .reg_write             (reg_write),
        .reg_addr              (reg_addr),
        .reg_wdata             (reg_wdata),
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

    // link 0 stand-in: acknowledges after a set delay, reads back address and data
    reg  [15:0] link_delay = 16'd0;
    reg  [15:0] link_wait = 16'd0;
    reg         link_ack = 1'b0;
    reg  [31:0] link_data = 32'd0;
    reg  [31:0] link_store = 32'd0;
    integer     link_writes = 0;

    always @(posedge clk) begin
        link_ack <= 1'b0;
        if (reg_sel[1] && !link_ack) begin
            if (link_wait >= link_delay) begin
                link_ack <= 1'b1;
                link_wait <= 16'd0;
                if (reg_write) begin
                    link_store <= reg_wdata;
                    link_writes = link_writes + 1;
                end
                link_data <= {link_store[23:0], reg_addr};
            end else begin
                link_wait <= link_wait + 16'd1;
            end
        end
    end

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
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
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

    // link 1 never answers, the other blocks are absent
    assign reg_ack[1] = link_ack;
    assign reg_rdata[63:32] = link_data;
    assign reg_ack[10:2] = 9'd0;
    assign reg_rdata[351:64] = 288'd0;

    // count responses and pulses
    integer responses = 0;
    integer clear_pulses = 0, core_pulses = 0, tx_pulses = 0, rx_pulses = 0, link_pulses = 0;

    always @(posedge clk) begin
        if (rsp_valid === 1'b1)
            responses = responses + 1;
        if (counter_clear_request) clear_pulses = clear_pulses + 1;
        if (core_reset_request) core_pulses = core_pulses + 1;
        if (eth_tx_reset_request) tx_pulses = tx_pulses + 1;
        if (eth_rx_reset_request) rx_pulses = rx_pulses + 1;
        if (link_reset_request != 4'd0) link_pulses = link_pulses + 1;
        clamp_events <= {11'd0, packer_clamp};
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
    integer    cycles;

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
            cycles = 0;
            while (rsp_valid !== 1'b1) begin
                @(posedge clk);
                #1;
                cycles = cycles + 1;
            end
            data = rsp_rdata;
            status = rsp_status;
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

    reg [31:0] low, high;
    reg [47:0] slot_at_read;
    integer    before, writes_before;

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
        expect(16'h0400, 32'h0, 2'd1);
        expect(16'h1400, 32'h0, 2'd1);
        expect(16'h6000, 32'h0, 2'd1);
        expect(16'h0002, 32'h0, 2'd1);
        expect(16'h505C, 32'h0, 2'd1);
        access(1'b1, 16'hF000, 32'h12345678);
        expect(16'h001C, 32'd7, 2'd0);

        $display("[regbus-smoke] slow block and back-to-back writes");
        link_delay = 16'd0;
        access(1'b1, 16'h1004, 32'h00ABCDEF);
        link_delay = 16'd100;
        expect(16'h1008, 32'hABCDEF02, 2'd0);
        if (cycles < 100) begin
            $display("FAIL slow block answered in %0d cycles", cycles);
            failures = failures + 1;
        end
        link_delay = 16'd0;
        @(posedge clk);
        @(posedge clk);
        before = responses;
        writes_before = link_writes;
        @(negedge clk);
        req_valid = 1'b1;
        req_write = 1'b1;
        req_addr = 16'h100C;
        repeat (40) @(posedge clk);
        @(negedge clk);
        req_valid = 1'b0;
        repeat (10) @(posedge clk);
        if (responses - before != link_writes - writes_before || responses == before) begin
            $display("FAIL %0d responses for %0d writes", responses - before, link_writes - writes_before);
            failures = failures + 1;
        end

        $display("[regbus-smoke] time-out");
        expect(16'h1100, 32'h0, 2'd2);
        if (cycles < 4096 || cycles > 4100) begin
            $display("FAIL time-out after %0d cycles", cycles);
            failures = failures + 1;
        end
        expect(16'h0020, 32'd1, 2'd0);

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
