// Packer and MAC register block

// Keep this block whole, so that its address decode is not merged with the
// identical decode of another block across the die
(* keep_hierarchy *)
module tt_packer_regs (
    input  wire        clk,
    input  wire        rst,

    // register block
    input  wire        reg_sel,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output reg         clamp_event,

    // settings
    output reg  [47:0] local_mac,
    output reg  [31:0] local_ip,
    output reg  [47:0] data_mac,
    output reg  [31:0] data_ip,
    output reg  [15:0] data_source_port,
    output reg  [15:0] data_dest_port,
    output reg  [15:0] control_port,
    output reg  [10:0] flush_cycles,

    // events to count
    input  wire        packet_event,
    input  wire        record_event,
    input  wire        marker_event,
    input  wire        stall_event,
    input  wire [4:0]  tx_drops,
    input  wire        fcs_error_event,
    input  wire        arp_event,
    input  wire        command_event,
    input  wire        malformed_event,
    input  wire        rx_drop_event,
    input  wire        full_event,
    input  wire [2:0]  command_drops,
    input  wire [2:0]  reply_drops,
    input  wire        stale_event
);

    localparam [47:0] LOCAL_MAC_RESET = 48'h025454000001;
    localparam [31:0] LOCAL_IP_RESET = 32'h0A000002;
    localparam [47:0] DATA_MAC_RESET = 48'hFFFFFFFFFFFF;
    localparam [31:0] DATA_IP_RESET = 32'h0A000001;
    localparam [15:0] DATA_PORT_RESET = 16'd21588;
    localparam [15:0] CONTROL_PORT_RESET = 16'd21589;
    localparam [10:0] FLUSH_MIN = 11'd16;
    localparam [10:0] FLUSH_MAX = 11'd1200;

    // high halves held until their low half is written
    reg  [15:0] local_mac_high;
    reg  [15:0] data_mac_high;

    localparam COUNTERS = 14;
    localparam [7:0] FIRST_COUNTER = 8'd9;

    // Counters live in distributed RAM. A scanner visits one counter per
    // cycle and adds the events collected since its last visit, so a
    // counter shows an event within 32 cycles. A bus read of a counter
    // takes the RAM read port for a cycle and holds the scanner.
    reg  [31:0] counter_ram [0:15];
    reg  [5:0]  pending [0:15];
    wire [5:0]  add [0:15];
    reg  [3:0]  scan;
    reg         sweeping;
    reg         update;
    reg  [3:0]  update_index;
    reg  [31:0] update_value;
    reg  [5:0]  update_add;
    integer     i;

    assign add[0] = {5'd0, packet_event};
    assign add[1] = {5'd0, record_event};
    assign add[2] = {5'd0, marker_event};
    assign add[3] = {5'd0, stall_event};
    assign add[4] = {1'b0, tx_drops};
    assign add[5] = {5'd0, fcs_error_event};
    assign add[6] = {5'd0, arp_event};
    assign add[7] = {5'd0, command_event};
    assign add[8] = {5'd0, malformed_event};
    assign add[9] = {5'd0, rx_drop_event};
    assign add[10] = {5'd0, full_event};
    assign add[11] = {3'd0, command_drops};
    assign add[12] = {3'd0, reply_drops};
    assign add[13] = {5'd0, stale_event};
    assign add[14] = 6'd0;
    assign add[15] = 6'd0;

    wire       request = reg_sel && !reg_ack;
    wire [3:0] counter_offset = reg_addr[3:0] - FIRST_COUNTER[3:0];
    wire       counter_access = (reg_addr >= FIRST_COUNTER)
                                && (reg_addr < FIRST_COUNTER + COUNTERS);
    wire       counter_read = request && counter_access && !reg_write && !sweeping;
    wire [3:0] read_index = counter_read ? counter_offset : scan;
    wire [31:0] read_value = counter_ram[read_index];
    wire       visit = !counter_read;

    // write back the visited counter, or zero it after reset
    always @(posedge clk)
        if (sweeping)
            counter_ram[scan] <= 32'd0;
        else if (update)
            counter_ram[update_index] <= update_value + {26'd0, update_add};

    // visit the next counter and collect events
    always @(posedge clk) begin
        update <= visit && !sweeping;
        update_index <= scan;
        update_value <= read_value;
        update_add <= pending[scan];
        if (visit)
            scan <= scan + 4'd1;
        if (sweeping && scan == 4'd15)
            sweeping <= 1'b0;
        // Keep the events of the sweep, so that the drops that a core reset
        // counts as it ends are added once the sweep has passed.
        for (i = 0; i < 16; i = i + 1)
            if (visit && scan == i[3:0] && !sweeping)
                pending[i] <= add[i];
            else
                pending[i] <= pending[i] + add[i];
        if (rst) begin
            scan <= 4'd0;
            sweeping <= 1'b1;
            update <= 1'b0;
            for (i = 0; i < 16; i = i + 1)
                pending[i] <= 6'd0;
        end
    end

    // serve a request, a counter read once the sweep is done
    always @(posedge clk) begin
        reg_ack <= request && !(counter_access && !reg_write && sweeping);
        clamp_event <= 1'b0;

        if (request) begin
            reg_rdata <= 32'd0;
            if (reg_write) begin
                case (reg_addr)
                    8'd0: local_mac_high <= reg_wdata[15:0];
                    8'd1: local_mac <= {local_mac_high, reg_wdata};
                    8'd2: local_ip <= reg_wdata;
                    8'd3: data_mac_high <= reg_wdata[15:0];
                    8'd4: data_mac <= {data_mac_high, reg_wdata};
                    8'd5: data_ip <= reg_wdata;
                    8'd6: {data_source_port, data_dest_port} <= reg_wdata;
                    8'd7: control_port <= reg_wdata[15:0];
                    8'd8:
                        if (reg_wdata < {21'd0, FLUSH_MIN}) begin
                            flush_cycles <= FLUSH_MIN;
                            clamp_event <= 1'b1;
                        end else if (reg_wdata > {21'd0, FLUSH_MAX}) begin
                            flush_cycles <= FLUSH_MAX;
                            clamp_event <= 1'b1;
                        end else begin
                            flush_cycles <= reg_wdata[10:0];
                        end
                    default: ;
                endcase
            end else begin
                case (reg_addr)
                    8'd0: reg_rdata <= {16'd0, local_mac_high};
                    8'd1: reg_rdata <= local_mac[31:0];
                    8'd2: reg_rdata <= local_ip;
                    8'd3: reg_rdata <= {16'd0, data_mac_high};
                    8'd4: reg_rdata <= data_mac[31:0];
                    8'd5: reg_rdata <= data_ip;
                    8'd6: reg_rdata <= {data_source_port, data_dest_port};
                    8'd7: reg_rdata <= {16'd0, control_port};
                    8'd8: reg_rdata <= {21'd0, flush_cycles};
                    default:
                        if (counter_access)
                            reg_rdata <= read_value;
                endcase
            end
        end

        if (rst) begin
            reg_ack <= 1'b0;
            clamp_event <= 1'b0;
            local_mac <= LOCAL_MAC_RESET;
            local_mac_high <= LOCAL_MAC_RESET[47:32];
            local_ip <= LOCAL_IP_RESET;
            data_mac <= DATA_MAC_RESET;
            data_mac_high <= DATA_MAC_RESET[47:32];
            data_ip <= DATA_IP_RESET;
            data_source_port <= DATA_PORT_RESET;
            data_dest_port <= DATA_PORT_RESET;
            control_port <= CONTROL_PORT_RESET;
            flush_cycles <= FLUSH_MAX;
        end
    end

endmodule
