// Packer and MAC group with its frame capture

`timescale 1ps / 1ps

module tb_eth_group #(
    parameter FILE = "frames.txt"
) (
    input  wire        clk_core,
    input  wire        rst_core,
    input  wire        clk_eth_tx,
    input  wire        rst_eth_tx,
    input  wire        clk_eth_rx,
    input  wire        rst_eth_rx,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [47:0] in_slot,
    input  wire [4:0]  in_channel,
    input  wire [16:0] in_fine,
    input  wire        counter_clear,
    input  wire [3:0]  live_mask,
    output wire [15:0] stream_sequence,

    input  wire        reg_sel,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    output wire [31:0] frames,
    output wire [31:0] frame_errors
);

    wire [3:0]  txd_rise, txd_fall;
    wire        tx_ctl_rise, tx_ctl_fall;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        req_valid, req_write, clamp_event;
    wire [15:0] req_addr;
    wire [31:0] req_wdata;
    /* verilator lint_on UNUSEDSIGNAL */

    // No frame is received, so the control path stays idle
    tt_eth eth (
        .clk_core(clk_core), .rst_core(rst_core),
        .clk_eth_tx(clk_eth_tx), .rst_eth_tx(rst_eth_tx),
        .clk_eth_rx(clk_eth_rx), .rst_eth_rx(rst_eth_rx),
        .in_valid(in_valid), .in_ready(in_ready), .in_slot(in_slot),
        .in_channel(in_channel), .in_fine(in_fine),
        .slot_count(48'd0), .counter_clear(counter_clear), .live_mask(live_mask),
        .stream_sequence(stream_sequence),
        .txd_rise(txd_rise), .txd_fall(txd_fall),
        .tx_ctl_rise(tx_ctl_rise), .tx_ctl_fall(tx_ctl_fall),
        .rxd_rise(4'd0), .rxd_fall(4'd0), .rx_ctl_rise(1'b0), .rx_ctl_fall(1'b0),
        .req_valid(req_valid), .req_ready(1'b1), .req_write(req_write),
        .req_addr(req_addr), .req_wdata(req_wdata),
        .rsp_valid(1'b0), .rsp_rdata(32'd0), .rsp_status(2'd0),
        .reg_sel(reg_sel), .reg_write(reg_write), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
        .clamp_event(clamp_event)
    );

    tb_rgmii_capture #(.FILE(FILE)) capture (
        .clk(clk_eth_tx), .txd_rise(txd_rise), .txd_fall(txd_fall),
        .tx_ctl_rise(tx_ctl_rise), .tx_ctl_fall(tx_ctl_fall),
        .enable(!rst_eth_tx), .frames(frames), .errors(frame_errors)
    );

endmodule
