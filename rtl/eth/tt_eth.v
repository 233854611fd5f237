// Packer, MAC and control path

module tt_eth (
    input  wire        clk_core,
    input  wire        rst_core,
    input  wire        clk_eth_tx,
    input  wire        rst_eth_tx,
    input  wire        clk_eth_rx,
    input  wire        rst_eth_rx,

    // drain to packer
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [47:0] in_slot,
    input  wire [4:0]  in_channel,
    input  wire [16:0] in_fine,

    input  wire [47:0] slot_count,
    input  wire        counter_clear,
    input  wire [3:0]  live_mask,
    output wire [15:0] stream_sequence,

    // RGMII, through the DDR cells
    output wire [3:0]  txd_rise,
    output wire [3:0]  txd_fall,
    output wire        tx_ctl_rise,
    output wire        tx_ctl_fall,
    input  wire [3:0]  rxd_rise,
    input  wire [3:0]  rxd_fall,
    input  wire        rx_ctl_rise,
    input  wire        rx_ctl_fall,

    // register bus master, fed by control commands
    output wire        req_valid,
    input  wire        req_ready,
    output wire        req_write,
    output wire [15:0] req_addr,
    output wire [31:0] req_wdata,
    input  wire        rsp_valid,
    input  wire [31:0] rsp_rdata,
    input  wire [1:0]  rsp_status,

    // packer register block at 0x5000
    input  wire        reg_sel,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    output wire        clamp_event
);

    // core reset copies
    wire crossing_reset, packer_reset, control_reset, registers_reset;

    tt_reset_copy crossing_reset_copy (
        .clk       (clk_core),
        .reset_in  (rst_core),
        .reset_out (crossing_reset)
    );

    tt_reset_copy packer_reset_copy (
        .clk       (clk_core),
        .reset_in  (rst_core),
        .reset_out (packer_reset)
    );

    tt_reset_copy control_reset_copy (
        .clk       (clk_core),
        .reset_in  (rst_core),
        .reset_out (control_reset)
    );

    tt_reset_copy registers_reset_copy (
        .clk       (clk_core),
        .reset_in  (rst_core),
        .reset_out (registers_reset)
    );

    // crossing resets
    wire tx_core_run, tx_core_clear, tx_far_run, tx_far_clear;
    wire rx_core_run, rx_core_clear, rx_far_run, rx_far_clear;

    tt_eth_xreset tx_reset (
        .clk_core   (clk_core),
        .rst_core   (crossing_reset),
        .core_run   (tx_core_run),
        .core_clear (tx_core_clear),
        .clk_far    (clk_eth_tx),
        .rst_far    (rst_eth_tx),
        .far_run    (tx_far_run),
        .far_clear  (tx_far_clear)
    );

    tt_eth_xreset rx_reset (
        .clk_core   (clk_core),
        .rst_core   (crossing_reset),
        .core_run   (rx_core_run),
        .core_clear (rx_core_clear),
        .clk_far    (clk_eth_rx),
        .rst_far    (rst_eth_rx),
        .far_run    (rx_far_run),
        .far_clear  (rx_far_clear)
    );

    // settings
    wire [47:0] local_mac, data_mac;
    wire [31:0] local_ip, data_ip;
    wire [15:0] data_source_port, data_dest_port, control_port;
    wire [10:0] flush_cycles;

    wire [47:0] tx_local_mac, tx_data_mac, rx_local_mac;
    wire [31:0] tx_local_ip, tx_data_ip, rx_local_ip;
    wire [15:0] tx_data_source_port, tx_data_dest_port, tx_control_port, rx_control_port;

    tt_eth_bus_sync #(.WIDTH(208)) tx_settings (
        .clk_in   (clk_core),
        .in_data  ({local_mac, local_ip, data_mac, data_ip,
                    data_source_port, data_dest_port, control_port}),
        .clk_out  (clk_eth_tx),
        .out_data ({tx_local_mac, tx_local_ip, tx_data_mac, tx_data_ip,
                    tx_data_source_port, tx_data_dest_port, tx_control_port})
    );

    tt_eth_bus_sync #(.WIDTH(96)) rx_settings (
        .clk_in   (clk_core),
        .in_data  ({local_mac, local_ip, control_port}),
        .clk_out  (clk_eth_rx),
        .out_data ({rx_local_mac, rx_local_ip, rx_control_port})
    );

    // packer and packet buffers
    wire        data_write_ready, data_commit;
    wire [3:0]  data_write_slot;
    wire [4:0]  data_write_queued;
    wire        data_read_valid, data_release;
    wire [3:0]  data_read_slot;
    // Only the core side counts what a crossing reset drops.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]  data_read_queued;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        packet_write, data_read;
    wire [12:0] packet_write_addr, data_addr;
    wire [31:0] packet_write_data, data_word;
    wire        packet_event, record_event, marker_event, stall_event, abandon_event, stale_event;

    tt_packer packer (
        .clk             (clk_core),
        .rst             (packer_reset),
        .in_valid        (in_valid),
        .in_ready        (in_ready),
        .in_slot         (in_slot),
        .in_channel      (in_channel),
        .in_fine         (in_fine),
        .slot_count      (slot_count),
        .counter_clear   (counter_clear),
        .live_mask       (live_mask),
        .flush_cycles    (flush_cycles),
        .stream_sequence (stream_sequence),
        .ring_ready      (data_write_ready),
        .ring_slot       (data_write_slot),
        .ring_commit     (data_commit),
        .ram_write       (packet_write),
        .ram_addr        (packet_write_addr),
        .ram_data        (packet_write_data),
        .packet_event    (packet_event),
        .record_event    (record_event),
        .marker_event    (marker_event),
        .stall_event     (stall_event),
        .abandon_event   (abandon_event),
        .stale_event     (stale_event)
    );

    tt_eth_ring #(.SLOT_BITS(4)) data_ring (
        .clk_write    (clk_core),
        .write_run    (tx_core_run),
        .write_clear  (tx_core_clear),
        .write_commit (data_commit),
        .write_ready  (data_write_ready),
        .write_slot   (data_write_slot),
        .write_queued (data_write_queued),
        .clk_read     (clk_eth_tx),
        .read_run     (tx_far_run),
        .read_clear   (tx_far_clear),
        .read_release (data_release),
        .read_valid   (data_read_valid),
        .read_slot    (data_read_slot),
        .read_queued  (data_read_queued)
    );

    tt_eth_dpram #(.WIDTH(32), .ADDR_BITS(13), .OUTPUT_REG(1)) packet_buffer (
        .clk_write    (clk_core),
        .write_enable (packet_write),
        .write_addr   (packet_write_addr),
        .write_data   (packet_write_data),
        .clk_read     (clk_eth_tx),
        .read_enable  (data_read),
        .read_addr    (data_addr),
        .read_data    (data_word)
    );

    // replies
    wire        reply_write_ready, reply_commit;
    wire [1:0]  reply_write_slot;
    wire [2:0]  reply_write_queued;
    wire        reply_read_valid, reply_release;
    wire [1:0]  reply_read_slot;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0]  reply_read_queued;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        reply_write, reply_read;
    wire [8:0]  reply_write_addr, reply_addr;
    wire [31:0] reply_write_data, reply_word;

    tt_eth_ring #(.SLOT_BITS(2)) reply_ring (
        .clk_write    (clk_core),
        .write_run    (tx_core_run),
        .write_clear  (tx_core_clear),
        .write_commit (reply_commit),
        .write_ready  (reply_write_ready),
        .write_slot   (reply_write_slot),
        .write_queued (reply_write_queued),
        .clk_read     (clk_eth_tx),
        .read_run     (tx_far_run),
        .read_clear   (tx_far_clear),
        .read_release (reply_release),
        .read_valid   (reply_read_valid),
        .read_slot    (reply_read_slot),
        .read_queued  (reply_read_queued)
    );

    tt_eth_dpram #(.WIDTH(32), .ADDR_BITS(9), .OUTPUT_REG(1)) reply_buffer (
        .clk_write    (clk_core),
        .write_enable (reply_write),
        .write_addr   (reply_write_addr),
        .write_data   (reply_write_data),
        .clk_read     (clk_eth_tx),
        .read_enable  (reply_read),
        .read_addr    (reply_addr),
        .read_data    (reply_word)
    );

    // transmitter
    tt_eth_tx transmitter (
        .clk              (clk_eth_tx),
        .rst              (rst_eth_tx),
        .run              (tx_far_run),
        .data_valid       (data_read_valid),
        .data_slot        (data_read_slot),
        .data_release     (data_release),
        .data_read        (data_read),
        .data_addr        (data_addr),
        .data_word        (data_word),
        .reply_valid      (reply_read_valid),
        .reply_slot       (reply_read_slot),
        .reply_release    (reply_release),
        .reply_read       (reply_read),
        .reply_addr       (reply_addr),
        .reply_word       (reply_word),
        .local_mac        (tx_local_mac),
        .local_ip         (tx_local_ip),
        .data_mac         (tx_data_mac),
        .data_ip          (tx_data_ip),
        .data_source_port (tx_data_source_port),
        .data_dest_port   (tx_data_dest_port),
        .control_port     (tx_control_port),
        .txd_rise         (txd_rise),
        .txd_fall         (txd_fall),
        .tx_ctl_rise      (tx_ctl_rise),
        .tx_ctl_fall      (tx_ctl_fall)
    );

    // receiver and command buffers
    wire        command_write_ready, command_commit;
    wire [1:0]  command_write_slot;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0]  command_write_queued;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        command_read_valid, command_release;
    wire [1:0]  command_read_slot;
    wire [2:0]  command_read_queued;
    wire        command_write, command_read;
    wire [8:0]  command_write_addr, command_addr;
    wire [31:0] command_write_data, command_word;
    wire [4:0]  rx_events;

    tt_eth_rx receiver (
        .clk             (clk_eth_rx),
        .rst             (rst_eth_rx),
        .run             (rx_far_run),
        .rxd_rise        (rxd_rise),
        .rxd_fall        (rxd_fall),
        .rx_ctl_rise     (rx_ctl_rise),
        .rx_ctl_fall     (rx_ctl_fall),
        .local_mac       (rx_local_mac),
        .local_ip        (rx_local_ip),
        .control_port    (rx_control_port),
        .ring_ready      (command_write_ready),
        .ring_slot       (command_write_slot),
        .ring_commit     (command_commit),
        .ram_write       (command_write),
        .ram_addr        (command_write_addr),
        .ram_data        (command_write_data),
        .fcs_error_event (rx_events[0]),
        .drop_event      (rx_events[1]),
        .malformed_event (rx_events[2]),
        .full_event      (rx_events[3]),
        .lost_event      (rx_events[4])
    );

    tt_eth_ring #(.SLOT_BITS(2)) command_ring (
        .clk_write    (clk_eth_rx),
        .write_run    (rx_far_run),
        .write_clear  (rx_far_clear),
        .write_commit (command_commit),
        .write_ready  (command_write_ready),
        .write_slot   (command_write_slot),
        .write_queued (command_write_queued),
        .clk_read     (clk_core),
        .read_run     (rx_core_run),
        .read_clear   (rx_core_clear),
        .read_release (command_release),
        .read_valid   (command_read_valid),
        .read_slot    (command_read_slot),
        .read_queued  (command_read_queued)
    );

    tt_eth_dpram #(.WIDTH(32), .ADDR_BITS(9)) command_buffer (
        .clk_write    (clk_eth_rx),
        .write_enable (command_write),
        .write_addr   (command_write_addr),
        .write_data   (command_write_data),
        .clk_read     (clk_core),
        .read_enable  (command_read),
        .read_addr    (command_addr),
        .read_data    (command_word)
    );

    wire [4:0] core_rx_events;

    tt_eth_event_sync #(.WIDTH(5)) rx_event_sync (
        .clk_in    (clk_eth_rx),
        .in_event  (rx_events),
        .clk_out   (clk_core),
        .out_event (core_rx_events)
    );

    // command executor
    wire command_event, arp_event, reply_drop_event;

    tt_ctrl control (
        .clk              (clk_core),
        .rst              (control_reset),
        .command_valid    (command_read_valid),
        .command_slot     (command_read_slot),
        .command_release  (command_release),
        .command_read     (command_read),
        .command_addr     (command_addr),
        .command_word     (command_word),
        .reply_ready      (reply_write_ready),
        .reply_slot       (reply_write_slot),
        .reply_commit     (reply_commit),
        .reply_write      (reply_write),
        .reply_addr       (reply_write_addr),
        .reply_data       (reply_write_data),
        .req_valid        (req_valid),
        .req_ready        (req_ready),
        .req_write        (req_write),
        .req_addr         (req_addr),
        .req_wdata        (req_wdata),
        .rsp_valid        (rsp_valid),
        .rsp_rdata        (rsp_rdata),
        .rsp_status       (rsp_status),
        .command_event    (command_event),
        .arp_event        (arp_event),
        .reply_drop_event (reply_drop_event)
    );

    // drops at crossing resets
    wire [4:0] tx_drops = (tx_core_clear ? data_write_queued : 5'd0)
                          + {4'd0, abandon_event};
    wire [2:0] command_drops = (rx_core_clear ? command_read_queued : 3'd0)
                               + {2'd0, core_rx_events[4]};
    wire [2:0] reply_drops = (tx_core_clear ? reply_write_queued : 3'd0)
                             + {2'd0, reply_drop_event};

    tt_packer_regs registers (
        .clk              (clk_core),
        .rst              (registers_reset),
        .reg_sel          (reg_sel),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .clamp_event      (clamp_event),
        .local_mac        (local_mac),
        .local_ip         (local_ip),
        .data_mac         (data_mac),
        .data_ip          (data_ip),
        .data_source_port (data_source_port),
        .data_dest_port   (data_dest_port),
        .control_port     (control_port),
        .flush_cycles     (flush_cycles),
        .packet_event     (packet_event),
        .record_event     (record_event),
        .marker_event     (marker_event),
        .stall_event      (stall_event),
        .tx_drops         (tx_drops),
        .fcs_error_event  (core_rx_events[0]),
        .arp_event        (arp_event),
        .command_event    (command_event),
        .malformed_event  (core_rx_events[2]),
        .rx_drop_event    (core_rx_events[1]),
        .full_event       (core_rx_events[3]),
        .command_drops    (command_drops),
        .reply_drops      (reply_drops),
        .stale_event      (stale_event)
    );

endmodule
