// Link receiver smoke testbench

`timescale 1ps / 1ps

module tb_link_smoke;
    // Register word indices
    localparam REG_CONTROL       = 8'd0;
    localparam REG_STATUS        = 8'd1;
    localparam REG_OFFSET        = 8'd2;
    localparam REG_FRAMES        = 8'd8;
    localparam REG_CRC_ERRORS    = 8'd9;
    localparam REG_COARSE_ERRORS = 8'd10;
    localparam REG_DROPS         = 8'd11;
    localparam REG_DOWNS         = 8'd12;
    localparam REG_HUNTS         = 8'd13;
    localparam REG_FIFO_DROPS    = 8'd14;
    localparam REG_CLOCK_LOSSES  = 8'd15;
    localparam REG_FLUSHED       = 8'd16;

    localparam KIND_TOKEN   = 2'd0;
    localparam KIND_PHOTON  = 2'd1;
    localparam KIND_REF     = 2'd2;
    localparam KIND_RESTART = 2'd3;

    integer start_offset;
    integer errors;
    integer seed;

    // Output checker state
    integer   items = 0;
    integer   restarts = 0;
    integer   tokens = 0;
    integer   skipped = 0;
    reg [47:0] last_coarse = 48'd0;
    time      last_item_time = 0;
    time      longest_gap = 0;
    reg       gap_watch = 1'b0;
    reg       slip_watch = 1'b0;
    integer   slipped_items = 0;

    // Clocks, the link clock can be stopped
    reg clk_link = 1'b0;
    reg clk_core = 1'b0;
    reg link_clock_on = 1'b1;

    // Five link cycles in every three core cycles, exactly. A stopped link
    // clock also stops the chip's count, as a stopped sampler clock does.
    integer missed_edges = 0;

    always #4000
        if (link_clock_on) begin
            clk_link = ~clk_link;
        end else begin
            clk_link = 1'b0;
            missed_edges = missed_edges + 1;
        end
    always begin
        #6667 clk_core = 1'b1;
        #6667 clk_core = 1'b0;
        #6666 clk_core = 1'b1;
        #6667 clk_core = 1'b0;
        #6667 clk_core = 1'b1;
        #6666 clk_core = 1'b0;
    end

    // Device under test
    reg          rst_core = 1'b1;
    reg  [23:0]  rx_word = 24'd0;
    reg  [47:0]  slot_count = 48'd0;
    reg          count_clear = 1'b0;
    reg          count_clear_local = 1'b0;
    reg          link_reset_request = 1'b0;
    reg          out_ready = 1'b1;
    reg          reg_sel = 1'b0;
    reg          reg_write = 1'b0;
    reg  [7:0]   reg_addr = 8'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire         out_valid;
    wire [1:0]   out_kind;
    wire [47:0]  out_coarse;
    wire [2:0]   out_channel;
    wire [127:0] out_word;
    wire         locked;
    wire [47:0]  watermark;
    wire         lane_restart_due;
    wire         lane_restart_taken;
    wire         lane_clear_hold;
    wire         capture_restart;
    wire         reg_ack;
    wire [31:0]  reg_rdata;

    tt_link_rx dut (
        .clk_link           (clk_link),
        .rx_word            (rx_word),
        .clk_core           (clk_core),
        .rst_core           (rst_core),
        .slot_count         (slot_count),
        .ref_pulse          (1'b0),
        .count_clear        (count_clear),
        .count_clear_local  (count_clear_local),
        .link_reset_request (link_reset_request),
        .out_valid          (out_valid),
        .out_ready          (out_ready),
        .out_kind           (out_kind),
        .out_coarse         (out_coarse),
        .out_channel        (out_channel),
        .out_word           (out_word),
        .locked             (locked),
        .watermark          (watermark),
        .restart_due        (lane_restart_due),
        .restart_taken      (lane_restart_taken),
        .clear_hold         (lane_clear_hold),
        .capture_restart    (capture_restart),
        .reg_sel            (reg_sel),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata)
    );

    // Time base: S steps by 10 every third core cycle. A global clear zeroes
    // it, a link clear keeps it and stores it as the link's offset. A global
    // clear waits while the lane's clear_hold is high, as in the core.
    integer    phase = 0;
    reg        clear_request = 1'b0;
    reg        clear_local = 1'b0;
    reg        clear_at_chip = 1'b0;
    reg [47:0] link_offset = 48'd0;
    integer    clears = 0;
    integer    restarts_at_clear = 0;
    reg        slot_jump = 1'b0;
    integer    jump_wait;

    always @(posedge clk_core) begin
        count_clear       <= 1'b0;
        count_clear_local <= 1'b0;
        phase <= (phase == 2) ? 0 : phase + 1;
        if (phase == 2) begin
            if (clear_request && (clear_local || !lane_clear_hold)) begin
                restarts_at_clear = restarts;
                count_clear       <= 1'b1;
                count_clear_local <= clear_local;
                clear_request     <= 1'b0;
                clear_at_chip     <= 1'b1;
                link_offset       <= clear_local ? slot_count + 48'd10 : 48'd0;
                slot_count        <= clear_local ? slot_count + 48'd10 : 48'd0;
                clears = clears + 1;
            end else begin
                slot_count <= slot_count + 48'd10 + (slot_jump ? 48'h1_0000_0000 : 48'd0);
                if (slot_jump) begin
                    link_offset <= link_offset + 48'h1_0000_0000;
                    slot_jump <= 1'b0;
                end
            end
        end
    end

    // Chip model: CRC over bits 159:8, most significant first
    function [7:0] crc8;
        input [159:0] frame;
        integer n;
        reg [7:0] r;
        begin
            r = 8'hff;
            for (n = 159; n >= 8; n = n - 1)
                r = {r[6:0], 1'b0} ^ ((r[7] ^ frame[n]) ? 8'h1d : 8'h00);
            crc8 = r;
        end
    endfunction

    // Expected items, in send order
    reg [1:0]   expect_kind    [0:8191];
    reg [47:0]  expect_coarse  [0:8191];
    reg [2:0]   expect_channel [0:8191];
    reg [127:0] expect_word    [0:8191];
    reg         expect_damaged [0:8191];
    reg         expect_slipped [0:8191];
    integer     expect_head = 0;
    integer     expect_tail = 0;
    integer     strict_from = 0;
    reg         allow_skip = 1'b1;

    // Chip state
    reg  [159:0] tx_frame = 160'd0;
    integer      tx_bit = 0;
    integer      junk_bits;
    reg  [63:0]  stream_position = 64'd0;
    reg  [63:0]  count_base = 64'd0;
    reg  [63:0]  chip_count = 64'd0;
    integer      hit_percent = 0;
    integer      corrupt_frames = 0;
    integer      jump_frames = 0;
    reg          freeze = 1'b0;
    reg  [63:0]  frozen_count = 64'd0;
    reg          restart_due = 1'b0;
    reg          miss_clear = 1'b0;
    reg          stray_restart = 1'b0;
    reg  [47:0]  count_ceiling = 48'd0;
    integer      missed_at_clear = 0;
    reg          chip_slipped = 1'b0;
    reg  [47:0]  slip_from = 48'd0;
    integer      frames_sent = 0;
    integer      hits_sent = 0;

    task next_frame;
        reg [127:0] word;
        reg [2:0]   channel;
        reg         flag;
        reg [1:0]   kind;
        reg         damaged;
        begin
            if (clear_at_chip && miss_clear) begin
                clear_at_chip = 1'b0;
                miss_clear    = 1'b0;
            end else if (clear_at_chip || stray_restart) begin
                if (clear_at_chip)
                    count_ceiling = 48'd0;
                stray_restart   = 1'b0;
                count_base      = stream_position;
                clear_at_chip   = 1'b0;
                restart_due     = 1'b1;
                missed_at_clear = missed_edges;
                chip_slipped    = 1'b0;
            end
            chip_count = (stream_position - count_base) / 12;

            // Note the first frame whose count fell behind since the clear
            if (missed_edges != missed_at_clear && !chip_slipped) begin
                chip_slipped = 1'b1;
                slip_from    = link_offset + chip_count[47:0];
                slip_watch   = 1'b1;
            end
            if (freeze)
                chip_count = frozen_count;
            else
                frozen_count = chip_count;

            // Keep the highest count sent since the latest clear. A stray
            // restart frame restarts the count, but tokens sent before it
            // can still be on their way.
            if (link_offset + chip_count[47:0] > count_ceiling)
                count_ceiling = link_offset + chip_count[47:0];
            word    = 128'd0;
            channel = 3'd0;
            flag    = 1'b0;
            kind    = KIND_TOKEN;
            if (restart_due) begin
                flag        = 1'b1;
                kind        = KIND_RESTART;
                restart_due = 1'b0;
            end else if (hit_percent > 0 && ($unsigned($random(seed)) % 100) < hit_percent) begin
                word    = {$random(seed), $random(seed), $random(seed), $random(seed)};
                word[5] = 1'b1;
                channel = $random(seed);
                flag    = (($unsigned($random(seed)) % 10) == 0);
                kind    = flag ? KIND_REF : KIND_PHOTON;
            end
            damaged = 1'b0;
            tx_frame = {word, chip_count[19:0], channel, flag, 8'd0};
            if (jump_frames > 0 && kind == KIND_PHOTON) begin
                tx_frame[31:12] = chip_count[19:0] + 20'd1000;
                jump_frames = jump_frames - 1;
                damaged = 1'b1;
            end
            tx_frame[7:0] = crc8(tx_frame);
            if (corrupt_frames > 0) begin
                tx_frame[100] = ~tx_frame[100];
                corrupt_frames = corrupt_frames - 1;
                damaged = 1'b1;
            end
            if (kind != KIND_TOKEN) begin
                expect_kind[expect_tail % 8192]    = kind;
                expect_coarse[expect_tail % 8192]  = link_offset + chip_count[47:0];
                expect_channel[expect_tail % 8192] = channel;
                expect_word[expect_tail % 8192]    = word;
                expect_damaged[expect_tail % 8192] = damaged;
                expect_slipped[expect_tail % 8192] = chip_slipped;
                expect_tail = expect_tail + 1;
                if (kind != KIND_RESTART)
                    hits_sent = hits_sent + 1;
            end
            frames_sent = frames_sent + 1;
        end
    endtask

    // Serializer: rx_word bit i is stream bit 24n + i, frames go bit 159 first
    always @(posedge clk_link) begin : serializer
        integer i;
        reg [23:0] word;
        for (i = 0; i < 24; i = i + 1) begin
            if (junk_bits > 0) begin
                word[i] = $random(seed);
                junk_bits = junk_bits - 1;
            end else begin
                if (tx_bit == 0)
                    next_frame;
                word[i] = tx_frame[159 - tx_bit];
                tx_bit = (tx_bit == 159) ? 0 : tx_bit + 1;
            end
            stream_position = stream_position + 1;
        end
        rx_word <= word;
    end

    // Output checker

    task check_item;
        integer  found;
        integer  k;
        begin
            found = -1;
            for (k = expect_head; k < expect_tail && found < 0; k = k + 1)
                if (expect_kind[k % 8192] == out_kind && expect_coarse[k % 8192] == out_coarse &&
                    expect_channel[k % 8192] == out_channel && expect_word[k % 8192] == out_word)
                    found = k;
            if (found < 0) begin
                $display("ERROR %0t: item kind %0d coarse %0d channel %0d word %h was never sent",
                         $time, out_kind, out_coarse, out_channel, out_word);
                errors = errors + 1;
            end else begin
                if (expect_slipped[found % 8192]) begin
                    $display("ERROR %0t: item kind %0d coarse %0d sent after the chip's count slipped was delivered",
                             $time, out_kind, out_coarse);
                    errors = errors + 1;
                    slipped_items = slipped_items + 1;
                end
                for (k = expect_head; k < found; k = k + 1)
                    if (!allow_skip && k >= strict_from && !expect_damaged[k % 8192]) begin
                        $display("ERROR %0t: item %0d (coarse %0d) lost", $time, k, expect_coarse[k % 8192]);
                        errors = errors + 1;
                    end
                skipped = skipped + found - expect_head;
                expect_head = found + 1;
            end
        end
    endtask

    always @(posedge clk_core)
        if (out_valid && out_ready) begin
            items = items + 1;
            if (out_kind == KIND_TOKEN) begin
                tokens = tokens + 1;

                // A token from an idle frame sent after the slip, before the
                // next restart frame, carries a count that is behind
                if (slip_watch && out_coarse >= slip_from + 48'd14) begin
                    $display("ERROR %0t: token coarse %0d sent after the chip's count slipped at %0d was delivered",
                             $time, out_coarse, slip_from);
                    errors = errors + 1;
                    slipped_items = slipped_items + 1;
                end
                if (out_coarse > count_ceiling ||
                    (gap_watch && out_coarse + 48'd400 < link_offset + chip_count)) begin
                    $display("ERROR %0t: token coarse %0d against chip count %0d", $time, out_coarse,
                             link_offset + chip_count);
                    errors = errors + 1;
                end
            end else begin
                check_item;
                if (out_kind == KIND_RESTART) begin
                    restarts = restarts + 1;
                    slip_watch = 1'b0;
                end
            end
            if (out_kind != KIND_RESTART && out_coarse < last_coarse) begin
                $display("ERROR %0t: coarse went back from %0d to %0d", $time, last_coarse, out_coarse);
                errors = errors + 1;
            end
            last_coarse = out_coarse;
            if (gap_watch && $time - last_item_time > longest_gap)
                longest_gap = $time - last_item_time;
            last_item_time = $time;
        end

    // Control outputs are never unknown once the core reset has been applied
    reg reset_seen = 1'b0;

    always @(posedge clk_core) begin
        if (rst_core)
            reset_seen <= 1'b1;
        if (reset_seen && ^{out_valid, locked, reg_ack, watermark} === 1'bx) begin
            $display("ERROR %0t: unknown control output", $time);
            errors = errors + 1;
        end
    end

    // Nothing may leave while the lane is held in reset
    always @(posedge clk_core)
        if ((rst_core || dut.hold) && out_valid) begin
            $display("ERROR %0t: output valid during reset", $time);
            errors = errors + 1;
        end

    // Act as the core: a link clear at every lock. It waits while
    // restart_due is high and is dropped when the lane takes a restart frame
    // after the lock. The receiver resets the link itself when it goes down.
    reg locked_last = 1'b0;
    reg relock_wanted = 1'b0;
    reg manual_reset = 1'b0;
    integer downs_seen = 0;

    always @(posedge clk_core) begin
        locked_last        <= locked;
        link_reset_request <= manual_reset;
        if (locked_last && !locked)
            downs_seen = downs_seen + 1;
        if (!locked || lane_restart_taken) begin
            relock_wanted <= 1'b0;
        end else if (!locked_last) begin
            relock_wanted <= 1'b1;
        end else if (relock_wanted && !lane_restart_due) begin
            relock_wanted <= 1'b0;
            clear_local   <= 1'b1;
            clear_request <= 1'b1;
        end
    end

    // Register access
    task reg_access;
        input         write;
        input  [7:0]  index;
        input  [31:0] value;
        output [31:0] data;
        begin
            reg_sel   <= 1'b1;
            reg_write <= write;
            reg_addr  <= index;
            reg_wdata <= value;
            @(posedge clk_core);
            while (!reg_ack) @(posedge clk_core);
            data = reg_rdata;
            reg_sel <= 1'b0;
            @(posedge clk_core);
        end
    endtask

    task reg_read;
        input  [7:0]  index;
        output [31:0] data;
        reg [31:0] ignored;
        begin
            ignored = 32'd0;
            reg_access(1'b0, index, ignored, data);
        end
    endtask

    task reg_clear;
        input [7:0] index;
        reg [31:0] ignored;
        begin
            reg_access(1'b1, index, 32'd0, ignored);
        end
    endtask

    task expect_equal;
        input [511:0] what;
        input [31:0]  seen;
        input [31:0]  wanted;
        begin
            if (seen !== wanted) begin
                $display("ERROR %0t: %0s is %0d, expected %0d", $time, what, seen, wanted);
                errors = errors + 1;
            end else begin
                $display("[smoke] %0s = %0d", what, seen);
            end
        end
    endtask

    task expect_range;
        input [511:0] what;
        input [31:0]  seen;
        input [31:0]  low;
        input [31:0]  high;
        begin
            if (seen < low || seen > high) begin
                $display("ERROR %0t: %0s is %0d, expected %0d to %0d", $time, what, seen, low, high);
                errors = errors + 1;
            end else begin
                $display("[smoke] %0s = %0d", what, seen);
            end
        end
    endtask

    task wait_lock;
        input [511:0] what;
        time start;
        begin
            start = $time;
            while (!locked && $time - start < 200_000_000) @(posedge clk_core);
            if (!locked) begin
                $display("ERROR %0t: no lock within 200 us (%0s)", $time, what);
                errors = errors + 1;
            end else begin
                $display("[smoke] %0s: locked after %0d ns", what, ($time - start) / 1000);
            end
        end
    endtask

    task run_for;
        input integer nanoseconds;
        begin
            #(nanoseconds * 1000);
            @(posedge clk_core);
        end
    endtask

    // Wait for the restart item of the latest clear, the link clear after a
    // lock included. That clear and a global one can wait up to the 42 us
    // restart limit.
    task wait_restart;
        input [511:0] what;
        time    start;
        begin
            start = $time;
            @(posedge clk_core);
            while ((relock_wanted || clear_request) && $time - start < 43_000_000) @(posedge clk_core);
            if (relock_wanted || clear_request) begin
                $display("ERROR %0t: clear still held after 43 us (%0s)", $time, what);
                errors = errors + 1;
            end
            start = $time;
            while (restarts == restarts_at_clear && $time - start < 10_000_000) @(posedge clk_core);
            if (restarts == restarts_at_clear) begin
                $display("ERROR %0t: no restart item (%0s)", $time, what);
                errors = errors + 1;
            end
        end
    endtask

    // Wait for the relock and its restart item, then check the traffic of
    // the given time strictly
    task relock_strict;
        input [511:0] what;
        input integer nanoseconds;
        begin
            wait_lock(what);
            wait_restart(what);
            go_strict;
            run_for(nanoseconds);
            hit_percent = 0;
            drain;
        end
    endtask

    // Make every item sent from now on count
    task go_strict;
        begin
            strict_from = expect_tail;
            allow_skip  = 1'b0;
        end
    endtask

    // Wait until everything sent so far has arrived
    task drain;
        time start;
        begin
            start = $time;
            while (expect_head < expect_tail && $time - start < 20_000_000) @(posedge clk_core);
            if (expect_head < expect_tail && !allow_skip) begin
                $display("ERROR %0t: %0d items still missing", $time, expect_tail - expect_head);
                errors = errors + 1;
            end
        end
    endtask

    reg [31:0] value;
    reg [31:0] before;
    time       hunt_start;

    // Stop the link clock for whole link cycles, from just after a rising
    // edge to just before the rising edge that follows the stop. The link
    // must go down and relock, and no item with the slipped count may reach
    // the lane.
    task short_stop;
        input integer cycles;
        integer downs_before;
        begin
            allow_skip = 1'b1;
            hit_percent = 30;
            run_for(1000);
            downs_before = downs_seen;
            @(posedge clk_link);
            #1;
            link_clock_on = 1'b0;
            hunt_start = $time;
            #(cycles * 8000 + 4000);
            link_clock_on = 1'b1;
            while (locked && $time - hunt_start < 2_000_000) @(posedge clk_core);
            if (cycles == 12)
                expect_range("96 ns stop to link down (ns)", ($time - hunt_start) / 1000, 1, 150);
            else
                expect_range("24 ns stop to link down (ns)", ($time - hunt_start) / 1000, 1, 150);
            relock_strict("after a short stop", 3000);
            expect_equal("downs for one short stop", downs_seen - downs_before, 32'd1);
        end
    endtask

    initial begin
        errors = 0;
        seed = 1;
        if (!$value$plusargs("offset=%d", start_offset))
            start_offset = 77;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        junk_bits = start_offset;
        $display("[smoke] frame boundary at stream bit %0d, seed %0d", start_offset, seed);

        // Reset, then a register access in the first cycle after it
        #100_000;
        @(posedge clk_core);
        rst_core <= 1'b0;
        clear_local   <= 1'b0;
        clear_request <= 1'b1;
        hunt_start = $time;
        reg_read(REG_CONTROL, value);
        expect_equal("control after reset", value, 32'd1);

        // Hunt on an idle link
        wait_lock("first hunt");
        if ($time - hunt_start > 68_000_000) begin
            $display("ERROR: hunt took %0d ns, over 68 us", ($time - hunt_start) / 1000);
            errors = errors + 1;
        end
        reg_read(REG_STATUS, value);
        expect_equal("status when locked", value & 32'h3, 32'h3);
        reg_read(REG_OFFSET, value);
        $display("[smoke] offset register %0d", value);
        reg_read(REG_HUNTS, value);
        expect_equal("hunts after first lock", value, 32'd1);
        wait_restart("first lock");

        // Idle link: tokens at least every 8 idle frames
        run_for(2000);
        gap_watch = 1'b1;
        longest_gap = 0;
        run_for(5000);
        gap_watch = 1'b0;
        expect_range("longest token gap (ns)", longest_gap / 1000, 100, 600);

        // Traffic with back-pressure, every hit must arrive
        go_strict;
        hit_percent = 60;
        fork
            begin : pressure
                repeat (2000) begin
                    @(posedge clk_core);
                    out_ready <= ($unsigned($random(seed)) % 4) != 0;
                end
                out_ready <= 1'b1;
            end
        join
        run_for(10000);
        hit_percent = 0;
        drain;
        $display("[smoke] traffic: %0d hits sent, %0d items, %0d tokens", hits_sent, items, tokens);
        reg_read(REG_FRAMES, value);
        expect_range("frames counted", value, 400, 2000);
        reg_clear(REG_FRAMES);
        reg_read(REG_FRAMES, value);
        expect_range("frames just after a clear", value, 0, 3);

        // Watermark halves, latched at the low read, and an empty offset.
        // Move S by 2^32 first so that the high half is not zero.
        @(posedge clk_core);
        slot_jump <= 1'b1;
        jump_wait = 0;
        while (watermark[47:32] == 16'd0 && jump_wait < 50) begin
            run_for(1000);
            jump_wait = jump_wait + 1;
        end
        if (watermark[47:32] == 16'd0) begin
            $display("ERROR %0t: watermark %0d did not follow S %0d past 2^32", $time, watermark, slot_count);
            errors = errors + 1;
        end
        reg_read(8'd3, value);
        reg_read(8'd4, before);
        if ({before[15:0], value} > watermark || {before[15:0], value} + 48'd200 < watermark) begin
            $display("ERROR %0t: watermark registers %0d against output %0d", $time,
                     {before[15:0], value}, watermark);
            errors = errors + 1;
        end else begin
            $display("[smoke] watermark registers %0d, output %0d", {before[15:0], value}, watermark);
        end
        reg_read(8'd5, value);
        expect_equal("unused offset 0x14", value, 32'd0);
        reg_access(1'b1, 8'd5, 32'hffff_ffff, value);
        reg_read(REG_CONTROL, value);
        expect_equal("control after a write to 0x14", value, 32'd1);

        // Global counter clear: items up to the restart frame are dropped
        hit_percent = 50;
        run_for(2000);
        allow_skip = 1'b1;
        clear_local   <= 1'b0;
        clear_request <= 1'b1;
        wait_restart("global clear");
        go_strict;
        run_for(5000);
        hit_percent = 0;
        drain;
        reg_read(REG_STATUS, value);
        expect_equal("waiting for restart", (value >> 3) & 32'h3, 32'd0);

        // A chip that misses a link clear sends no restart frame, and the
        // link goes down 42 us after the clear
        allow_skip = 1'b1;
        hit_percent = 30;
        miss_clear = 1'b1;
        hunt_start = $time;
        clear_local   <= 1'b1;
        clear_request <= 1'b1;
        while (locked && $time - hunt_start < 50_000_000) @(posedge clk_core);
        expect_range("clear to down without restart (ns)", ($time - hunt_start) / 1000, 42000, 42200);
        relock_strict("after a missed clear", 2000);

        // One bad CRC: dropped and counted, the link stays up
        reg_clear(REG_CRC_ERRORS);
        hit_percent = 50;
        run_for(1000);
        corrupt_frames = 1;
        run_for(2000);
        hit_percent = 0;
        drain;
        reg_read(REG_CRC_ERRORS, value);
        expect_equal("CRC errors after one bad frame", value, 32'd1);
        expect_equal("downs so far", downs_seen, 32'd1);

        // CRC burst: the link goes down, is reset and locks again
        reg_read(REG_HUNTS, before);
        allow_skip = 1'b1;
        hit_percent = 30;
        corrupt_frames = 4;
        run_for(2000);
        expect_equal("downs after a burst", downs_seen, 32'd2);
        wait_lock("after CRC burst");
        wait_restart("after CRC burst");
        reg_read(REG_HUNTS, value);
        expect_range("new hunts after a burst", value - before, 1, 2);
        reg_read(REG_DOWNS, value);
        expect_equal("downs counted", value, 32'd2);
        go_strict;
        run_for(3000);
        hit_percent = 0;
        drain;

        // FIFO full: whole frames are dropped and counted
        reg_clear(REG_FIFO_DROPS);
        allow_skip = 1'b1;
        out_ready <= 1'b0;
        hit_percent = 100;
        run_for(15000);
        hit_percent = 0;
        run_for(500);
        out_ready <= 1'b1;
        run_for(8000);
        reg_read(REG_FIFO_DROPS, value);
        expect_range("FIFO drops", value, 10, 400);
        go_strict;
        hit_percent = 40;
        run_for(3000);
        hit_percent = 0;
        drain;

        // Link clock loss
        reg_clear(REG_CLOCK_LOSSES);
        allow_skip = 1'b1;
        hit_percent = 30;
        run_for(1000);
        link_clock_on = 1'b0;
        hunt_start = $time;
        while (locked) @(posedge clk_core);
        expect_range("clock stop to link down (ns)", ($time - hunt_start) / 1000, 1, 150);
        run_for(2000);
        reg_read(REG_STATUS, value);
        expect_equal("clock lost flag", (value >> 2) & 32'h1, 32'd1);
        link_clock_on = 1'b1;
        wait_lock("after clock loss");
        wait_restart("after clock loss");
        reg_read(REG_CLOCK_LOSSES, value);
        expect_equal("clock losses", value, 32'd1);
        go_strict;
        run_for(3000);
        hit_percent = 0;
        drain;

        // Short stops of 12 link cycles (96 ns) and of 3 (24 ns), which leave
        // the chip's count behind without a bad frame
        short_stop(12);
        short_stop(3);
        reg_read(REG_CLOCK_LOSSES, value);
        expect_equal("clock losses after the short stops", value, 32'd3);

        // Link reset request in mid-traffic
        reg_clear(REG_FLUSHED);
        allow_skip = 1'b1;
        hit_percent = 60;
        out_ready <= 1'b0;
        run_for(1500);
        @(posedge clk_core);
        manual_reset <= 1'b1;
        @(posedge clk_core);
        out_ready <= 1'b1;
        manual_reset <= 1'b0;
        while (locked) @(posedge clk_core);
        wait_lock("after link reset");
        wait_restart("after link reset");
        reg_read(REG_FLUSHED, value);
        expect_range("flushed beats", value, 1, 512);
        go_strict;
        run_for(3000);
        hit_percent = 0;
        drain;

        // Core reset in mid-traffic, access in its first cycle after
        allow_skip = 1'b1;
        hit_percent = 60;
        run_for(1500);
        @(posedge clk_core);
        rst_core <= 1'b1;
        run_for(200);
        @(posedge clk_core);
        rst_core <= 1'b0;
        reg_read(REG_FRAMES, value);
        expect_equal("frames after core reset", value, 32'd0);
        relock_strict("after core reset", 3000);

        // Disable holds the link in reset
        allow_skip = 1'b1;
        reg_access(1'b1, REG_CONTROL, 32'd0, value);
        run_for(2000);
        reg_read(REG_STATUS, value);
        expect_equal("status while disabled", value, 32'h28);
        reg_access(1'b1, REG_CONTROL, 32'd1, value);
        wait_lock("after enable");
        wait_restart("after enable");
        go_strict;
        hit_percent = 50;
        run_for(3000);
        hit_percent = 0;
        drain;

        reg_read(REG_COARSE_ERRORS, value);
        expect_equal("coarse errors", value, 32'd0);

        // A count far ahead of the last idle frame is a coarse error
        hit_percent = 50;
        jump_frames = 1;
        run_for(2000);
        hit_percent = 0;
        drain;
        reg_read(REG_COARSE_ERRORS, value);
        expect_equal("coarse errors after a forward jump", value, 32'd1);
        // A restart frame that no clear asked for takes the link down
        allow_skip = 1'b1;
        hit_percent = 30;
        run_for(1000);
        stray_restart = 1'b1;
        hunt_start = $time;
        while (locked && $time - hunt_start < 2_000_000) @(posedge clk_core);
        expect_range("unasked restart to link down (ns)", ($time - hunt_start) / 1000, 1, 500);
        relock_strict("after an unasked restart", 3000);
        expect_equal("downs before the stale test", downs_seen, 32'd9);

        // Hits with a frozen count: the watermark goes stale, the link goes
        // down, slips and finds the true offset again
        allow_skip = 1'b1;
        freeze = 1'b1;
        hit_percent = 100;
        hunt_start = $time;
        while (locked && $time - hunt_start < 3_000_000) @(posedge clk_core);
        expect_range("frozen count to link down (ns)", ($time - hunt_start) / 1000, 1000, 1500);
        freeze = 1'b0;
        hit_percent = 0;
        hunt_start = $time;
        wait_lock("after stale watermark");
        if ($time - hunt_start > 68_000_000) begin
            $display("ERROR: hunt after a stale watermark took %0d ns", ($time - hunt_start) / 1000);
            errors = errors + 1;
        end
        wait_restart("after stale watermark");
        go_strict;
        hit_percent = 50;
        run_for(3000);
        hit_percent = 0;
        drain;
        $display("[smoke] %0d frames sent, %0d hits, %0d items received, %0d skipped, %0d with a slipped count",
                 frames_sent, hits_sent, items, skipped, slipped_items);
        if (errors == 0) begin
            $display("PASS link smoke");
            $finish;
        end else begin
            $display("FAIL link smoke: %0d errors", errors);
            $fatal(1, "link smoke failed");
        end
    end

    // Overall time limit
    initial begin
        #3_000_000_000;
        $display("FAIL link smoke: time limit");
        $fatal(1, "time limit");
    end
endmodule
