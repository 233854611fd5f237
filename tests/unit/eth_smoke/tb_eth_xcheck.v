// Four-state check of the Ethernet outputs after reset

`timescale 1ns / 1ps

module tb_eth_xcheck;

    reg clk_core = 1'b0, clk_eth_tx = 1'b0, clk_eth_rx = 1'b0;
    reg rst_core = 1'b1, rst_eth_tx = 1'b1, rst_eth_rx = 1'b1;

    always #6.667 clk_core = !clk_core;
    always #4 clk_eth_tx = !clk_eth_tx;
    initial #1.5 forever #4 clk_eth_rx = !clk_eth_rx;

    wire        in_ready, tx_ctl_rise, tx_ctl_fall, req_valid, req_write, reg_ack, clamp_event;
    wire [3:0]  txd_rise, txd_fall;
    wire [15:0] stream_sequence, req_addr;
    wire [31:0] req_wdata, reg_rdata;

    tt_eth eth (
        .clk_core        (clk_core),
        .rst_core        (rst_core),
        .clk_eth_tx      (clk_eth_tx),
        .rst_eth_tx      (rst_eth_tx),
        .clk_eth_rx      (clk_eth_rx),
        .rst_eth_rx      (rst_eth_rx),
        .in_valid        (1'b0),
        .in_ready        (in_ready),
        .in_slot         (48'd0),
        .in_channel      (5'd0),
        .in_fine         (17'd0),
        .slot_count      (48'd0),
        .counter_clear   (1'b0),
        .live_mask       (4'd0),
        .stream_sequence (stream_sequence),
        .txd_rise        (txd_rise),
        .txd_fall        (txd_fall),
        .tx_ctl_rise     (tx_ctl_rise),
        .tx_ctl_fall     (tx_ctl_fall),
        .rxd_rise        (4'd0),
        .rxd_fall        (4'd0),
        .rx_ctl_rise     (1'b0),
        .rx_ctl_fall     (1'b0),
        .req_valid       (req_valid),
        .req_ready       (1'b1),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .rsp_valid       (1'b0),
        .rsp_rdata       (32'd0),
        .rsp_status      (2'd0),
        .reg_sel         (1'b0),
        .reg_write       (1'b0),
        .reg_addr        (8'd0),
        .reg_wdata       (32'd0),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .clamp_event     (clamp_event)
    );

    integer failures = 0;
    integer cycles = 0;

    // check every control output in every cycle after the resets end
    always @(posedge clk_core)
        if (!rst_core) begin
            cycles = cycles + 1;
            if (^{in_ready, req_valid, reg_ack, clamp_event, stream_sequence} === 1'bx) begin
                $display("FAIL unknown core output at %0t", $time);
                failures = failures + 1;
            end
        end

    always @(posedge clk_eth_tx)
        if (!rst_eth_tx && (^{tx_ctl_rise, tx_ctl_fall, txd_rise, txd_fall} === 1'bx)) begin
            $display("FAIL unknown RGMII output at %0t", $time);
            failures = failures + 1;
        end

    initial begin
        $display("[eth-xcheck] holding the resets");
        #200;
        rst_core = 1'b0;
        rst_eth_tx = 1'b0;
        rst_eth_rx = 1'b0;
        #20000;
        if (in_ready !== 1'b1 || tx_ctl_rise !== 1'b0) begin
            $display("FAIL in_ready %b, TX_EN %b after reset", in_ready, tx_ctl_rise);
            failures = failures + 1;
        end
        if (failures != 0 || cycles == 0) begin
            $display("[eth-xcheck] FAILED with %0d errors", failures);
            $fatal(1);
        end
        $display("[eth-xcheck] passed, %0d core cycles without an unknown output", cycles);
        $finish;
    end

endmodule
