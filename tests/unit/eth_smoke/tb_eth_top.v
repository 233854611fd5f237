// Ethernet smoke test harness

module tb_eth_top (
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
    input  wire [47:0] slot_count,
    input  wire        counter_clear,
    input  wire [3:0]  live_mask,
    output wire [15:0] stream_sequence,

    output wire [3:0]  txd_rise,
    output wire [3:0]  txd_fall,
    output wire        tx_ctl_rise,
    output wire        tx_ctl_fall,
    input  wire [3:0]  rxd_rise,
    input  wire [3:0]  rxd_fall,
    input  wire        rx_ctl_rise,
    input  wire        rx_ctl_fall,

    output wire        counter_clear_request,
    output wire        core_reset_request,
    output wire        eth_tx_reset_request,
    output wire        eth_rx_reset_request,
    output wire [3:0]  link_reset_request
);

    wire        req_valid, req_ready, req_write, rsp_valid;
    wire [15:0] req_addr;
    wire [31:0] req_wdata, rsp_rdata;
    wire [1:0]  rsp_status;
    // Blocks 1 to 10 are absent here, so their selects and requests go nowhere.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] reg_sel;
    wire [15:0] reg_write;
    wire [127:0] reg_addr;
    wire [511:0] reg_wdata;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0] reg_ack;
    wire [511:0] reg_rdata;
    wire        packer_clamp, unmapped_event, timeout_event;

    tt_eth eth (
        .clk_core        (clk_core),
        .rst_core        (rst_core),
        .clk_eth_tx      (clk_eth_tx),
        .rst_eth_tx      (rst_eth_tx),
        .clk_eth_rx      (clk_eth_rx),
        .rst_eth_rx      (rst_eth_rx),
        .in_valid        (in_valid),
        .in_ready        (in_ready),
        .in_slot         (in_slot),
        .in_channel      (in_channel),
        .in_fine         (in_fine),
        .slot_count      (slot_count),
        .counter_clear   (counter_clear),
        .live_mask       (live_mask),
        .stream_sequence (stream_sequence),
        .txd_rise        (txd_rise),
        .txd_fall        (txd_fall),
        .tx_ctl_rise     (tx_ctl_rise),
        .tx_ctl_fall     (tx_ctl_fall),
        .rxd_rise        (rxd_rise),
        .rxd_fall        (rxd_fall),
        .rx_ctl_rise     (rx_ctl_rise),
        .rx_ctl_fall     (rx_ctl_fall),
        .req_valid       (req_valid),
        .req_ready       (req_ready),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .rsp_valid       (rsp_valid),
        .rsp_rdata       (rsp_rdata),
        .rsp_status      (rsp_status),
        .reg_sel         (reg_sel[11]),
        .reg_write       (reg_write[11]),
        .reg_addr        (reg_addr[95:88]),
        .reg_wdata       (reg_wdata[383:352]),
        .reg_ack         (reg_ack[11]),
        .reg_rdata       (reg_rdata[383:352]),
        .clamp_event     (packer_clamp)
    );

    tt_regbus bus (
        .clk            (clk_core),
        .rst            (rst_core),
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

    tt_sys_regs system (
        .clk                   (clk_core),
        .rst                   (rst_core),
        .reg_sel               (reg_sel[0]),
        .reg_write             (reg_write[0]),
        .reg_addr              (reg_addr[7:0]),
        .reg_wdata             (reg_wdata[31:0]),
        .reg_ack               (reg_ack[0]),
        .reg_rdata             (reg_rdata[31:0]),
        .pll_locked            (1'b1),
        .link_locked           (4'b0101),
        .link_live             (live_mask),
        .slot_count            (48'h123456789ABC),
        .stream_sequence       (stream_sequence),
        .clamp_events          ({4'd0, packer_clamp, 11'd0}),
        .unmapped_event        (unmapped_event),
        .timeout_event         (timeout_event),
        .counter_clear_request (counter_clear_request),
        .core_reset_request    (core_reset_request),
        .eth_tx_reset_request  (eth_tx_reset_request),
        .eth_rx_reset_request  (eth_rx_reset_request),
        .link_reset_request    (link_reset_request)
    );

    // absent blocks never acknowledge, so every access to them times out
    assign reg_ack[10:1] = 10'd0;
    assign reg_ack[15:12] = 4'd0;
    assign reg_rdata[351:32] = 320'd0;
    assign reg_rdata[511:384] = 128'd0;

endmodule
