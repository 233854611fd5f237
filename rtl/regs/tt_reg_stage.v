// Register bus stage

module tt_reg_stage (
    input  wire        clk,
    input  wire        rst,

    // bus side
    input  wire        start,
    input  wire        cancel,
    input  wire        write,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    output reg         ack,
    output reg  [31:0] rdata,

    // block side
    output reg         reg_sel,
    output reg         reg_write,
    output reg  [7:0]  reg_addr,
    output reg  [31:0] reg_wdata,
    input  wire        reg_ack,
    input  wire [31:0] reg_rdata
);

    // The select falls on the edge that samples the block's acknowledge,
    // exactly as the block expects. Clearing it from the bus instead would
    // leave it high for the return delay and start a second access.
    always @(posedge clk) begin
        if (start) begin
            reg_sel <= 1'b1;
            reg_write <= write;
            reg_addr <= addr;
            reg_wdata <= wdata;
        end else if (reg_ack || cancel) begin
            reg_sel <= 1'b0;
        end

        // return the acknowledge and the read data
        ack <= reg_sel && reg_ack;
        rdata <= (reg_sel && reg_ack && !reg_write) ? reg_rdata : 32'd0;

        if (rst) begin
            reg_sel <= 1'b0;
            ack <= 1'b0;
        end
    end

endmodule
