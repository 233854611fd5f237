// Size probe

module size_probe (
    input  wire        clk,
    input  wire        write,
    input  wire [3:0]  small_addr,
    input  wire [3:0]  small_data,
    input  wire [8:0]  large_addr,
    input  wire [17:0] large_data,
    output reg  [15:0] count,
    output wire [3:0]  small_out,
    output reg  [17:0] large_out
);

    reg [3:0]  small [0:15];
    reg [17:0] large [0:511];

    // count on a carry chain
    always @(posedge clk)
        count <= count + 16'd1;

    // distributed RAM
    always @(posedge clk)
        if (write)
            small[small_addr] <= small_data;

    assign small_out = small[small_addr];

    // block RAM
    always @(posedge clk) begin
        if (write)
            large[large_addr] <= large_data;
        large_out <= large[large_addr];
    end

endmodule
