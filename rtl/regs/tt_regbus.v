// Register bus decoder

module tt_regbus #(
    parameter SYSTEM_WORDS = 11,
    parameter LINK_WORDS = 64,
    parameter CALIBRATION_WORDS = 64,
    parameter DRIFT_WORDS = 256,
    parameter QUEUE_WORDS = 256,
    parameter PACKER_WORDS = 23,
    parameter TIMEOUT_CYCLES = 4096
) (
    input  wire         clk,
    input  wire         rst,

    // master side
    input  wire         req_valid,
    output wire         req_ready,
    input  wire         req_write,
    input  wire [15:0]  req_addr,
    input  wire [31:0]  req_wdata,
    output reg          rsp_valid,
    output reg  [31:0]  rsp_rdata,
    output reg  [1:0]   rsp_status,

    // blocks: 0 system, 1-4 link k, 5-8 calibration k, 9 drift, 10 queue,
    // 11 packer
    output reg  [11:0]  reg_sel,
    output reg          reg_write,
    output reg  [7:0]   reg_addr,
    output reg  [31:0]  reg_wdata,
    input  wire [11:0]  reg_ack,
    input  wire [383:0] reg_rdata,

    output reg          unmapped_event,
    output reg          timeout_event
);

    localparam [1:0] STATUS_OK = 2'd0, STATUS_UNMAPPED = 2'd1, STATUS_TIMEOUT = 2'd2;

    // decode the byte address
    wire [3:0]  group = req_addr[15:12];
    wire [3:0]  unit = req_addr[11:8];
    wire [7:0]  word = req_addr[9:2];
    wire [5:0]  unit_word = req_addr[7:2];
    wire [31:0] word_index = {24'd0, word};
    wire [31:0] unit_index = {26'd0, unit_word};
    wire        aligned = (req_addr[1:0] == 2'b00);
    wire        single = (req_addr[11:10] == 2'b00);
    reg  [11:0] hit;
    reg  [7:0]  hit_addr;

    always @(*) begin
        hit = 12'd0;
        hit_addr = word;
        case (group)
            4'h0: hit[0] = single && word_index < SYSTEM_WORDS;
            4'h1: begin
                hit_addr = {2'b00, unit_word};
                if (unit < 4'd4)
                    hit[1 + unit[1:0]] = unit_index < LINK_WORDS;
            end
            4'h2: begin
                hit_addr = {2'b00, unit_word};
                if (unit < 4'd4)
                    hit[5 + unit[1:0]] = unit_index < CALIBRATION_WORDS;
            end
            4'h3: hit[9] = single && word_index < DRIFT_WORDS;
            4'h4: hit[10] = single && word_index < QUEUE_WORDS;
            4'h5: hit[11] = single && word_index < PACKER_WORDS;
            default: ;
        endcase
        if (!aligned)
            hit = 12'd0;
    end

    // one request at a time
    reg         busy;
    reg  [12:0] wait_cycles;
    wire [11:0] acked = reg_ack & reg_sel;
    reg  [31:0] acked_data;
    integer     i;

    always @(*) begin
        acked_data = 32'd0;
        for (i = 0; i < 12; i = i + 1)
            if (acked[i])
                acked_data = acked_data | reg_rdata[32*i +: 32];
    end

    assign req_ready = !busy && !rst;

    always @(posedge clk) begin
        rsp_valid <= 1'b0;
        unmapped_event <= 1'b0;
        timeout_event <= 1'b0;

        if (!busy) begin
            if (req_valid && req_ready) begin
                if (hit == 12'd0) begin
                    // answer a hole at once
                    rsp_valid <= 1'b1;
                    rsp_rdata <= 32'd0;
                    rsp_status <= STATUS_UNMAPPED;
                    unmapped_event <= 1'b1;
                end else begin
                    reg_sel <= hit;
                    reg_write <= req_write;
                    reg_addr <= hit_addr;
                    reg_wdata <= req_wdata;
                    wait_cycles <= 13'd0;
                    busy <= 1'b1;
                end
            end
        end else if (acked != 12'd0) begin
            rsp_valid <= 1'b1;
            rsp_rdata <= reg_write ? 32'd0 : acked_data;
            rsp_status <= STATUS_OK;
            reg_sel <= 12'd0;
            busy <= 1'b0;
        end else if ({19'd0, wait_cycles} == TIMEOUT_CYCLES - 1) begin
            // A late acknowledge from this block is ignored, because its
            // select is already low.
            rsp_valid <= 1'b1;
            rsp_rdata <= 32'd0;
            rsp_status <= STATUS_TIMEOUT;
            timeout_event <= 1'b1;
            reg_sel <= 12'd0;
            busy <= 1'b0;
        end else begin
            wait_cycles <= wait_cycles + 13'd1;
        end

        if (rst) begin
            busy <= 1'b0;
            reg_sel <= 12'd0;
            rsp_valid <= 1'b0;
            unmapped_event <= 1'b0;
            timeout_event <= 1'b0;
        end
    end

endmodule
