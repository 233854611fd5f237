// Ethernet receiver, RGMII at 1 Gb/s

module tt_eth_rx (
    input  wire        clk,
    input  wire        rst,
    input  wire        run,

    // RGMII, from the input DDR cells
    input  wire [3:0]  rxd_rise,
    input  wire [3:0]  rxd_fall,
    input  wire        rx_ctl_rise,
    input  wire        rx_ctl_fall,

    // addresses
    input  wire [47:0] local_mac,
    input  wire [31:0] local_ip,
    input  wire [15:0] control_port,

    // command ring
    input  wire        ring_ready,
    input  wire [1:0]  ring_slot,
    output reg         ring_commit,
    output reg         ram_write,
    output reg  [8:0]  ram_addr,
    output reg  [31:0] ram_data,

    // events
    output reg         fcs_error_event,
    output reg         drop_event,
    output reg         malformed_event,
    output reg         full_event,
    output reg         lost_event
);

    localparam [1:0] IDLE = 2'd0, PREAMBLE = 2'd1, FRAME = 2'd2, DISCARD = 2'd3;
    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;
    localparam [15:0] COMMAND_MAGIC = 16'h5443;
    localparam [7:0]  COMMAND_VERSION = 8'd1;
    localparam [7:0]  MAX_COMMANDS = 8'd32;
    localparam [7:0]  KIND_COMMAND = 8'd1, KIND_ARP = 8'd2;

    // Register the pins. rx_valid is not reset, so that it shows a frame on
    // the line also while the receiver is in reset.
    reg  [7:0]  rx_byte;
    reg         rx_valid;
    reg         rx_error;

    // register the preamble and SFD matches with the byte
    reg         rx_preamble;
    reg         rx_sfd;

    always @(posedge clk) begin
        rx_byte <= {rxd_fall, rxd_rise};
        rx_preamble <= ({rxd_fall, rxd_rise} == 8'h55);
        rx_sfd <= ({rxd_fall, rxd_rise} == 8'hD5);
        rx_valid <= rx_ctl_rise;
        rx_error <= rx_ctl_rise ^ rx_ctl_fall;
    end

    reg  [1:0]  state;
    reg  [10:0] index;
    reg  [5:0]  position;
    reg         too_long;
    reg         had_error;
    reg         have_slot;
    reg  [1:0]  slot;
    reg  [31:0] crc;
    wire [31:0] crc_next;
    reg  [39:0] shift;
    wire [47:0] shifted = {shift, rx_byte};
    reg  [19:0] ip_sum;

    tt_eth_crc32 frame_crc (
        .crc_in  (crc),
        .data    (rx_byte),
        .crc_out (crc_next)
    );

    // captured fields, named by the position of their last byte
    reg  [47:0] dest_mac;
    reg  [47:0] source_mac;
    reg  [15:0] ether_type;
    reg  [7:0]  version_length;
    reg  [31:0] field17;
    reg  [31:0] field21;
    reg  [7:0]  protocol;
    reg  [47:0] arp_sender_mac;
    reg  [31:0] ip_source;
    reg  [31:0] arp_sender_ip;
    reg  [31:0] ip_dest;
    reg  [15:0] source_port;
    reg  [15:0] dest_port;
    reg  [15:0] udp_length;
    reg  [31:0] arp_target_ip;
    reg  [31:0] magic;

    // running checks
    reg  [16:0] ip_fold;
    reg         ip_good;
    reg  [15:0] min_length;
    reg  [15:0] udp_in_ip;
    reg         lengths_agree;
    reg  [15:0] expected_udp;
    reg         header_good;
    reg         format_good;

    // receive a frame
    wire        cut_payload;
    reg         frame_end;
    reg         store;
    reg  [8:0]  store_addr;
    reg  [31:0] store_data;
    reg  [1:0]  lane;
    reg  [6:0]  payload_word;
    reg         payload_room;
    reg         in_payload;
    reg         ip_window;

    // Drop a frame that meets a stopped crossing in its payload. cut_window
    // follows state == FRAME && (in_payload || position == 41) a cycle
    // ahead, to keep the decode off the lost count.
    reg         cut_window;

    assign cut_payload = cut_window && rx_valid && !run;

    always @(posedge clk) begin
        store <= 1'b0;
        frame_end <= 1'b0;

        case (state)
            IDLE:
                if (rx_valid) begin
                    if (rx_preamble)
                        state <= PREAMBLE;
                    else
                        state <= DISCARD;
                end

            PREAMBLE:
                if (!rx_valid) begin
                    state <= IDLE;
                end else if (rx_sfd) begin
                    index <= 11'd0;
                    position <= 6'd0;
                    too_long <= 1'b0;
                    had_error <= rx_error;
                    crc <= 32'hFFFFFFFF;
                    ip_sum <= 20'd0;
                    ip_good <= 1'b0;
                    format_good <= 1'b0;
                    in_payload <= 1'b0;
                    ip_window <= 1'b0;
                    lane <= 2'd0;
                    payload_word <= 7'd0;
                    payload_room <= 1'b1;
                    state <= FRAME;
                end else if (!rx_preamble || rx_error) begin
                    state <= DISCARD;
                end

            FRAME:
                if (!rx_valid) begin
                    frame_end <= 1'b1;
                    state <= IDLE;
                end else begin
                    crc <= crc_next;
                    shift <= shifted[39:0];
                    if (rx_error)
                        had_error <= 1'b1;
                    // count bytes, and the header bytes on a short counter
                    if (index == 11'h7ff)
                        too_long <= 1'b1;
                    else
                        index <= index + 11'd1;
                    if (position != 6'd63)
                        position <= position + 6'd1;

                    // sum the IP header
                    if (position == 6'd13)
                        ip_window <= 1'b1;
                    if (position == 6'd33)
                        ip_window <= 1'b0;
                    if (ip_window && position[0])
                        ip_sum <= ip_sum + {4'd0, shifted[15:0]};

                    // Take a slot only at the payload, so a frame that starts
                    // as a crossing reset ends is still received.
                    if (position == 6'd41) begin
                        have_slot <= ring_ready;
                        slot <= ring_slot;
                        in_payload <= 1'b1;
                    end

                    // check the IP header and the command header as they end
                    if (position == 6'd34)
                        ip_fold <= {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
                    if (position == 6'd35)
                        ip_good <= (ip_fold[15:0] + {15'd0, ip_fold[16]}) == 16'hFFFF;
                    if (position == 6'd40) begin
                        min_length <= field17[15:0] + 16'd18;
                        udp_in_ip <= udp_length + 16'd20;
                    end
                    if (position == 6'd41)
                        lengths_agree <= (field17[15:0] == udp_in_ip);
                    if (position == 6'd46) begin
                        expected_udp <= {5'd0, magic[7:0], 3'd0} + 16'd16;
                        header_good <= magic[31:16] == COMMAND_MAGIC
                                       && magic[15:8] == COMMAND_VERSION
                                       && magic[7:0] != 8'd0 && magic[7:0] <= MAX_COMMANDS;
                    end
                    if (position == 6'd47)
                        format_good <= header_good && lengths_agree && udp_length == expected_udp;

                    case (position)
                        6'd5:  dest_mac <= shifted;
                        6'd11: source_mac <= shifted;
                        6'd13: ether_type <= shifted[15:0];
                        6'd14: version_length <= rx_byte;
                        6'd17: field17 <= shifted[31:0];
                        6'd21: field21 <= shifted[31:0];
                        6'd23: protocol <= rx_byte;
                        6'd27: arp_sender_mac <= shifted;
                        6'd29: ip_source <= shifted[31:0];
                        6'd31: arp_sender_ip <= shifted[31:0];
                        6'd33: ip_dest <= shifted[31:0];
                        6'd35: source_port <= shifted[15:0];
                        6'd37: dest_port <= shifted[15:0];
                        6'd39: udp_length <= shifted[15:0];
                        6'd41: arp_target_ip <= shifted[31:0];
                        6'd45: magic <= shifted[31:0];
                        default: ;
                    endcase

                    // store the command payload in the slot
                    if (in_payload) begin
                        lane <= lane + 2'd1;
                        if (lane == 2'd3 && payload_room) begin
                            payload_word <= payload_word + 7'd1;
                            payload_room <= (payload_word != 7'd65);
                            store <= have_slot;
                            store_addr <= {slot, payload_word + 7'd4};
                            store_data <= shifted[31:0];
                        end
                    end
                end

            default:
                if (!rx_valid)
                    state <= IDLE;
        endcase

        if (cut_payload)
            state <= DISCARD;

        if (rst) begin
            state <= IDLE;
            store <= 1'b0;
            frame_end <= 1'b0;
        end
    end

    always @(posedge clk)
        cut_window <= state == FRAME && rx_valid && !rst && !cut_payload
                      && (cut_window || position == 6'd40);

    // judge the frame once it has ended
    wire [7:0]  count = magic[7:0];
    wire        fcs_good = (crc == CRC_RESIDUE) && !had_error && !too_long
                           && index >= 11'd64;

    // Compare the captured fields with registered results, in 16-bit parts
    // first. Every field is captured at least ten bytes before the frame
    // can end.
    reg  [2:0]  mac_match;
    reg  [2:0]  broadcast_match;
    reg  [1:0]  arp_target_match;
    reg  [1:0]  ip_target_match;
    reg         to_us;
    reg         to_all;
    reg         arp_fields;
    reg         arp_target;
    reg         ip_fields;
    reg         ip_target;
    reg         port_match;
    integer     part;

    always @(posedge clk) begin
        for (part = 0; part < 3; part = part + 1) begin
            mac_match[part] <= (dest_mac[16*part +: 16] == local_mac[16*part +: 16]);
            broadcast_match[part] <= (dest_mac[16*part +: 16] == 16'hFFFF);
        end
        for (part = 0; part < 2; part = part + 1) begin
            arp_target_match[part] <= (arp_target_ip[16*part +: 16] == local_ip[16*part +: 16]);
            ip_target_match[part] <= (ip_dest[16*part +: 16] == local_ip[16*part +: 16]);
        end
        to_us <= &mac_match;
        to_all <= &broadcast_match;
        arp_target <= &arp_target_match;
        ip_target <= &ip_target_match;
        arp_fields <= (ether_type == 16'h0806) && field17 == 32'h00010800
                      && field21 == 32'h06040001;
        ip_fields <= (ether_type == 16'h0800) && version_length == 8'h45
                     && (field21[13:0] == 14'd0) && protocol == 8'd17;
        port_match <= (dest_port == control_port);
    end

    wire        is_arp_request = arp_fields && (to_us || to_all) && arp_target;
    wire        is_command = ip_fields && to_us && ip_good && ip_target && port_match;
    wire        well_formed = format_good && {5'd0, index} >= min_length;
    reg         judge;
    reg         judged_good;
    reg         judged_arp;
    reg         judged_command;
    reg         judged_formed;

    always @(posedge clk) begin
        judge <= frame_end && !rst;
        judged_good <= fcs_good;
        judged_arp <= is_arp_request;
        judged_command <= is_command;
        judged_formed <= well_formed;
    end

    // write the message header, then publish the slot
    reg  [2:0]  finish_step;
    reg  [31:0] message [0:3];
    reg  [1:0]  finish_slot;

    always @(posedge clk) begin
        ring_commit <= 1'b0;
        fcs_error_event <= 1'b0;
        drop_event <= 1'b0;
        malformed_event <= 1'b0;
        full_event <= 1'b0;

        if (judge) begin
            finish_slot <= slot;
            if (!judged_good) begin
                fcs_error_event <= 1'b1;
            end else if (judged_arp) begin
                message[0] <= {KIND_ARP, 24'd0};
                message[1] <= arp_sender_mac[47:16];
                message[2] <= {arp_sender_mac[15:0], 16'd0};
                message[3] <= arp_sender_ip;
                if (have_slot)
                    finish_step <= 3'd1;
                else
                    full_event <= 1'b1;
            end else if (judged_command && !judged_formed) begin
                malformed_event <= 1'b1;
            end else if (judged_command) begin
                message[0] <= {KIND_COMMAND, 16'd0, count};
                message[1] <= source_mac[47:16];
                message[2] <= {source_mac[15:0], source_port};
                message[3] <= ip_source;
                if (have_slot)
                    finish_step <= 3'd1;
                else
                    full_event <= 1'b1;
            end else begin
                drop_event <= 1'b1;
            end
        end else if (finish_step != 3'd0) begin
            finish_step <= finish_step + 3'd1;
            if (finish_step == 3'd5 || !run)
                finish_step <= 3'd0;
        end

        ram_write <= store;
        ram_addr <= store_addr;
        ram_data <= store_data;
        if (finish_step >= 3'd1 && finish_step <= 3'd4) begin
            ram_write <= 1'b1;
            ram_addr <= {finish_slot, 5'd0, finish_step[1:0] - 2'd1};
            ram_data <= message[finish_step[1:0] - 2'd1];
        end
        if (finish_step == 3'd5 && run)
            ring_commit <= 1'b1;

        if (rst) begin
            finish_step <= 3'd0;
            ram_write <= 1'b0;
            ring_commit <= 1'b0;
            fcs_error_event <= 1'b0;
            drop_event <= 1'b0;
            malformed_event <= 1'b0;
            full_event <= 1'b0;
        end
    end

    // A frame is lost when a reset meets it on the line or before it is
    // published, or when the crossing stops in its payload or while it is
    // published. Each lost frame is counted once, after the crossing runs
    // again, so that the core counts it after its own reset. These
    // registers are not reset.
    reg  [1:0]  lost;
    reg  [2:0]  lost_wait;
    reg         lost_marked;

    // Start idle after configuration, so that the first edge, before the
    // reset reaches the receiver, neither loses a frame nor commits one nor
    // toggles an event into the core crossings.
    initial begin
        rx_valid = 1'b0;
        frame_end = 1'b0;
        judge = 1'b0;
        finish_step = 3'd0;
        ring_commit = 1'b0;
        fcs_error_event = 1'b0;
        drop_event = 1'b0;
        malformed_event = 1'b0;
        full_event = 1'b0;
        lost = 2'd0;
        lost_wait = 3'd0;
        lost_marked = 1'b0;
        lost_event = 1'b0;
    end

    wire busy = frame_end || judge || finish_step != 3'd0;
    wire lose = !lost_marked && (rst ? (rx_valid || busy) : (cut_payload || (finish_step != 3'd0 && !run)));
    // space the events for the crossing to the core clock
    wire report = lost != 2'd0 && run && lost_wait == 3'd0;

    always @(posedge clk) begin
        if (lose)
            lost_marked <= 1'b1;
        else if (!rx_valid)
            lost_marked <= 1'b0;

        if (lose && !report && lost != 2'd3)
            lost <= lost + 2'd1;
        else if (report && !lose)
            lost <= lost - 2'd1;

        lost_event <= report;
        if (report)
            lost_wait <= 3'd7;
        else if (lost_wait != 3'd0)
            lost_wait <= lost_wait - 3'd1;
    end

endmodule
