// RGMII transmit capture

`timescale 1ps / 1ps

module tb_rgmii_capture #(
    parameter FILE = "frames.txt"
) (
    input wire       clk,
    input wire [3:0] txd_rise,
    input wire [3:0] txd_fall,
    input wire       tx_ctl_rise,
    input wire       tx_ctl_fall,
    input wire       enable,
    output reg [31:0] frames,
    output reg [31:0] errors
);

    integer       file;
    integer       length;
    reg [7:0]     bytes [0:2047];
    reg           active;
    reg           bad;
    time          start;
    integer       i;

    initial begin
        file = $fopen(FILE, "w");
        frames = 0;
        errors = 0;
        active = 1'b0;
        bad = 1'b0;
        length = 0;
    end

    // Collect one byte per cycle while TX_EN is high
    always @(posedge clk) if (enable) begin
        if (tx_ctl_rise) begin
            if (!active) begin
                length = 0;
                bad = 1'b0;
                start = $time;
            end
            active = 1'b1;
            if (tx_ctl_fall != tx_ctl_rise)
                bad = 1'b1;
            if (length < 2048)
                bytes[length] = {txd_fall, txd_rise};
            length = length + 1;
        end else if (active) begin
            active = 1'b0;
            frames = frames + 1;
            if (bad || length > 2048) begin
                errors = errors + 1;
                $fdisplay(file, "E %0d %0d", start, length);
            end else begin
                $fwrite(file, "F %0d ", start);
                for (i = 0; i < length; i = i + 1)
                    $fwrite(file, "%02x", bytes[i]);
                $fwrite(file, "\n");
            end
            $fflush(file);
        end
    end

endmodule
