// Photon time-tag unit

module tt_top (
    input  wire        clk_25m,
    input  wire        rst_n,

    input  wire [3:0]  link_clk,
    input  wire [23:0] link_data,
    output wire [3:0]  sync_out,
    output wire [3:0]  trig_out,

    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,

    output wire [7:0]  led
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
    wire core_soft_reset;
    wire eth_tx_soft_reset;
    wire eth_rx_soft_reset;

    tt_clocks clocks (
        .clk_25m       (clk_25m),
        .clk_core      (clk_core),
        .clk_eth_tx    (clk_eth_tx),
        .clk_eth_tx_90 (clk_eth_tx_90),
        .pll_locked    (pll_locked)
    );

    tt_resets resets (
        .rst_n             (rst_n),
        .pll_locked        (pll_locked),
        .clk_core          (clk_core),
        .clk_eth_tx        (clk_eth_tx),
        .clk_eth_rx        (clk_eth_rx),
        .core_soft_reset   (core_soft_reset),
        .eth_tx_soft_reset (eth_tx_soft_reset),
        .eth_rx_soft_reset (eth_rx_soft_reset),
        .core_reset        (core_reset),
        .eth_tx_reset      (eth_tx_reset),
        .eth_rx_reset      (eth_rx_reset),
        .phy_reset         (phy_reset)
    );

    // Time base
    wire         clear_ready;
    reg          clear_request;
    reg          clear_global;
    reg  [1:0]   clear_chip;
    wire [3:0]   ref_request;
    wire [3:0]   ref_sent;
    wire [47:0]  slot_count;
    wire         clear_pulse;
    wire [3:0]   clear_chips;
    wire         clear_is_global;
    /* verilator lint_off UNUSEDSIGNAL */
    // The receivers store their own offsets at the clear pulse
    wire [1:0]   ref_phase;
    wire [191:0] chip_offset;
    /* verilator lint_on UNUSEDSIGNAL */

    // Give every unit its own registered copy of the core reset, so that the
    // reset reaches each unit from a register placed near it. Every copy
    // leaves reset one edge after core_reset, all on the same edge.
    wire timebase_reset;

    tt_reset_copy timebase_reset_copy (
        .clk       (clk_core),
        .reset_in  (core_reset),
        .reset_out (timebase_reset)
    );

    tt_timebase timebase (
        .clk_core      (clk_core),
        .core_reset    (timebase_reset),
        .clear_request (clear_request),
        .clear_global  (clear_global),
        .clear_chip    (clear_chip),
        .clear_ready   (clear_ready),
        .ref_request   (ref_request),
        .ref_sent      (ref_sent),
        .ref_phase     (ref_phase),
        .slot          (slot_count),
        .clear_pulse   (clear_pulse),
        .clear_chips   (clear_chips),
        .clear_all     (clear_is_global),
        .chip_offset   (chip_offset),
        .sync_out      (sync_out),
        .trig_out      (trig_out)
    );

    // Register bus
    wire         bus_req_valid;
    wire         bus_req_ready;
    wire         bus_req_write;
    wire [15:0]  bus_req_addr;
    wire [31:0]  bus_req_wdata;
    wire         bus_rsp_valid;
    wire [31:0]  bus_rsp_rdata;
    wire [1:0]   bus_rsp_status;
    wire [15:0]  reg_sel;
    wire [15:0]  reg_write;
    wire [127:0] reg_addr;
    wire [511:0] reg_wdata;
    wire [15:0]  reg_ack;
    wire [511:0] reg_rdata;
    wire         reg_unmapped;
    wire         reg_timeout;
    wire [15:0]  clamp_events;

    wire regbus_reset;

    tt_reset_copy regbus_reset_copy (
        .clk       (clk_core),
        .reset_in  (core_reset),
        .reset_out (regbus_reset)
    );

    tt_regbus regbus (
        .clk            (clk_core),
        .rst            (regbus_reset),
        .req_valid      (bus_req_valid),
        .req_ready      (bus_req_ready),
        .req_write      (bus_req_write),
        .req_addr       (bus_req_addr),
        .req_wdata      (bus_req_wdata),
        .rsp_valid      (bus_rsp_valid),
        .rsp_rdata      (bus_rsp_rdata),
        .rsp_status     (bus_rsp_status),
        .reg_sel        (reg_sel),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .unmapped_event (reg_unmapped),
        .timeout_event  (reg_timeout)
    );

    // System block
    wire [3:0]  link_locked;
    wire [3:0]  link_live;
    wire [15:0] stream_sequence;
    wire        sys_clear_request;
    wire [3:0]  sys_link_reset;

    wire sys_regs_reset;

    tt_reset_copy sys_regs_reset_copy (
        .clk       (clk_core),
        .reset_in  (core_reset),
        .reset_out (sys_regs_reset)
    );

    tt_sys_regs sys_regs (
        .clk                   (clk_core),
        .rst                   (sys_regs_reset),
        .reg_sel               (reg_sel[0]),
        .reg_write             (reg_write[0]),
        .reg_addr              (reg_addr[7:0]),
        .reg_wdata             (reg_wdata[31:0]),
        .reg_ack               (reg_ack[0]),
        .reg_rdata             (reg_rdata[31:0]),
        .pll_locked            (pll_locked),
        .link_locked           (link_locked),
        .link_live             (link_live),
        .slot_count            (slot_count),
        .stream_sequence       (stream_sequence),
        .clamp_events          (clamp_events),
        .unmapped_event        (reg_unmapped),
        .timeout_event         (reg_timeout),
        .counter_clear_request (sys_clear_request),
        .core_reset_request    (core_soft_reset),
        .eth_tx_reset_request  (eth_tx_soft_reset),
        .eth_rx_reset_request  (eth_rx_soft_reset),
        .link_reset_request    (sys_link_reset)
    );

    // Counter clears. A link that locks has missed the restart frame of any
    // earlier clear, so it gets a clear of its own chip, and S at that edge
    // becomes its offset. A global clear from the system block goes first,
    // once no locked lane has a restart count that is not exact.
    // The link clear waits while the restart frame of the chip's latest clear
    // can still arrive, and it is dropped when the lane takes a restart frame
    // after the lock, because that already gives the chip a known count.
    wire [3:0] link_restart_due;
    wire [3:0] link_restart_taken;
    wire [3:0] link_clear_hold;
    reg  [3:0] locked_before;
    reg  [3:0] relock_wanted;
    reg  [3:0] relock_pending;
    reg        global_pending;
    integer    k;

    always @(posedge clk_core or posedge timebase_reset)
        if (timebase_reset) begin
            locked_before <= 4'd0;
            relock_wanted <= 4'd0;
            relock_pending <= 4'd0;
            global_pending <= 1'b0;
            clear_request <= 1'b0;
            clear_global <= 1'b0;
            clear_chip <= 2'd0;
        end else begin
            locked_before <= link_locked;
            clear_request <= 1'b0;

            if (sys_clear_request)
                global_pending <= 1'b1;
            for (k = 0; k < 4; k = k + 1)
                if (!link_locked[k] || link_restart_taken[k]) begin
                    relock_wanted[k] <= 1'b0;
                end else if (!locked_before[k]) begin
                    relock_wanted[k] <= 1'b1;
                end else if (relock_wanted[k] && !link_restart_due[k]) begin
                    relock_wanted[k] <= 1'b0;
                    relock_pending[k] <= 1'b1;
                end

            if (clear_ready && !clear_request) begin
                if (global_pending && link_clear_hold == 4'd0) begin
                    global_pending <= 1'b0;
                    clear_request <= 1'b1;
                    clear_global <= 1'b1;
                end else if (relock_pending != 4'd0) begin
                    clear_request <= 1'b1;
                    clear_global <= 1'b0;
                    for (k = 3; k >= 0; k = k - 1)
                        if (relock_pending[k])
                            clear_chip <= k[1:0];
                    for (k = 0; k < 4; k = k + 1)
                        if (relock_pending[k] && (relock_pending & ((4'd1 << k) - 4'd1)) == 4'd0)
                            relock_pending[k] <= 1'b0;
                end
            end
        end

    // Drift tracker
    wire        drift_enable;
    wire [16:0] expected_phase;
    wire [3:0]  gain_shift;
    wire [3:0]  photon_seen;

    wire drift_reset;

    tt_reset_copy drift_reset_copy (
        .clk       (clk_core),
        .reset_in  (core_reset),
        .reset_out (drift_reset)
    );

    tt_drift_tracker drift (
        .clk            (clk_core),
        .rst            (drift_reset),
        .photon_seen    (photon_seen),
        .ref_request    (ref_request),
        .ref_taken      (ref_sent),
        .drift_enable   (drift_enable),
        .expected_phase (expected_phase),
        .gain_shift     (gain_shift),
        .reg_sel        (reg_sel[9]),
        .reg_write      (reg_write[9]),
        .reg_addr       (reg_addr[9*8 +: 8]),
        .reg_wdata      (reg_wdata[9*32 +: 32]),
        .reg_ack        (reg_ack[9]),
        .reg_rdata      (reg_rdata[9*32 +: 32]),
        .clamp_event    (clamp_events[9])
    );

    // Lanes
    wire [3:0]   bank_valid;
    wire [3:0]   bank_ready;
    wire [191:0] bank_slot;
    wire [11:0]  bank_channel;
    wire [67:0]  bank_fine;
    wire [191:0] bank_mark;
    wire [3:0]   bank_discard;
    wire [3:0]   binner_full;
    wire [23:0]  binner_restart_drops;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            wire         link_clock;
            wire [23:0]  rx_word;
            /* verilator lint_off UNUSEDSIGNAL */
            // The receiver makes its own link reset and watches the clock itself
            wire         link_rst;
            wire         capture_running;
            wire         clock_present;
            /* verilator lint_on UNUSEDSIGNAL */

            wire         capture_restart;

            wire receiver_reset;

            tt_reset_copy receiver_reset_copy (
                .clk       (clk_core),
                .reset_in  (core_reset),
                .reset_out (receiver_reset)
            );

            // Start the capture from the receiver's copy, because its own
            // two-flop hold is already the capture's local copy of this reset
            tt_link_capture #(.EDGE_CLOCK(lane % 2)) capture (
                .clk_core        (clk_core),
                .link_reset      (receiver_reset || sys_link_reset[lane] || capture_restart),
                .link_clk_pin    (link_clk[lane]),
                .link_data_pin   (link_data[6*lane +: 6]),
                .link_clk        (link_clock),
                .link_rst        (link_rst),
                .rx_word         (rx_word),
                .capture_running (capture_running),
                .clock_present   (clock_present)
            );

            // Link receiver
            wire         link_valid;
            wire         link_ready;
            wire [1:0]   link_kind;
            wire [47:0]  link_coarse;
            wire [2:0]   link_channel;
            wire [127:0] link_word;
            /* verilator lint_off UNUSEDSIGNAL */
            // Liveness follows the bank watermark in the queue
            wire [47:0]  link_watermark;
            /* verilator lint_on UNUSEDSIGNAL */

            tt_link_rx receiver (
                .clk_link           (link_clock),
                .rx_word            (rx_word),
                .clk_core           (clk_core),
                .rst_core           (receiver_reset),
                .slot_count         (slot_count),
                .ref_pulse          (ref_sent[lane]),
                .count_clear        (clear_pulse && clear_chips[lane]),
                .count_clear_local  (!clear_is_global),
                .link_reset_request (sys_link_reset[lane]),
                .out_valid          (link_valid),
                .out_ready          (link_ready),
                .out_kind           (link_kind),
                .out_coarse         (link_coarse),
                .out_channel        (link_channel),
                .out_word           (link_word),
                .locked             (link_locked[lane]),
                .watermark          (link_watermark),
                .restart_due        (link_restart_due[lane]),
                .restart_taken      (link_restart_taken[lane]),
                .clear_hold         (link_clear_hold[lane]),
                .capture_restart    (capture_restart),
                .reg_sel            (reg_sel[1 + lane]),
                .reg_write          (reg_write[1 + lane]),
                .reg_addr           (reg_addr[(1 + lane)*8 +: 8]),
                .reg_wdata          (reg_wdata[(1 + lane)*32 +: 32]),
                .reg_ack            (reg_ack[1 + lane]),
                .reg_rdata          (reg_rdata[(1 + lane)*32 +: 32])
            );

            // Register the photon count for the drift tracker, which sits
            // far from the lanes and needs no exact cycle
            reg photon_taken;

            always @(posedge clk_core)
                photon_taken <= link_valid && link_ready && link_kind == 2'd1;

            assign photon_seen[lane] = photon_taken;

            // Edge decoder
            wire        decode_valid;
            wire        decode_ready;
            wire [1:0]  decode_kind;
            wire [47:0] decode_coarse;
            wire [2:0]  decode_channel;
            wire [6:0]  decode_pos0;
            wire [6:0]  decode_pos1;
            wire [6:0]  decode_pos2;
            wire [6:0]  decode_pos3;
            wire        decode_good;

            wire decoder_reset;

            tt_reset_copy decoder_reset_copy (
                .clk       (clk_core),
                .reset_in  (core_reset),
                .reset_out (decoder_reset)
            );

            tt_edge_decoder decoder (
                .clk         (clk_core),
                .rst         (decoder_reset),
                .in_valid    (link_valid),
                .in_ready    (link_ready),
                .in_kind     (link_kind),
                .in_coarse   (link_coarse),
                .in_channel  (link_channel),
                .in_word     (link_word),
                .out_valid   (decode_valid),
                .out_ready   (decode_ready),
                .out_kind    (decode_kind),
                .out_coarse  (decode_coarse),
                .out_channel (decode_channel),
                .out_pos0    (decode_pos0),
                .out_pos1    (decode_pos1),
                .out_pos2    (decode_pos2),
                .out_pos3    (decode_pos3),
                .out_good    (decode_good)
            );

            // Calibration
            wire        cal_valid;
            wire        cal_ready;
            wire [1:0]  cal_kind;
            wire [47:0] cal_coarse;
            wire [2:0]  cal_channel;
            wire [16:0] cal_phase;

            wire calibration_reset;

            tt_reset_copy calibration_reset_copy (
                .clk       (clk_core),
                .reset_in  (core_reset),
                .reset_out (calibration_reset)
            );

            tt_calibration calibration (
                .clk         (clk_core),
                .rst         (calibration_reset),
                .in_valid    (decode_valid),
                .in_ready    (decode_ready),
                .in_kind     (decode_kind),
                .in_coarse   (decode_coarse),
                .in_channel  (decode_channel),
                .in_pos0     (decode_pos0),
                .in_pos1     (decode_pos1),
                .in_pos2     (decode_pos2),
                .in_pos3     (decode_pos3),
                .in_good     (decode_good),
                .out_valid   (cal_valid),
                .out_ready   (cal_ready),
                .out_kind    (cal_kind),
                .out_coarse  (cal_coarse),
                .out_channel (cal_channel),
                .out_phase   (cal_phase),
                .reg_sel     (reg_sel[5 + lane]),
                .reg_write   (reg_write[5 + lane]),
                .reg_addr    (reg_addr[(5 + lane)*8 +: 8]),
                .reg_wdata   (reg_wdata[(5 + lane)*32 +: 32]),
                .reg_ack     (reg_ack[5 + lane]),
                .reg_rdata   (reg_rdata[(5 + lane)*32 +: 32]),
                .reg_clamp   (clamp_events[5 + lane])
            );

            // Drift stage and binner
            wire binner_reset;

            tt_reset_copy binner_reset_copy (
                .clk       (clk_core),
                .reset_in  (core_reset),
                .reset_out (binner_reset)
            );

            tt_binner binner (
                .clk                (clk_core),
                .rst                (binner_reset),
                .in_valid           (cal_valid),
                .in_ready           (cal_ready),
                .in_kind            (cal_kind),
                .in_coarse          (cal_coarse),
                .in_channel         (cal_channel),
                .in_phase           (cal_phase),
                .flush              (clear_is_global),
                .upstream_restart   (link_valid && link_kind == 2'd3),
                .upstream_ready     (link_ready),
                .drift_enable       (drift_enable),
                .expected_phase     (expected_phase),
                .gain_shift         (gain_shift),
                .bank_valid         (bank_valid[lane]),
                .bank_ready         (bank_ready[lane]),
                .bank_slot          (bank_slot[48*lane +: 48]),
                .bank_channel       (bank_channel[3*lane +: 3]),
                .bank_fine          (bank_fine[17*lane +: 17]),
                .bank_mark          (bank_mark[48*lane +: 48]),
                .bank_discard       (bank_discard[lane]),
                .full_drop          (binner_full[lane]),
                .restart_drops      (binner_restart_drops[6*lane +: 6]),
                .reg_sel            (reg_sel[12 + lane]),
                .reg_write          (reg_write[12 + lane]),
                .reg_addr           (reg_addr[(12 + lane)*8 +: 8]),
                .reg_wdata          (reg_wdata[(12 + lane)*32 +: 32]),
                .reg_ack            (reg_ack[12 + lane]),
                .reg_rdata          (reg_rdata[(12 + lane)*32 +: 32]),
                .reg_clamp          (clamp_events[12 + lane])
            );
        end
    endgenerate

    // Calendar queue and drain
    wire        drain_valid;
    wire        drain_ready;
    wire [47:0] drain_slot;
    wire [4:0]  drain_channel;
    wire [16:0] drain_fine;

    tt_queue queue (
        .clk           (clk_core),
        .rst           (core_reset),
        .flush         (clear_is_global),
        .slot_count    (slot_count),
        .link_locked   (link_locked),
        .bank_valid    (bank_valid),
        .bank_ready    (bank_ready),
        .bank_slot     (bank_slot),
        .bank_channel  (bank_channel),
        .bank_fine     (bank_fine),
        .bank_mark     (bank_mark),
        .bank_discard  (bank_discard),
        .live_mask     (link_live),
        .binner_full   (binner_full),
        .restart_drops (binner_restart_drops),
        .out_valid     (drain_valid),
        .out_ready     (drain_ready),
        .out_slot      (drain_slot),
        .out_channel   (drain_channel),
        .out_fine      (drain_fine),
        .reg_sel       (reg_sel[10]),
        .reg_write     (reg_write[10]),
        .reg_addr      (reg_addr[10*8 +: 8]),
        .reg_wdata     (reg_wdata[10*32 +: 32]),
        .reg_ack       (reg_ack[10]),
        .reg_rdata     (reg_rdata[10*32 +: 32])
    );

    // Packer, MAC and control path
    wire [3:0] txd_rise;
    wire [3:0] txd_fall;
    wire       tx_ctl_rise;
    wire       tx_ctl_fall;
    wire [3:0] rxd_rise;
    wire [3:0] rxd_fall;
    wire       rx_ctl_rise;
    wire       rx_ctl_fall;

    tt_eth eth (
        .clk_core        (clk_core),
        .rst_core        (core_reset),
        .clk_eth_tx      (clk_eth_tx),
        .rst_eth_tx      (eth_tx_reset),
        .clk_eth_rx      (clk_eth_rx),
        .rst_eth_rx      (eth_rx_reset),
        .in_valid        (drain_valid),
        .in_ready        (drain_ready),
        .in_slot         (drain_slot),
        .in_channel      (drain_channel),
        .in_fine         (drain_fine),
        .slot_count      (slot_count),
        .counter_clear   (clear_is_global),
        .live_mask       (link_live),
        .stream_sequence (stream_sequence),
        .txd_rise        (txd_rise),
        .txd_fall        (txd_fall),
        .tx_ctl_rise     (tx_ctl_rise),
        .tx_ctl_fall     (tx_ctl_fall),
        .rxd_rise        (rxd_rise),
        .rxd_fall        (rxd_fall),
        .rx_ctl_rise     (rx_ctl_rise),
        .rx_ctl_fall     (rx_ctl_fall),
        .req_valid       (bus_req_valid),
        .req_ready       (bus_req_ready),
        .req_write       (bus_req_write),
        .req_addr        (bus_req_addr),
        .req_wdata       (bus_req_wdata),
        .rsp_valid       (bus_rsp_valid),
        .rsp_rdata       (bus_rsp_rdata),
        .rsp_status      (bus_rsp_status),
        .reg_sel         (reg_sel[11]),
        .reg_write       (reg_write[11]),
        .reg_addr        (reg_addr[11*8 +: 8]),
        .reg_wdata       (reg_wdata[11*32 +: 32]),
        .reg_ack         (reg_ack[11]),
        .reg_rdata       (reg_rdata[11*32 +: 32]),
        .clamp_event     (clamp_events[11])
    );

    // RGMII and management pins
    /* verilator lint_off UNUSEDSIGNAL */
    // MDIO is driven only by the PHY reset line until a management block exists
    wire mdio_in;
    /* verilator lint_on UNUSEDSIGNAL */

    tt_rgmii_io rgmii (
        .clk_eth_tx    (clk_eth_tx),
        .clk_eth_tx_90 (clk_eth_tx_90),
        .tx_data_rise  (txd_rise),
        .tx_data_fall  (txd_fall),
        .tx_ctl_rise   (tx_ctl_rise),
        .tx_ctl_fall   (tx_ctl_fall),
        .clk_eth_rx    (clk_eth_rx),
        .rx_data_rise  (rxd_rise),
        .rx_data_fall  (rxd_fall),
        .rx_ctl_rise   (rx_ctl_rise),
        .rx_ctl_fall   (rx_ctl_fall),
        .mdc           (1'b0),
        .mdio_out      (1'b1),
        .mdio_oe       (1'b0),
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

    // Unused clamp inputs
    assign clamp_events[0] = 1'b0;
    assign clamp_events[4:1] = 4'd0;
    assign clamp_events[10] = 1'b0;

    // Status LEDs
    assign led = {link_live, link_locked};

endmodule
