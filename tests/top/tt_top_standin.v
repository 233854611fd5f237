// Stand-in top level
//
// Testbench code only, never synthesized. It uses the project's clock,
// reset, time base and RGMII I/O units and turns every hit frame into one
// tag (slot = extended coarse count, fine = word[16:0]).
`timescale 1ps/1ps

/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
module tt_top_standin #(
    parameter REAL_LINKS = 0
) (
    input             clk_25m,
    input             rst_n,
    input      [3:0]  link_clk,
    input      [23:0] link_data,
    output     [3:0]  sync_out,
    output     [3:0]  trig_out,
    output            rgmii_txc,
    output            rgmii_tx_ctl,
    output     [3:0]  rgmii_txd,
    input             rgmii_rxc,
    input             rgmii_rx_ctl,
    input      [3:0]  rgmii_rxd,
    output            phy_mdc,
    inout             phy_mdio,
    output            phy_reset_n,
    output     [7:0]  led
);

    localparam DEPTH = 4096;
    localparam MAX_WORDS = 368;
    localparam FLUSH_PS = 64'd16000000;
    localparam REF_INTERVAL = 1500;

    // Clocks, resets and time base
    wire clk_core;
    wire clk_eth_tx;
    wire clk_eth_tx_90;
    wire clk_eth_rx;
    wire pll_locked;
    wire core_reset;
    wire eth_tx_reset;
    wire eth_rx_reset;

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
        .core_soft_reset   (1'b0),
        .eth_tx_soft_reset (1'b0),
        .eth_rx_soft_reset (1'b0),
        .core_reset        (core_reset),
        .eth_tx_reset      (eth_tx_reset),
        .eth_rx_reset      (eth_rx_reset),
        .phy_reset         ()
    );

    // Request a reference pulse from one chip every 20 us, round robin
    reg [3:0]  ref_request = 4'b0000;
    reg [15:0] ref_timer = 16'd0;
    reg [1:0]  ref_chip = 2'd0;

    always @(posedge clk_core)
        if (core_reset) begin
            ref_request <= 4'b0000;
            ref_timer <= 16'd0;
        end else begin
            ref_request <= 4'b0000;
            ref_timer <= ref_timer + 16'd1;
            if (ref_timer == REF_INTERVAL - 1) begin
                ref_timer <= 16'd0;
                ref_request[ref_chip] <= 1'b1;
                ref_chip <= ref_chip + 2'd1;
            end
        end

    wire [47:0] slot_count;
    wire        clear_pulse;
    wire        links_ready;
    wire [3:0]  ref_sent;

    // Hold the time base in reset until every link unit has locked once, so
    // that the power-up clear reaches the receivers with its restart frames
    tt_timebase timebase (
        .clk_core      (clk_core),
        .core_reset    (core_reset || !links_ready),
        .clear_request (1'b0),
        .clear_global  (1'b1),
        .clear_chip    (2'd0),
        .clear_ready   (),
        .ref_request   (ref_request),
        .ref_sent      (ref_sent),
        .ref_phase     (),
        .slot          (slot_count),
        .clear_pulse   (clear_pulse),
        .clear_chips   (),
        .clear_all     (),
        .chip_offset   (),
        .sync_out      (sync_out),
        .trig_out      (trig_out)
    );

    // RGMII pins, one byte per transmit clock
    reg [7:0] tx_data = 8'h00;
    reg       tx_enable = 1'b0;

    tt_rgmii_io rgmii (
        .clk_eth_tx    (clk_eth_tx),
        .clk_eth_tx_90 (clk_eth_tx_90),
        .tx_data_rise  (tx_data[3:0]),
        .tx_data_fall  (tx_data[7:4]),
        .tx_ctl_rise   (tx_enable),
        .tx_ctl_fall   (tx_enable),
        .clk_eth_rx    (clk_eth_rx),
        .rx_data_rise  (),
        .rx_data_fall  (),
        .rx_ctl_rise   (),
        .rx_ctl_fall   (),
        .mdc           (1'b0),
        .mdio_out      (1'b0),
        .mdio_oe       (1'b0),
        .mdio_in       (),
        .phy_reset     (eth_tx_reset),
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

    // Link state
    reg [5:0]   rise_bits [0:3];
    reg [159:0] shifter [0:3];
    integer     left [0:3];
    reg [3:0]   locked = 4'b0000;
    reg [3:0]   restarted = 4'b0000;
    reg [47:0]  extended [0:3];
    reg [47:0]  mark [0:3];
    reg [3:0]   frame_errors = 4'b0000;

    reg [47:0]  queue_slot [0:4*DEPTH-1];
    reg [4:0]   queue_channel [0:4*DEPTH-1];
    reg [16:0]  queue_fine [0:4*DEPTH-1];
    integer     write_count [0:3];
    integer     read_count [0:3];

    initial begin : clear_state
        integer k;
        for (k = 0; k < 4; k = k + 1) begin
            left[k] = 0;
            write_count[k] = 0;
            read_count[k] = 0;
            extended[k] = 48'd0;
            mark[k] = 48'd0;
            shifter[k] = 160'd0;
        end
    end

    assign led = {restarted, locked};

    function [7:0] crc8;
        input [159:0] frame;
        integer i;
        reg [7:0] crc;
        reg feedback;
        begin
            crc = 8'hff;
            for (i = 159; i >= 8; i = i - 1) begin
                feedback = crc[7] ^ frame[i];
                crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h1d : 8'h00);
            end
            crc8 = crc;
        end
    endfunction

    task frame_in;
        input integer k;
        input [159:0] frame;
        reg [127:0] word;
        reg [19:0] coarse;
        reg [19:0] step;
        reg [2:0] channel;
        reg ref_flag;
        integer slot;
        begin
            word = frame[159:32];
            coarse = frame[31:12];
            channel = frame[11:9];
            ref_flag = frame[8];
            if (ref_flag && word == 128'd0) begin
                restarted[k] = 1'b1;
                extended[k] = {28'd0, coarse};
            end else begin
                step = coarse - extended[k][19:0];
                extended[k] = extended[k] + {{28{step[19]}}, step};
            end
            mark[k] = extended[k];
            if (restarted[k] && !ref_flag && word != 128'd0) begin
                slot = k * DEPTH + (write_count[k] % DEPTH);
                queue_slot[slot] = extended[k];
                queue_channel[slot] = {k[1:0], channel};
                queue_fine[slot] = word[16:0];
                write_count[k] = write_count[k] + 1;
            end
        end
    endtask

    // Hunt for the frame boundary by CRC, then take a frame every 160 bits
    task take_bits;
        input integer k;
        input [5:0] first;
        input [5:0] second;
        integer i;
        reg [11:0] bits;
        begin
            bits = {second, first};
            for (i = 0; i < 12; i = i + 1) begin
                shifter[k] = {shifter[k][158:0], bits[i]};
                if (locked[k]) begin
                    left[k] = left[k] - 1;
                    if (left[k] == 0) begin
                        left[k] = 160;
                        if (crc8(shifter[k]) == shifter[k][7:0]) begin
                            frame_in(k, shifter[k]);
                        end else begin
                            locked[k] = 1'b0;
                            frame_errors[k] = 1'b1;
                        end
                    end
                end else if (crc8(shifter[k]) == shifter[k][7:0] && shifter[k][159:8] != 152'd0) begin
                    locked[k] = 1'b1;
                    left[k] = 160;
                    frame_in(k, shifter[k]);
                end
            end
        end
    endtask

    // Receive the links in behavioural code, or with the link capture and receiver units
    genvar g;
    generate
        if (REAL_LINKS == 0) begin : behavioural
            assign links_ready = 1'b1;

            for (g = 0; g < 4; g = g + 1) begin : link
                always @(posedge link_clk[g])
                    rise_bits[g] = link_data[6*g +: 6];
                always @(negedge link_clk[g])
                    take_bits(g, rise_bits[g], link_data[6*g +: 6]);
            end
        end else begin : units
            wire [3:0]   unit_valid;
            wire [7:0]   unit_kind;
            wire [191:0] unit_coarse;
            wire [11:0]  unit_channel;
            wire [511:0] unit_word;
            wire [3:0]   unit_locked;

            for (g = 0; g < 4; g = g + 1) begin : link
                wire        clk_link;
                wire [23:0] rx_word;
                reg         locked_last = 1'b0;
                reg         link_down = 1'b0;

                // Request a link reset when the link goes down
                always @(posedge clk_core) begin
                    locked_last <= unit_locked[g];
                    link_down <= locked_last && !unit_locked[g];
                end

                tt_link_capture #(.EDGE_CLOCK(g % 2)) capture (
                    .clk_core        (clk_core),
                    .link_reset      (core_reset || link_down),
                    .link_clk_pin    (link_clk[g]),
                    .link_data_pin   (link_data[6*g +: 6]),
                    .link_clk        (clk_link),
                    .link_rst        (),
                    .rx_word         (rx_word),
                    .capture_running (),
                    .clock_present   ()
                );

                tt_link_rx receiver (
                    .clk_link           (clk_link),
                    .rx_word            (rx_word),
                    .clk_core           (clk_core),
                    .rst_core           (core_reset),
                    .slot_count         (slot_count),
                    .ref_pulse          (ref_sent[g]),
                    .count_clear        (clear_pulse),
                    .count_clear_local  (1'b0),
                    .link_reset_request (link_down),
                    .out_valid          (unit_valid[g]),
                    .out_ready          (1'b1),
                    .out_kind           (unit_kind[2*g +: 2]),
                    .out_coarse         (unit_coarse[48*g +: 48]),
                    .out_channel        (unit_channel[3*g +: 3]),
                    .out_word           (unit_word[128*g +: 128]),
                    .locked             (unit_locked[g]),
                    .watermark          (),
                    .reg_sel            (1'b0),
                    .reg_write          (1'b0),
                    .reg_addr           (8'd0),
                    .reg_wdata          (32'd0),
                    .reg_ack            (),
                    .reg_rdata          ()
                );
            end

            reg        ready_latch = 1'b0;
            reg [11:0] reset_age = 12'd0;

            // Wait out the 42 us restart limit after the core reset as well,
            // because until then the receivers take no restart frame
            always @(posedge clk_core)
                if (core_reset) begin
                    ready_latch <= 1'b0;
                    reset_age <= 12'd0;
                end else begin
                    if (reset_age != 12'd3150)
                        reset_age <= reset_age + 12'd1;
                    if (&unit_locked && reset_age == 12'd3150)
                        ready_latch <= 1'b1;
                end

            assign links_ready = ready_latch;

            // Turn every photon item into a tag and every item into a watermark
            always @(posedge clk_core) begin : items
                integer k;
                integer entry;
                locked = unit_locked;
                for (k = 0; k < 4; k = k + 1)
                    if (unit_valid[k]) begin
                        if (unit_kind[2*k +: 2] == 2'd3)
                            restarted[k] = 1'b1;
                        mark[k] = unit_coarse[48*k +: 48];
                        if (restarted[k] && unit_kind[2*k +: 2] == 2'd1) begin
                            entry = k * DEPTH + (write_count[k] % DEPTH);
                            queue_slot[entry] = unit_coarse[48*k +: 48];
                            queue_channel[entry] = {k[1:0], unit_channel[3*k +: 3]};
                            queue_fine[entry] = unit_word[128*k +: 17];
                            write_count[k] = write_count[k] + 1;
                        end
                    end
            end
        end
    endgenerate

    // Merge the links in slot order and pack the tags
    reg [7:0]  tx_byte [0:2047];
    reg [31:0] payload [0:MAX_WORDS-1];
    integer    words;
    integer    packet_sequence;
    reg [63:0] open_time;
    reg [47:0] last_slot;
    reg [47:0] close;
    integer    pick;
    integer    position;
    reg        need_marker;

    task choose;
        integer k;
        reg [47:0] best;
        begin
            pick = -1;
            best = 48'hffffffffffff;
            close = 48'hffffffffffff;
            for (k = 0; k < 4; k = k + 1)
                if (mark[k] < close)
                    close = mark[k];
            if (restarted == 4'b1111) begin
                for (k = 0; k < 4; k = k + 1)
                    if (read_count[k] != write_count[k] &&
                        queue_slot[k * DEPTH + (read_count[k] % DEPTH)] < close &&
                        queue_slot[k * DEPTH + (read_count[k] % DEPTH)] < best) begin
                        best = queue_slot[k * DEPTH + (read_count[k] % DEPTH)];
                        pick = k;
                    end
            end
        end
    endtask

    task put_byte;
        input [7:0] value;
        begin
            tx_byte[position] = value;
            position = position + 1;
        end
    endtask

    task send_packet;
        integer i;
        integer total;
        integer udp_length;
        integer checksum;
        reg [31:0] crc;
        begin
            payload[0] = {16'h5454, 8'd1, 4'hf, 4'h0};
            payload[2] = packet_sequence;
            position = 0;
            for (i = 0; i < 7; i = i + 1)
                put_byte(8'h55);
            put_byte(8'hd5);
            for (i = 0; i < 6; i = i + 1)
                put_byte(8'hff);
            put_byte(8'h02); put_byte(8'h00); put_byte(8'h00);
            put_byte(8'h00); put_byte(8'h00); put_byte(8'h01);
            put_byte(8'h08); put_byte(8'h00);

            // IPv4 header
            total = 20 + 8 + 4 * words;
            put_byte(8'h45); put_byte(8'h00); put_byte(total[15:8]); put_byte(total[7:0]);
            put_byte(8'h00); put_byte(8'h00); put_byte(8'h40); put_byte(8'h00);
            put_byte(8'h40); put_byte(8'h11); put_byte(8'h00); put_byte(8'h00);
            put_byte(8'd192); put_byte(8'd168); put_byte(8'd1); put_byte(8'd10);
            put_byte(8'd192); put_byte(8'd168); put_byte(8'd1); put_byte(8'd1);
            checksum = 0;
            for (i = 22; i < 42; i = i + 2)
                checksum = checksum + {tx_byte[i], tx_byte[i + 1]};
            checksum = (checksum & 16'hffff) + (checksum >> 16);
            checksum = (checksum & 16'hffff) + (checksum >> 16);
            checksum = ~checksum & 16'hffff;
            tx_byte[32] = checksum[15:8];
            tx_byte[33] = checksum[7:0];

            // UDP header and payload
            put_byte(8'h13); put_byte(8'h88); put_byte(8'h13); put_byte(8'h89);
            udp_length = total - 20;
            put_byte(udp_length[15:8]); put_byte(udp_length[7:0]);
            put_byte(8'h00); put_byte(8'h00);
            for (i = 0; i < words; i = i + 1) begin
                put_byte(payload[i][31:24]); put_byte(payload[i][23:16]);
                put_byte(payload[i][15:8]); put_byte(payload[i][7:0]);
            end
            while (position < 68)
                put_byte(8'h00);

            // FCS
            crc = 32'hffffffff;
            for (i = 8; i < position; i = i + 1)
                crc = crc32_byte(crc, tx_byte[i]);
            crc = ~crc;
            put_byte(crc[7:0]); put_byte(crc[15:8]); put_byte(crc[23:16]); put_byte(crc[31:24]);

            // Send one byte per cycle, then keep the gap
            for (i = 0; i < position; i = i + 1) begin
                @(posedge clk_eth_tx);
                tx_enable <= 1'b1;
                tx_data <= tx_byte[i];
            end
            @(posedge clk_eth_tx);
            tx_enable <= 1'b0;
            tx_data <= 8'h00;
            repeat (12) @(posedge clk_eth_tx);

            packet_sequence = packet_sequence + 1;
            words = 0;
        end
    endtask

    function [31:0] crc32_byte;
        input [31:0] crc_in;
        input [7:0] value;
        integer b;
        reg [31:0] crc;
        begin
            crc = crc_in ^ {24'd0, value};
            for (b = 0; b < 8; b = b + 1)
                crc = (crc >> 1) ^ (crc[0] ? 32'hedb88320 : 32'h0);
            crc32_byte = crc;
        end
    endfunction

    initial begin : packer
        integer entry;
        words = 0;
        packet_sequence = 0;
        last_slot = 48'd0;
        forever begin
            @(posedge clk_eth_tx);
            choose;
            if (pick >= 0) begin
                entry = pick * DEPTH + (read_count[pick] % DEPTH);
                need_marker = words == 0 || queue_slot[entry][47:9] != last_slot[47:9];
                if (words + (need_marker ? 2 : 1) > MAX_WORDS) begin
                    send_packet;
                    need_marker = 1'b1;
                end
                if (words == 0) begin
                    words = 3;
                    open_time = $time;
                    payload[1] = {16'd0, queue_slot[entry][47:32]};
                end
                if (need_marker) begin
                    payload[words] = {1'b1, queue_slot[entry][39:9]};
                    words = words + 1;
                end
                payload[words] = {1'b0, queue_channel[entry], queue_slot[entry][8:0], queue_fine[entry]};
                words = words + 1;
                last_slot = queue_slot[entry];
                read_count[pick] = read_count[pick] + 1;
            end
            if (words == MAX_WORDS || (words > 0 && $time - open_time >= FLUSH_PS))
                send_packet;
        end
    end

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
/* verilator lint_on MULTIDRIVEN */
