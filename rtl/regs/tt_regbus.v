// Register bus decoder

module tt_regbus #(
    parameter SYSTEM_WORDS = 11,
    parameter LINK_WORDS = 64,
    parameter CALIBRATION_WORDS = 64,
    parameter DRIFT_WORDS = 256,
    parameter QUEUE_WORDS = 256,
    parameter PACKER_WORDS = 23,
    parameter BINNER_WORDS = 64,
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
    // 11 packer, 12-15 binner k, each with its own copy of the request
    output wire [15:0]  reg_sel,
    output wire [15:0]  reg_write,
    output wire [127:0] reg_addr,
    output wire [511:0] reg_wdata,
    input  wire [15:0]  reg_ack,
    input  wire [511:0] reg_rdata,

    output reg          unmapped_event,
    output reg          timeout_event
);

    localparam [1:0] STATUS_OK = 2'd0, STATUS_UNMAPPED = 2'd1, STATUS_TIMEOUT = 2'd2;

    // Edges that an acknowledge takes through its stage and group to the
    // response
    localparam RETURN_CYCLES = 3;

    // decode the byte address
    wire [3:0]  group = req_addr[15:12];
    wire [3:0]  unit = req_addr[11:8];
    wire [7:0]  word = req_addr[9:2];
    wire [5:0]  unit_word = req_addr[7:2];
    wire [31:0] word_index = {24'd0, word};
    wire [31:0] unit_index = {26'd0, unit_word};
    wire        aligned = (req_addr[1:0] == 2'b00);
    wire        single = (req_addr[11:10] == 2'b00);
    reg  [15:0] hit;
    reg  [7:0]  hit_addr;

    always @(*) begin
        hit = 16'd0;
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
            4'h6: begin
                hit_addr = {2'b00, unit_word};
                if (unit < 4'd4)
                    hit[4'd12 + {2'd0, unit[1:0]}] = unit_index < BINNER_WORDS;
            end
            default: ;
        endcase
        if (!aligned)
            hit = 16'd0;
    end

    // one request at a time
    reg         busy;
    reg  [12:0] wait_cycles;
    reg  [15:0] start;
    reg         cancel;
    reg         request_write;
    reg  [7:0]  request_addr;
    reg  [31:0] request_wdata;

    // one stage per block
    wire [15:0]  stage_ack;
    wire [511:0] stage_rdata;

    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : stage
            tt_reg_stage block_stage (
                .clk       (clk),
                .rst       (rst),
                .start     (start[b]),
                .cancel    (cancel),
                .write     (request_write),
                .addr      (request_addr),
                .wdata     (request_wdata),
                .ack       (stage_ack[b]),
                .rdata     (stage_rdata[32*b +: 32]),
                .reg_sel   (reg_sel[b]),
                .reg_write (reg_write[b]),
                .reg_addr  (reg_addr[8*b +: 8]),
                .reg_wdata (reg_wdata[32*b +: 32]),
                .reg_ack   (reg_ack[b]),
                .reg_rdata (reg_rdata[32*b +: 32])
            );
        end
    endgenerate

    // Merge the returns in four registered groups of four blocks: the shared
    // blocks, the links and calibration units of lanes 0 and 1, those of lanes
    // 2 and 3, and the binners. Four inputs fit one LUT per bit. A stage
    // returns zero data unless it acknowledges a read, so the merge is a
    // plain OR.
    localparam [15:0] SHARED_BLOCKS = 16'b0000_1110_0000_0001;
    localparam [15:0] LANE01_BLOCKS = 16'b0000_0000_0110_0110;
    localparam [15:0] LANE23_BLOCKS = 16'b0000_0001_1001_1000;
    localparam [15:0] BINNER_BLOCKS = 16'b1111_0000_0000_0000;
    localparam [63:0] GROUP_BLOCKS = {BINNER_BLOCKS, LANE23_BLOCKS, LANE01_BLOCKS, SHARED_BLOCKS};

    reg  [3:0]   merged_ack;
    reg  [127:0] merged_rdata;
    reg  [3:0]   group_ack;
    reg  [127:0] group_rdata;
    integer      group_index, block_index;

    always @(*) begin
        merged_ack = 4'd0;
        merged_rdata = 128'd0;
        for (group_index = 0; group_index < 4; group_index = group_index + 1)
            for (block_index = 0; block_index < 16; block_index = block_index + 1)
                if (GROUP_BLOCKS[16*group_index + block_index]) begin
                    merged_ack[group_index] = merged_ack[group_index] | stage_ack[block_index];
                    merged_rdata[32*group_index +: 32] = merged_rdata[32*group_index +: 32]
                                                       | stage_rdata[32*block_index +: 32];
                end
    end

    always @(posedge clk) begin
        group_ack <= merged_ack;
        group_rdata <= merged_rdata;
        if (rst)
            group_ack <= 4'd0;
    end

    wire        returned = group_ack != 4'd0;
    wire [31:0] returned_data = group_rdata[31:0] | group_rdata[63:32] | group_rdata[95:64] | group_rdata[127:96];

    assign req_ready = !busy && !rst;

    always @(posedge clk) begin
        start <= 16'd0;
        cancel <= 1'b0;
        rsp_valid <= 1'b0;
        unmapped_event <= 1'b0;
        timeout_event <= 1'b0;

        if (!busy) begin
            if (req_valid && req_ready) begin
                if (hit == 16'd0) begin
                    // answer a hole at once
                    rsp_valid <= 1'b1;
                    rsp_rdata <= 32'd0;
                    rsp_status <= STATUS_UNMAPPED;
                    unmapped_event <= 1'b1;
                end else begin
                    start <= hit;
                    request_write <= req_write;
                    request_addr <= hit_addr;
                    request_wdata <= req_wdata;
                    wait_cycles <= 13'd0;
                    busy <= 1'b1;
                end
            end
        end else if (returned) begin
            rsp_valid <= 1'b1;
            rsp_rdata <= returned_data;
            rsp_status <= STATUS_OK;
            busy <= 1'b0;
        end else if ({19'd0, wait_cycles} == TIMEOUT_CYCLES - 1 + RETURN_CYCLES) begin
            rsp_valid <= 1'b1;
            rsp_rdata <= 32'd0;
            rsp_status <= STATUS_TIMEOUT;
            timeout_event <= 1'b1;
            busy <= 1'b0;
        end else begin
            wait_cycles <= wait_cycles + 13'd1;

            // Drop the select after the block has held it TIMEOUT_CYCLES
            // cycles, then wait for an acknowledge already on its way back.
            // A later acknowledge is ignored at the stage, whose select is
            // low by then.
            if ({19'd0, wait_cycles} == TIMEOUT_CYCLES - 1)
                cancel <= 1'b1;
        end

        if (rst) begin
            busy <= 1'b0;
            start <= 16'd0;
            cancel <= 1'b0;
            rsp_valid <= 1'b0;
            unmapped_event <= 1'b0;
            timeout_event <= 1'b0;
        end
    end

endmodule
