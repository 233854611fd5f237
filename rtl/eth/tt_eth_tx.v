// Ethernet transmitter, RGMII at 1 Gb/s

module tt_eth_tx (
    input  wire        clk,
    input  wire        rst,
    input  wire        run,

    // data packets
    input  wire        data_valid,
    input  wire [3:0]  data_slot,
    output reg         data_release,
    output reg         data_read,
    output reg  [12:0] data_addr,
    input  wire [31:0] data_word,

    // control and ARP replies
    input  wire        reply_valid,
    input  wire [1:0]  reply_slot,
    output reg         reply_release,
    output reg         reply_read,
    output reg  [8:0]  reply_addr,
    input  wire [31:0] reply_word,

    // addresses
    input  wire [47:0] local_mac,
    input  wire [31:0] local_ip,
    input  wire [47:0] data_mac,
    input  wire [31:0] data_ip,
    input  wire [15:0] data_source_port,
    input  wire [15:0] data_dest_port,
    input  wire [15:0] control_port,

    // RGMII, to the output DDR cells
    output reg  [3:0]  txd_rise,
    output reg  [3:0]  txd_fall,
    output reg         tx_ctl_rise,
    output reg         tx_ctl_fall
);

    localparam [2:0] IDLE = 3'd0, LOAD = 3'd1, READY = 3'd2, LAUNCH = 3'd3,
                     PREFIX = 3'd4, PAYLOAD = 3'd5, PAD = 3'd6, FCS = 3'd7;
    localparam [3:0] GAP_BYTES = 4'd12;
    localparam [7:0] KIND_ARP = 8'd2;

    reg  [2:0]   state;
    reg          launch;
    reg          from_reply;
    reg          favor_reply;
    reg  [2:0]   load_step;
    reg  [31:0]  load_word [0:3];
    reg  [3:0]   gap;
    reg  [15:0]  ident;

    // frame fields, held for the whole frame
    reg          is_arp;
    reg  [47:0]  dest_mac;
    reg  [31:0]  dest_ip;
    reg  [15:0]  source_port;
    reg  [15:0]  dest_port;
    reg  [47:0]  source_mac;
    reg  [31:0]  source_ip;
    reg  [8:0]   words;
    reg  [3:0]   data_base;
    reg  [1:0]   reply_base;

    // The buffers return each word from the EBR output register, two
    // cycles after the read.
    wire [31:0]  read_word = from_reply ? reply_word : data_word;

    reg  [15:0]  udp_length;
    reg  [15:0]  ip_length;
    reg  [8:0]   load_words;
    reg          load_arp;

    // header checksum, an adder tree that runs every cycle. The fields
    // are stable from READY until the checksum bytes leave at position 33.
    localparam [17:0] FIXED_WORDS = 18'h4500 + 18'h4000 + 18'h4011;
    reg  [17:0]  sum_length;
    reg  [17:0]  sum_source;
    reg  [17:0]  sum_dest;
    reg  [18:0]  sum_left;
    reg  [17:0]  sum_right;
    reg  [19:0]  sum;
    reg  [16:0]  sum_folded;
    reg  [15:0]  checksum;

    always @(posedge clk) begin
        sum_length <= {2'd0, ip_length} + {2'd0, ident} + FIXED_WORDS;
        sum_source <= {2'd0, source_ip[31:16]} + {2'd0, source_ip[15:0]};
        sum_dest <= {2'd0, dest_ip[31:16]} + {2'd0, dest_ip[15:0]};
        sum_left <= {1'b0, sum_length} + {1'b0, sum_source};
        sum_right <= sum_dest;
        sum <= {1'b0, sum_left} + {2'd0, sum_right};
        sum_folded <= {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
        checksum <= ~(sum_folded[15:0] + {15'd0, sum_folded[16]});
    end

    // headers, shifted out a byte at a time after the preamble
    localparam PREFIX_BYTES = 42;
    reg  [PREFIX_BYTES*8-1:0] prefix;
    reg  [5:0]   position;
    reg          sending;
    reg          in_header;
    reg          has_payload;
    reg          fetch_first;

    // position decodes, registered a byte ahead
    reg          at_sfd;
    reg          at_first;
    reg          at_sum_high;
    reg          at_sum_low;
    reg          at_last;
    wire [PREFIX_BYTES*8-1:0] ip_prefix = {
        dest_mac, source_mac, 16'h0800,
        8'h45, 8'h00, ip_length, ident, 16'h4000, 8'd64, 8'd17, 16'h0000,
        source_ip, dest_ip,
        source_port, dest_port, udp_length, 16'h0000};
    wire [PREFIX_BYTES*8-1:0] arp_prefix = {
        dest_mac, source_mac, 16'h0806,
        16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
        source_mac, source_ip, dest_mac, dest_ip};

    // payload words
    reg  [31:0]  word;
    reg  [1:0]   lane;
    reg  [8:0]   next_index;
    reg          last_word;
    reg  [4:0]   pad_left;
    reg  [1:0]   fcs_index;

    // byte stage
    reg  [7:0]   byte_value;
    reg          byte_enable;
    reg          byte_error;
    reg          byte_first;
    reg          byte_sfd;
    reg          byte_fcs;
    reg  [1:0]   byte_fcs_index;

    // issue a payload read
    task read_payload;
        input [8:0] index;
        begin
            if (from_reply) begin
                reply_read <= 1'b1;
                reply_addr <= {reply_base, index[6:0] + 7'd4};
            end else begin
                data_read <= 1'b1;
                data_addr <= {data_base, index};
            end
        end
    endtask

    // The rings count a release from the first clock edge after
    // configuration, before the reset reaches these registers.
    initial begin
        data_release = 1'b0;
        reply_release = 1'b0;
    end

    always @(posedge clk) begin
        data_read <= 1'b0;
        reply_read <= 1'b0;
        data_release <= 1'b0;
        reply_release <= 1'b0;
        byte_enable <= 1'b0;
        byte_error <= 1'b0;
        byte_first <= 1'b0;
        byte_sfd <= 1'b0;
        byte_fcs <= 1'b0;
        launch <= 1'b0;

        if (gap != 4'd0)
            gap <= gap - 4'd1;

        case (state)
            IDLE: begin
                load_step <= 3'd0;
                if (reply_valid && (favor_reply || !data_valid)) begin
                    from_reply <= 1'b1;
                    reply_base <= reply_slot;
                    favor_reply <= 1'b0;
                    state <= LOAD;
                end else if (data_valid) begin
                    from_reply <= 1'b0;
                    data_base <= data_slot;
                    favor_reply <= 1'b1;
                    state <= LOAD;
                end
            end

            LOAD: begin
                // read the descriptor words, three cycles of latency
                load_step <= load_step + 3'd1;
                if (load_step < 3'd4) begin
                    if (from_reply) begin
                        reply_read <= 1'b1;
                        reply_addr <= {reply_base, 5'd0, load_step[1:0]};
                    end else begin
                        data_read <= 1'b1;
                        data_addr <= {data_base, 9'd511};
                    end
                end
                if (load_step >= 3'd3)
                    load_word[load_step[1:0] - 2'd3] <= read_word;
                if (load_step == 3'd4)
                    load_arp <= from_reply && load_word[0][31:24] == KIND_ARP;
                if (load_step == 3'd5)
                    load_words <= load_arp ? 9'd0 : load_word[0][8:0];
                if (load_step == 3'd6)
                    state <= READY;
            end

            READY: begin
                // latch the frame fields
                source_mac <= local_mac;
                source_ip <= local_ip;
                if (from_reply) begin
                    is_arp <= load_arp;
                    dest_mac <= {load_word[1], load_word[2][31:16]};
                    dest_port <= load_word[2][15:0];
                    dest_ip <= load_word[3];
                    source_port <= control_port;
                    words <= load_words;
                end else begin
                    is_arp <= 1'b0;
                    dest_mac <= data_mac;
                    dest_ip <= data_ip;
                    source_port <= data_source_port;
                    dest_port <= data_dest_port;
                    words <= load_words;
                end
                udp_length <= {5'd0, load_words, 2'd0} + 16'd8;
                ip_length <= {5'd0, load_words, 2'd0} + 16'd28;
                if (gap == 4'd0) begin
                    state <= LAUNCH;
                    launch <= 1'b1;
                end else begin
                    state <= READY;
                end
            end

            LAUNCH:
                state <= PREFIX;

            PREFIX: begin
                position <= position + 6'd1;
                at_sfd <= (position == 6'd7);
                at_first <= (position == 6'd8);
                at_sum_high <= (position == 6'd32) && !is_arp;
                at_sum_low <= (position == 6'd33) && !is_arp;
                at_last <= (position == 6'd49);
                byte_enable <= 1'b1;
                byte_first <= at_first;
                if (in_header) begin
                    byte_value <= prefix[PREFIX_BYTES*8-1 -: 8];
                    prefix <= prefix << 8;
                end else begin
                    byte_value <= at_sfd ? 8'hD5 : 8'h55;
                    byte_sfd <= at_sfd;
                    in_header <= at_sfd;
                end
                if (at_sum_high)
                    byte_value <= checksum[15:8];
                if (at_sum_low)
                    byte_value <= checksum[7:0];
                fetch_first <= (position == 6'd45) && has_payload;
                if (fetch_first)
                    read_payload(9'd0);
                next_index <= 9'd1;
                last_word <= (words == 9'd1);
                lane <= 2'd0;
                if (at_last) begin
                    word <= read_word;
                    if (has_payload)
                        state <= PAYLOAD;
                    else
                        state <= PAD;
                    if (!is_arp)
                        ident <= ident + 16'd1;
                end
            end

            PAYLOAD: begin
                byte_enable <= 1'b1;
                byte_value <= word[31:24];
                word <= word << 8;
                lane <= lane + 2'd1;
                if (lane == 2'd0 && !last_word)
                    read_payload(next_index);
                if (lane == 2'd1)
                    last_word <= (next_index == words);
                if (lane == 2'd3) begin
                    word <= read_word;
                    next_index <= next_index + 9'd1;
                    if (last_word) begin
                        if (from_reply)
                            reply_release <= 1'b1;
                        else
                            data_release <= 1'b1;
                        state <= (pad_left != 5'd0) ? PAD : FCS;
                        fcs_index <= 2'd0;
                    end
                end
            end

            PAD: begin
                byte_enable <= 1'b1;
                byte_value <= 8'h00;
                pad_left <= pad_left - 5'd1;
                fcs_index <= 2'd0;
                if (pad_left == 5'd1) begin
                    state <= FCS;
                    if (is_arp && from_reply)
                        reply_release <= 1'b1;
                end
            end

            FCS: begin
                byte_enable <= 1'b1;
                byte_fcs <= 1'b1;
                byte_fcs_index <= fcs_index;
                fcs_index <= fcs_index + 2'd1;
                if (fcs_index == 2'd3) begin
                    gap <= GAP_BYTES;
                    sending <= 1'b0;
                    state <= IDLE;
                end
            end
        endcase

        // Load the headers from the latched fields. The launch register
        // marks the LAUNCH cycle, so that the constant loads of the
        // headers reset from a register and not from a state decode.
        if (launch) begin
            prefix <= is_arp ? arp_prefix : ip_prefix;
            pad_left <= (words >= 9'd5) ? 5'd0 : 5'd18 - {words[2:0], 2'd0};
            position <= 6'd1;
            at_sfd <= 1'b0;
            at_first <= 1'b0;
            at_sum_high <= 1'b0;
            at_sum_low <= 1'b0;
            at_last <= 1'b0;
            in_header <= 1'b0;
            has_payload <= (words != 9'd0);
            fetch_first <= 1'b0;
            sending <= 1'b1;
        end

        // drop the frame in flight when the crossing stops
        if (!run) begin
            if (sending) begin
                byte_enable <= 1'b1;
                byte_error <= 1'b1;
                byte_fcs <= 1'b0;
                byte_first <= 1'b0;
                gap <= GAP_BYTES;
            end
            data_release <= 1'b0;
            reply_release <= 1'b0;
            sending <= 1'b0;
            launch <= 1'b0;
            state <= IDLE;
        end

        if (rst) begin
            state <= IDLE;
            launch <= 1'b0;
            sending <= 1'b0;
            gap <= 4'd0;
            favor_reply <= 1'b0;
            ident <= 16'd0;
            byte_enable <= 1'b0;
            byte_error <= 1'b0;
            end
    end

    // CRC and RGMII output stage
    reg  [31:0] crc;
    reg         crc_started;
    wire [31:0] crc_next;

    tt_eth_crc32 frame_crc (
        .crc_in  (crc),
        .data    (byte_value),
        .crc_out (crc_next)
    );

    wire [31:0] fcs = ~crc;
    reg  [7:0]  out_byte;

    always @(*) begin
        case (byte_fcs_index)
            2'd0: out_byte = fcs[7:0];
            2'd1: out_byte = fcs[15:8];
            2'd2: out_byte = fcs[23:16];
            default: out_byte = fcs[31:24];
        endcase
        if (!byte_fcs)
            out_byte = byte_value;
    end

    // Preset the CRC while the SFD is out, to keep the preset mux off the
    // CRC logic. Every FCS follows a first byte, so the preset is harmless
    // when a stop cuts the frame after the SFD.
    always @(posedge clk) begin
        if (byte_sfd)
            crc <= 32'hFFFFFFFF;
        else if (byte_enable && !byte_fcs && (byte_first || crc_started))
            crc <= crc_next;
        txd_rise <= byte_enable ? out_byte[3:0] : 4'd0;
        txd_fall <= byte_enable ? out_byte[7:4] : 4'd0;
        tx_ctl_rise <= byte_enable;
        tx_ctl_fall <= byte_enable ^ byte_error;
        // end a frame cut by the reset with one error byte
        if (rst) begin
            txd_rise <= 4'd0;
            txd_fall <= 4'd0;
            tx_ctl_rise <= tx_ctl_rise && tx_ctl_fall;
            tx_ctl_fall <= 1'b0;
        end
    end

    // start the CRC at the destination address
    always @(posedge clk) begin
        if (byte_first)
            crc_started <= 1'b1;
        else if (byte_fcs)
            crc_started <= 1'b0;
        if (rst)
            crc_started <= 1'b0;
    end

endmodule
