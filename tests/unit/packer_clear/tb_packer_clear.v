// Packer counter clear testbench

`timescale 1ps / 1ps

module tb_packer_clear;

    localparam [7:0] FLUSH_TIME_WORD = 8'd8;
    localparam HOLD_CYCLES = 1725;

    reg clk_core = 1'b0;
    reg clk_eth_tx = 1'b0;
    reg clk_eth_rx = 1'b0;
    reg tx_running = 1'b1;
    always #6666 clk_core = ~clk_core;
    always #4000 if (tx_running) clk_eth_tx = ~clk_eth_tx;
    always #4000 clk_eth_rx = ~clk_eth_rx;

    reg rst_core = 1'b1;
    reg rst_eth_tx = 1'b1;
    reg rst_eth_rx = 1'b1;

    reg         in_valid = 1'b0;
    wire        in_ready;
    reg  [47:0] in_slot = 48'd0;
    reg  [4:0]  in_channel = 5'd0;
    reg  [16:0] in_fine = 17'd0;
    reg         counter_clear = 1'b0;
    reg  [3:0]  live_mask = 4'b1011;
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
        .counter_clear(counter_clear), .live_mask(live_mask),
        .stream_sequence(stream_sequence),
        .reg_sel(reg_sel), .reg_write(reg_write), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
        .frames(frames), .frame_errors(frame_errors)
    );

    integer log;
    integer seed = 7;
    integer serial = 0;
    integer clears = 0;
    integer stalled = 0;
    integer wait_cycles;
    integer d;
    reg [47:0] next_slot;

    // Write one packer register through the block port
    task write_register(input [7:0] word, input [31:0] value);
    begin
        @(posedge clk_core);
        reg_sel <= 1'b1;
        reg_write <= 1'b1;
        reg_addr <= word;
        reg_wdata <= value;
        @(posedge clk_core);
        while (!reg_ack) @(posedge clk_core);
        reg_sel <= 1'b0;
        reg_write <= 1'b0;
    end
    endtask

    // Log the tag taken at this edge
    task log_transfer;
    begin
        $fdisplay(log, "T %0d %0d %0d %0d %0d", serial, clears, in_slot, in_channel, in_fine);
        serial = serial + 1;
    end
    endtask

    // Advance one core cycle, logging a transfer and offering the next tag
    task drain_cycle(input integer percent);
    begin
        @(posedge clk_core);
        if (in_valid && in_ready) begin
            log_transfer;
            in_valid <= 1'b0;
            stalled = 0;
        end else if (in_valid) begin
            stalled = stalled + 1;
        end
        if (!(in_valid && !in_ready) && ($unsigned($random(seed)) % 100) < percent) begin
            if (($unsigned($random(seed)) % 64) == 0)
                next_slot = next_slot + 700;
            else
                next_slot = next_slot + ($unsigned($random(seed)) % 3);
            in_valid <= 1'b1;
            in_slot <= next_slot;
            in_channel <= serial[4:0];
            in_fine <= serial[16:0];
        end
    end
    endtask

    // Issue a clear: the drain withdraws its offer and the time base restarts.
    // The drain sends nothing in the 1,725 cycles (23 us) after a global clear
    // because C is not yet valid, so the testbench waits as long.
    task clear;
    begin
        @(posedge clk_core);
        if (in_valid && in_ready) begin
            log_transfer;
        end
        in_valid <= 1'b0;
        counter_clear <= 1'b1;
        clears = clears + 1;
        @(posedge clk_core);
        counter_clear <= 1'b0;
        repeat (HOLD_CYCLES - 1) @(posedge clk_core);
        $fdisplay(log, "C %0d %0d", clears, stream_sequence);
        next_slot = 48'd40 + ($unsigned($random(seed)) % 300);
        stalled = 0;
    end
    endtask

    initial begin
        log = $fopen("tags.txt", "w");
        if ($value$plusargs("seed=%d", seed))
            $display("[packer-clear] seed %0d", seed);
        next_slot = 48'h0000_FFFF_FF00;

        // Reset every domain
        repeat (20) @(posedge clk_core);
        rst_core <= 1'b0;
        rst_eth_tx <= 1'b0;
        rst_eth_rx <= 1'b0;
        repeat (200) @(posedge clk_core);
        write_register(FLUSH_TIME_WORD, 32'd300);
        $fdisplay(log, "C 0 %0d", stream_sequence);

        // Open stream with a back-to-back burst ahead of its clear
        $display("[packer-clear] first stream and a clear behind a burst");
        repeat (400) drain_cycle(60);
        repeat (40) drain_cycle(100);
        clear;

        // Clear at every distance from a stream's first tag
        $display("[packer-clear] clears 1 to 40 cycles into a back-to-back stream");
        for (d = 1; d <= 40; d = d + 1) begin
            repeat (d) drain_cycle(100);
            clear;
        end

        // Clear while the ring is full and the input queue holds tags
        $display("[packer-clear] clear with eth_tx stopped and the packer stalled");
        repeat (300) drain_cycle(50);
        tx_running = 1'b0;
        wait_cycles = 0;
        while (stalled < 64 && wait_cycles < 40000) begin
            drain_cycle(100);
            wait_cycles = wait_cycles + 1;
        end
        $display("[packer-clear] packer refused a tag for %0d cycles after %0d cycles", stalled, wait_cycles);
        if (stalled < 64)
            $display("FAIL: the packer never stalled with eth_tx stopped");
        clear;
        repeat (50) drain_cycle(100);
        tx_running = 1'b1;

        // Clears shortly after eth_tx runs again, with the ring still full
        repeat (30) drain_cycle(100);
        clear;
        repeat (200) drain_cycle(60);
        tx_running = 1'b0;
        wait_cycles = 0;
        while (stalled < 16 && wait_cycles < 40000) begin
            drain_cycle(100);
            wait_cycles = wait_cycles + 1;
        end
        tx_running = 1'b1;
        repeat (3) drain_cycle(100);
        clear;

        // Final stream, then let every packet out
        $display("[packer-clear] final stream");
        repeat (300) drain_cycle(60);
        @(posedge clk_core);
        if (in_valid && in_ready) begin
            log_transfer;
        end
        in_valid <= 1'b0;
        d = frames;
        wait_cycles = 0;
        while (wait_cycles < 6000) begin
            @(posedge clk_core);
            wait_cycles = wait_cycles + 1;
            if (frames != d) begin
                d = frames;
                wait_cycles = 0;
            end
        end
        $display("[packer-clear] %0d tags offered in %0d streams, %0d frames, %0d frames with TX_ER",
                 serial, clears + 1, frames, frame_errors);
        $display("[packer-clear] stream sequence at the end %0d", stream_sequence);
        $fclose(log);
        $finish;
    end

endmodule
