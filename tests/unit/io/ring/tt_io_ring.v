// I/O ring test top
//
// Holds every I/O cell of the pinout with just enough logic behind it to
// keep the cells through synthesis: LFSRs drive the requests and transmit
// data, and XOR trees of the captured words reach the LEDs.
module tt_io_ring (
    input         clk_25m,
    input         rst_n,
    input  [3:0]  link_clk,
    input  [23:0] link_data,
    output [3:0]  sync_out,
    output [3:0]  trig_out,
    output        rgmii_txc,
    output        rgmii_tx_ctl,
    output [3:0]  rgmii_txd,
    input         rgmii_rxc,
    input         rgmii_rx_ctl,
    input  [3:0]  rgmii_rxd,
    output        phy_mdc,
    inout         phy_mdio,
    output        phy_reset_n,
    output [7:0]  led
);
    // Clocks and resets
    wire clk_core;
    wire clk_eth_tx;
    wire clk_eth_tx_90;
    wire clk_eth_rx;
    wire pll_locked;
    wire core_reset;
    wire eth_tx_reset;
    wire eth_rx_reset;
    wire phy_reset;

    tt_clocks clocks (
        .clk_25m       (clk_25m),
        .clk_core      (clk_core),
        .clk_eth_tx    (clk_eth_tx),
        .clk_eth_tx_90 (clk_eth_tx_90),
        .pll_locked    (pll_locked)
    );

    reg [15:0] core_lfsr;
    initial core_lfsr = 16'hace1;

    tt_resets resets (
        .rst_n             (rst_n),
        .pll_locked        (pll_locked),
        .clk_core          (clk_core),
        .clk_eth_tx        (clk_eth_tx),
        .clk_eth_rx        (clk_eth_rx),
        .core_soft_reset   (core_lfsr[15:12] == 4'hf && core_lfsr[0]),
        .eth_tx_soft_reset (core_lfsr[11:8] == 4'hf),
        .eth_rx_soft_reset (core_lfsr[7:4] == 4'hf),
        .core_reset        (core_reset),
        .eth_tx_reset      (eth_tx_reset),
        .eth_rx_reset      (eth_rx_reset),
        .phy_reset         (phy_reset)
    );

    // Request pattern in the core domain
    always @(posedge clk_core)
        core_lfsr <= {core_lfsr[14:0], core_lfsr[15] ^ core_lfsr[13] ^ core_lfsr[12] ^ core_lfsr[10]};

    // Time base
    wire [3:0]   ref_sent;
    wire [1:0]   ref_phase;
    wire [47:0]  slot;
    wire         clear_pulse;
    wire [3:0]   clear_chips;
    wire         clear_all;
    wire [191:0] chip_offset;
    wire         clear_ready;

    tt_timebase timebase (
        .clk_core      (clk_core),
        .core_reset    (core_reset),
        .clear_request (core_lfsr[3:0] == 4'h5),
        .clear_global  (core_lfsr[6]),
        .clear_chip    (core_lfsr[9:8]),
        .clear_ready   (clear_ready),
        .ref_request   (core_lfsr[15:12] & {4{core_lfsr[1]}}),
        .ref_sent      (ref_sent),
        .ref_phase     (ref_phase),
        .slot          (slot),
        .clear_pulse   (clear_pulse),
        .clear_chips   (clear_chips),
        .clear_all     (clear_all),
        .chip_offset   (chip_offset),
        .sync_out      (sync_out),
        .trig_out      (trig_out)
    );

    reg timebase_fold;
    always @(posedge clk_core)
        timebase_fold <= ^{ref_sent, ref_phase, slot, clear_pulse, clear_chips, clear_all, chip_offset, clear_ready};

    // Links
    wire [3:0] link_clock;
    wire [3:0] link_rst;
    wire [3:0] running;
    wire [3:0] present;
    wire [3:0] word_fold;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : link
            wire [23:0] rx_word;
            reg         fold;

            tt_link_capture #(
                .EDGE_CLOCK (k % 2)
            ) capture (
                .clk_core        (clk_core),
                .link_reset      (core_reset),
                .link_clk_pin    (link_clk[k]),
                .link_data_pin   (link_data[6 * k +: 6]),
                .link_clk        (link_clock[k]),
                .link_rst        (link_rst[k]),
                .rx_word         (rx_word),
                .capture_running (running[k]),
                .clock_present   (present[k])
            );

            always @(posedge link_clock[k] or posedge link_rst[k])
                if (link_rst[k])
                    fold <= 1'b0;
                else
                    fold <= fold ^ (^rx_word);

            assign word_fold[k] = fold;
        end
    endgenerate

    // Ethernet
    reg [15:0] tx_lfsr;
    initial tx_lfsr = 16'h1234;

    always @(posedge clk_eth_tx or posedge eth_tx_reset)
        if (eth_tx_reset)
            tx_lfsr <= 16'h1234;
        else
            tx_lfsr <= {tx_lfsr[14:0], tx_lfsr[15] ^ tx_lfsr[13] ^ tx_lfsr[12] ^ tx_lfsr[10]};

    wire [3:0] rx_data_rise;
    wire [3:0] rx_data_fall;
    wire       rx_ctl_rise;
    wire       rx_ctl_fall;
    wire       mdio_in;

    tt_rgmii_io rgmii (
        .clk_eth_tx    (clk_eth_tx),
        .clk_eth_tx_90 (clk_eth_tx_90),
        .tx_data_rise  (tx_lfsr[3:0]),
        .tx_data_fall  (tx_lfsr[7:4]),
        .tx_ctl_rise   (tx_lfsr[8]),
        .tx_ctl_fall   (tx_lfsr[9]),
        .clk_eth_rx    (clk_eth_rx),
        .rx_data_rise  (rx_data_rise),
        .rx_data_fall  (rx_data_fall),
        .rx_ctl_rise   (rx_ctl_rise),
        .rx_ctl_fall   (rx_ctl_fall),
        .mdc           (core_lfsr[2]),
        .mdio_out      (core_lfsr[5]),
        .mdio_oe       (core_lfsr[7]),
        .mdio_in       (mdio_in),
        .phy_reset     (phy_reset),
        .rgmii_txc     (rgmii_txc),
        .rgmii_tx_ctl  (rgmii_tx_ctl),
        .rgmii_txd     (rgmii_txd),
        .rgmii_rxc     (rgmii_rxc),
        .rgmii_rx_ctl  (rgmii_rx_ctl),
        .rgmii_rxd     (rgmii_rxd),
        .phy_mdc       (phy_mdc),
        .phy_mdio      (phy_mdio),
        .phy_reset_n   (phy_reset_n)
    );

    reg rx_fold;
    always @(posedge clk_eth_rx or posedge eth_rx_reset)
        if (eth_rx_reset)
            rx_fold <= 1'b0;
        else
            rx_fold <= rx_fold ^ (^{rx_data_rise, rx_data_fall, rx_ctl_rise, rx_ctl_fall});

    reg core_fold;
    always @(posedge clk_core)
        core_fold <= timebase_fold ^ mdio_in ^ (^running) ^ (^present);

    assign led = {rx_fold, core_fold, pll_locked, ^tx_lfsr, word_fold};
endmodule
