// System register block

// Keep this block whole, so that its address decode is not merged with the
// identical decode of another block across the die
(* keep_hierarchy *)
module tt_sys_regs (
    input  wire        clk,
    input  wire        rst,

    // register block
    input  wire        reg_sel,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    // status
    input  wire        pll_locked,
    input  wire [3:0]  link_locked,
    input  wire [3:0]  link_live,
    input  wire [47:0] slot_count,
    input  wire [15:0] stream_sequence,

    // events to count
    input  wire [15:0] clamp_events,
    input  wire        unmapped_event,
    input  wire        timeout_event,

    // requests, one cycle each
    output reg         counter_clear_request,
    output reg         core_reset_request,
    output reg         eth_tx_reset_request,
    output reg         eth_rx_reset_request,
    output reg  [3:0]  link_reset_request
);

    localparam [31:0] IDENTITY = 32'h54544147;
    localparam [31:0] VERSION = 32'h00010000;

    localparam [7:0] IDENTITY_WORD = 8'd0, VERSION_WORD = 8'd1,
                     CONTROL_WORD = 8'd2, STATUS_WORD = 8'd3,
                     SLOT_LOW_WORD = 8'd4, SLOT_HIGH_WORD = 8'd5,
                     CLAMP_WORD = 8'd6, UNMAPPED_WORD = 8'd7,
                     TIMEOUT_WORD = 8'd8, STREAM_WORD = 8'd9,
                     SCRATCH_WORD = 8'd10;

    reg [15:0] slot_high;
    reg [31:0] clamp_count;
    reg [31:0] unmapped_count;
    reg [31:0] timeout_count;
    reg [31:0] scratch;
    reg [4:0]  clamp_sum;
    integer    i;

    // Synchronize the PLL lock flag. The flops have no reset, so that they
    // follow LOCK while it holds the core in reset.
    (* async_reg = "true" *) reg lock_meta;
    (* async_reg = "true" *) reg lock_seen;

    initial begin
        lock_meta = 1'b0;
        lock_seen = 1'b0;
    end

    always @(posedge clk) begin
        lock_meta <= pll_locked;
        lock_seen <= lock_meta;
    end

    always @(*) begin
        clamp_sum = 5'd0;
        for (i = 0; i < 16; i = i + 1)
            clamp_sum = clamp_sum + {4'd0, clamp_events[i]};
    end

    // count events
    always @(posedge clk) begin
        clamp_count <= clamp_count + {27'd0, clamp_sum};
        if (unmapped_event)
            unmapped_count <= unmapped_count + 32'd1;
        if (timeout_event)
            timeout_count <= timeout_count + 32'd1;
        if (rst) begin
            clamp_count <= 32'd0;
            unmapped_count <= 32'd0;
            timeout_count <= 32'd0;
        end
    end

    // serve a request in one cycle
    wire request = reg_sel && !reg_ack;

    always @(posedge clk) begin
        reg_ack <= request;
        counter_clear_request <= 1'b0;
        core_reset_request <= 1'b0;
        eth_tx_reset_request <= 1'b0;
        eth_rx_reset_request <= 1'b0;
        link_reset_request <= 4'd0;

        if (request) begin
            reg_rdata <= 32'd0;
            if (reg_write) begin
                case (reg_addr)
                    CONTROL_WORD: begin
                        counter_clear_request <= reg_wdata[0];
                        core_reset_request <= reg_wdata[3];
                        eth_tx_reset_request <= reg_wdata[1];
                        eth_rx_reset_request <= reg_wdata[2];
                        link_reset_request <= reg_wdata[7:4];
                    end
                    SCRATCH_WORD: scratch <= reg_wdata;
                    default: ;
                endcase
            end else begin
                case (reg_addr)
                    IDENTITY_WORD: reg_rdata <= IDENTITY;
                    VERSION_WORD: reg_rdata <= VERSION;
                    STATUS_WORD: reg_rdata <= {16'd0, link_live, link_locked, 7'd0, lock_seen};
                    SLOT_LOW_WORD: begin
                        reg_rdata <= slot_count[31:0];
                        slot_high <= slot_count[47:32];
                    end
                    SLOT_HIGH_WORD: reg_rdata <= {16'd0, slot_high};
                    CLAMP_WORD: reg_rdata <= clamp_count;
                    UNMAPPED_WORD: reg_rdata <= unmapped_count;
                    TIMEOUT_WORD: reg_rdata <= timeout_count;
                    STREAM_WORD: reg_rdata <= {16'd0, stream_sequence};
                    SCRATCH_WORD: reg_rdata <= scratch;
                    default: ;
                endcase
            end
        end

        if (rst) begin
            reg_ack <= 1'b0;
            slot_high <= 16'd0;
            scratch <= 32'd0;
            counter_clear_request <= 1'b0;
            core_reset_request <= 1'b0;
            eth_tx_reset_request <= 1'b0;
            eth_rx_reset_request <= 1'b0;
            link_reset_request <= 4'd0;
        end
    end

endmodule
