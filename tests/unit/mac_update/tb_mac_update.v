// MAC address update testbench

`timescale 1ps / 1ps

module tb_mac_update;

    localparam [7:0] LOCAL_MAC_HIGH = 8'd0;
    localparam [7:0] LOCAL_MAC_LOW  = 8'd1;
    localparam [7:0] DEST_MAC_HIGH  = 8'd3;
    localparam [7:0] DEST_MAC_LOW   = 8'd4;
    localparam [7:0] FLUSH_TIME     = 8'd8;

    reg clk_core = 1'b0;
    reg clk_eth_tx = 1'b0;
    reg clk_eth_rx = 1'b0;
    always #6666 clk_core = ~clk_core;
    always #4000 clk_eth_tx = ~clk_eth_tx;
    always #4000 clk_eth_rx = ~clk_eth_rx;

    reg rst_core = 1'b1;
    reg rst_eth_tx = 1'b1;
    reg rst_eth_rx = 1'b1;

    reg         in_valid = 1'b0;
    wire        in_ready;
    reg  [47:0] in_slot = 48'd1000;
    reg  [4:0]  in_channel = 5'd0;
    reg  [16:0] in_fine = 17'd0;
    wire [15:0] stream_sequence;
    reg         reg_sel = 1'b0;
    reg         reg_write = 1'b0;
    reg  [7:0]  reg_addr = 8'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [31:0] frames, frame_errors;

    tb_eth_group #(.FILE("frames.txt")) dut (
        .clk_core(clk_core), .rst_core(rst_core),
        .clk_eth_tx(clk_eth_tx), .rst_eth_tx(rst_eth_tx),
        .clk_eth_rx(clk_eth_rx), .rst_eth_rx(rst_eth_rx),
        .in_valid(in_valid), .in_ready(in_ready), .in_slot(in_slot),
        .in_channel(in_channel), .in_fine(in_fine),
        .counter_clear(1'b0), .live_mask(4'b1111),
        .stream_sequence(stream_sequence),
        .reg_sel(reg_sel), .reg_write(reg_write), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
        .frames(frames), .frame_errors(frame_errors)
    );

    // Offer a tag in about one cycle of eight, so data packets never stop
    integer seed = 11;
    always @(posedge clk_core) begin
        if (in_valid && in_ready) begin
            in_valid <= 1'b0;
            in_slot <= in_slot + 48'd1;
            in_fine <= in_fine + 17'd1;
        end else if (!in_valid && !rst_core && ($unsigned($random(seed)) % 8) == 0) begin
            in_valid <= 1'b1;
        end
    end

    integer log;
    integer errors = 0;
    integer trial;
    integer gap;
    reg [31:0] value;
    reg [15:0] high;
    reg [31:0] low;

    // Access one packer register and log a write with its acknowledge time
    task access(input write, input [7:0] word, input [31:0] data);
    begin
        @(posedge clk_core);
        reg_sel <= 1'b1;
        reg_write <= write;
        reg_addr <= word;
        reg_wdata <= data;
        @(posedge clk_core);
        while (!reg_ack) @(posedge clk_core);
        value = reg_rdata;
        reg_sel <= 1'b0;
        reg_write <= 1'b0;
        if (write)
            $fdisplay(log, "W %0d %0d %0d", word, data, $time);
    end
    endtask

    task expect_read(input [7:0] word, input [31:0] expected);
    begin
        access(1'b0, word, 32'd0);
        if (value !== expected) begin
            $display("FAIL: register word %0d reads 0x%08x, expected 0x%08x", word, value, expected);
            errors = errors + 1;
        end
    end
    endtask

    task idle(input integer cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    task reset_core;
    begin
        @(posedge clk_core);
        rst_core <= 1'b1;
        $fdisplay(log, "R %0d", $time);
        idle(20);
        rst_core <= 1'b0;
        idle(200);
        access(1'b1, FLUSH_TIME, 32'd64);
    end
    endtask

    initial begin
        log = $fopen("writes.txt", "w");
        idle(20);
        rst_core <= 1'b0;
        rst_eth_tx <= 1'b0;
        rst_eth_rx <= 1'b0;
        idle(200);
        access(1'b1, FLUSH_TIME, 32'd64);
        while (frames < 3) @(posedge clk_core);

        // Both halves in order, at every distance from a frame start
        $display("[mac-update] high then low half, 120 times, with data frames flowing");
        for (trial = 1; trial <= 120; trial = trial + 1) begin
            high = {trial[7:0], 8'h5A};
            low = {8'hA5, trial[7:0], 16'h0100} + trial;
            gap = $unsigned($random(seed)) % 160;
            if (trial % 2) begin
                access(1'b1, LOCAL_MAC_HIGH, {16'd0, high});
                expect_read(LOCAL_MAC_HIGH, {16'd0, high});
                idle(gap);
                access(1'b1, LOCAL_MAC_LOW, low);
            end else begin
                access(1'b1, DEST_MAC_HIGH, {16'd0, high});
                idle(gap);
                access(1'b1, DEST_MAC_LOW, low);
                expect_read(DEST_MAC_HIGH, {16'd0, high});
            end
            idle(40 + $unsigned($random(seed)) % 120);
        end

        // A low half alone keeps the high half in use
        $display("[mac-update] low half alone, high half alone");
        access(1'b1, LOCAL_MAC_LOW, 32'h0BADCAFE);
        idle(400);
        access(1'b1, DEST_MAC_LOW, 32'h0C0FFEE0);
        idle(400);

        // A high half alone changes nothing that is sent
        access(1'b1, LOCAL_MAC_HIGH, 32'h0000_7E57);
        idle(600);
        access(1'b1, DEST_MAC_HIGH, 32'h0000_7E58);
        idle(600);

        // A core reset drops a held high half
        $display("[mac-update] held high half across a core reset");
        access(1'b1, LOCAL_MAC_HIGH, 32'h0000_1234);
        reset_core;
        expect_read(LOCAL_MAC_HIGH, 32'h0000_0254);
        access(1'b1, LOCAL_MAC_LOW, 32'h5678_9ABC);
        idle(3000);

        $fdisplay(log, "E %0d %0d", errors, $time);
        $fclose(log);
        $display("[mac-update] %0d frames, %0d with TX_ER, %0d errors", frames, frame_errors, errors);
        $finish;
    end

endmodule
