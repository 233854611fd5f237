// Link receiver hunt and lock testbench

`timescale 1ps / 1ps

module tb_crc_hunt;

    localparam [7:0] REG_STATUS = 8'd1, REG_OFFSET = 8'd2, REG_FRAMES = 8'd8,
                     REG_CRC_ERRORS = 8'd9, REG_COARSE_ERRORS = 8'd10, REG_DROPS = 8'd11,
                     REG_DOWNS = 8'd12, REG_HUNTS = 8'd13, REG_FIFO_DROPS = 8'd14;
    localparam [1:0] TOKEN = 2'd0, PHOTON = 2'd1, REF = 2'd2, RESTART = 2'd3;

    // 160 offsets x 8 frames x 53.33 ns of hunting, and the link reset hold
    localparam [63:0] HUNT_BOUND_PS = 64'd68266667;
    localparam [63:0] HOLD_PS       = 64'd500000;
    localparam [63:0] REALIGN_PS    = 64'd1000000000;

    // Clocks, frequency-locked: five link cycles per three core cycles
    reg clk_link = 1'b0;
    reg clk_core = 1'b0;
    always #4000 clk_link = ~clk_link;
    always begin
        #6667 clk_core = 1'b1;
        #6667 clk_core = 1'b0;
        #6666 clk_core = 1'b1;
        #6667 clk_core = 1'b0;
        #6667 clk_core = 1'b1;
        #6666 clk_core = 1'b0;
    end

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
        .clk_link(clk_link), .rx_word(rx_word),
        .clk_core(clk_core), .rst_core(rst_core), .slot_count(slot_count), .ref_pulse(1'b0),
        .count_clear(count_clear), .count_clear_local(count_clear_local),
        .link_reset_request(link_reset_request),
        .out_valid(out_valid), .out_ready(out_ready), .out_kind(out_kind),
        .out_coarse(out_coarse), .out_channel(out_channel), .out_word(out_word),
        .locked(locked), .watermark(watermark), .restart_due(lane_restart_due),
        .restart_taken(lane_restart_taken), .clear_hold(lane_clear_hold),
        .capture_restart(capture_restart),
        .reg_sel(reg_sel), .reg_write(reg_write), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata)
    );

    integer errors = 0;
    integer seed = 1;
    integer plant = -1;
    reg     trace = 1'b0;

    task fail;
        input [8 * 100 - 1:0] text;
        begin
            if (errors < 300) $display("FAIL: %0s at %0t ps", text, $time);
            errors = errors + 1;
        end
    endtask

    // Restart the stream with its next frame boundary at a given position
    reg          restart_stream = 1'b0;
    reg  [63:0]  restart_at = 64'd0;

    // Time base. S steps by 10 in every third core cycle. A clear sets S to
    // 0 (global) or keeps it and stores it as the link's offset (link clear),
    // and count_clear is high in the cycle that shows the new S. A global
    // clear waits while clear_hold is high, as in the core.
    integer    phase = 0;
    reg        clear_request = 1'b0;
    reg        clear_local = 1'b0;
    reg        clear_done = 1'b0;
    reg [47:0] link_offset = 48'd0;
    reg [63:0] clear_time = 64'd0;
    integer    clear_delta = 0;
    integer    delta_low = 0;
    integer    delta_high = 160;
    integer    delta_bits;

    // Clears on their way to the chip. A chip whose output lags by chip_lag
    // acts on each clear that much later, so its restart frame and the
    // counts after it arrive late, as on a delayed link.
    reg [63:0] chip_lag = 64'd0;
    reg [63:0] pending_time [0:3];
    reg [47:0] pending_offset [0:3];
    integer    pending_in = 0;
    integer    pending_out = 0;

    // Hold a clear until the chip's next frame boundary lies a chosen number
    // of bits after the clear edge
    always @(posedge clk_core) begin
        count_clear <= 1'b0;
        count_clear_local <= 1'b0;
        phase <= (phase == 2) ? 0 : phase + 1;
        delta_bits = (restart_at + 160 * 64'd1000000 - $time * 3 / 1000) % 160;
        if (phase == 2) begin
            if (clear_request && (clear_local || !lane_clear_hold) &&
                delta_bits >= delta_low && delta_bits < delta_high) begin
                count_clear <= 1'b1;
                count_clear_local <= clear_local;
                link_offset <= clear_local ? slot_count + 48'd10 : 48'd0;
                slot_count <= clear_local ? slot_count + 48'd10 : 48'd0;
                clear_request <= 1'b0;
                clear_done <= 1'b1;
                clear_time <= $time;
                clear_delta <= delta_bits;
                pending_time[pending_in % 4] = $time;
                pending_offset[pending_in % 4] = clear_local ? slot_count + 48'd10 : 48'd0;
                pending_in = pending_in + 1;
            end else begin
                slot_count <= slot_count + 48'd10;
            end
        end
    end

    // CRC-8, polynomial 0x1D, initial value 0xFF, over bits 159:8 from the top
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

    // Chip model. The stream position counts bits since time 0, 12 bits per
    // slot, so the chip's count follows the stream and not the link clock.
    reg  [63:0]  position = 64'd0;
    reg  [63:0]  frame_start = 64'd0;
    reg  [63:0]  next_frame = 64'd1000000000;
    reg  [159:0] frame = 160'd0;
    reg  [63:0]  free_base = 64'd0;
    reg  [63:0]  clear_position = 64'd0;
    reg  [47:0]  chip_offset = 48'd0;
    reg          restart_owed = 1'b0;
    reg          cleared = 1'b0;
    reg          restart_due = 1'b0;
    reg  [63:0]  last_count = 64'd0;
    integer      hit_percent = 0;
    integer      corrupt_frames = 0;
    integer      chance_every = 0;
    integer      corrupted = 0;
    integer      chance_passes = 0;
    integer      forward_jumps = 0;
    integer      frames_sent = 0;


    // Expected items, from the restart frame on
    reg          expecting = 1'b0;
    reg  [1:0]   expect_kind    [0:4095];
    reg  [47:0]  expect_coarse  [0:4095];
    reg  [2:0]   expect_channel [0:4095];
    reg  [127:0] expect_word    [0:4095];
    integer      expect_head = 0;
    integer      expect_tail = 0;

    function [63:0] chip_count;
        input [63:0] at;
        begin
            if (cleared)
                chip_count = (at - clear_position) / 12;
            else
                chip_count = free_base + at / 12;
        end
    endfunction

    task push_expect;
        input [1:0]   kind;
        input [63:0]  count;
        input [2:0]   channel;
        input [127:0] word;
        begin
            if (expecting) begin
                expect_kind[expect_tail % 4096] = kind;
                expect_coarse[expect_tail % 4096] = chip_offset + count;
                expect_channel[expect_tail % 4096] = channel;
                expect_word[expect_tail % 4096] = word;
                expect_tail = expect_tail + 1;
                if (trace) $display("[trace] sent kind %0d coarse %0d channel %0d word %h at %0t",
                                    kind, chip_offset + count, channel, word, $time);
            end
        end
    endtask

    task build_frame;
        reg [63:0]  count;
        reg [127:0] word;
        reg [2:0]   channel;
        reg         flag;
        reg [1:0]   kind;
        integer     n, bit_at;
        begin
            // Take a clear at the first frame boundary after its edge, or
            // chip_lag later. Frames are expected from the latest clear on.
            if (pending_out != pending_in && $time >= pending_time[pending_out % 4] + chip_lag) begin
                cleared = 1'b1;
                clear_position = (pending_time[pending_out % 4] + chip_lag) * 3 / 1000;
                chip_offset = pending_offset[pending_out % 4];
                restart_due = 1'b1;
                restart_owed = 1'b1;
                last_count = 64'd0;
                pending_out = pending_out + 1;
                if (pending_out == pending_in) begin
                    cleared_seen = 1'b1;
                    expecting = 1'b1;
                end
            end
            count = chip_count(frame_start);
            word = 128'd0;
            channel = 3'd0;
            flag = 1'b0;
            kind = TOKEN;
            if (restart_due) begin
                restart_due = 1'b0;
                flag = 1'b1;
                kind = RESTART;
                count = 64'd0;
            end else if (hit_percent > 0 && $unsigned($random(seed)) % 100 < hit_percent) begin
                word = {$random(seed), $random(seed), $random(seed), $random(seed)};
                word[64] = 1'b1;
                channel = $random(seed);
                flag = $unsigned($random(seed)) % 8 == 0;
                kind = flag ? REF : PHOTON;
                count = count - 4 - $unsigned($random(seed)) % 4;
            end else begin
                count = count - 4;
            end
            if ($signed(count) < $signed(last_count)) count = last_count;
            last_count = count;
            frame = {word, count[19:0], channel, flag, 8'd0};
            frame[7:0] = crc8(frame);

            // Corrupt: three flipped bits, or a frame that passes the CRC by chance
            if (corrupt_frames > 0) begin
                corrupt_frames = corrupt_frames - 1;
                corrupted = corrupted + 1;
                for (n = 0; n < 3; n = n + 1) begin
                    bit_at = $unsigned($random(seed)) % 160;
                    frame[bit_at] = ~frame[bit_at];
                end
                if (chance_every > 0 && corrupted % chance_every == 0) begin
                    if (corrupted % (2 * chance_every) == 0) begin
                        frame[31:12] = frame[31:12] + 20'd1000 + $unsigned($random(seed)) % 60000;
                        forward_jumps = forward_jumps + 1;
                    end
                    frame[7:0] = crc8(frame);
                    chance_passes = chance_passes + 1;
                end
            end else begin
                push_expect(kind, count, channel, word);
            end
            frames_sent = frames_sent + 1;
        end
    endtask

    reg cleared_seen = 1'b0;

    integer b;
    always @(negedge clk_link) begin
        if (restart_stream) begin
            restart_stream = 1'b0;
            frame = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
            next_frame = restart_at;
            frame_start = restart_at - 160;
        end
        for (b = 0; b < 24; b = b + 1) begin
            if (position == next_frame) begin
                frame_start = next_frame;
                next_frame = next_frame + 160;
                build_frame;
            end
            rx_word[b] = frame[159 - (position - frame_start)];
            position = position + 1;
        end
    end

    // Core side: check every delivered item
    reg         strict = 1'b0;
    reg [47:0]  last_coarse = 48'd0;
    integer     delivered = 0;
    integer     skipped_idles;
    integer     longest_skip = 0;
    integer     before_restart = 0;
    integer     found;

    function same_item;
        input integer index;
        begin
            same_item = expect_kind[index % 4096] == out_kind &&
                        expect_coarse[index % 4096] == out_coarse &&
                        (out_kind == TOKEN || out_kind == RESTART ||
                         (expect_channel[index % 4096] == out_channel &&
                          expect_word[index % 4096] == out_word));
        end
    endfunction

    function [47:0] true_count;
        input dummy;
        begin
            true_count = chip_offset + (cleared ? ($time * 3 / 1000 - clear_position) / 12 : 64'd0);
        end
    endfunction

    always @(posedge clk_core) begin
        // The watermark keeps the old time base until the restart item has
        // passed, and it follows an item one cycle after the item leaves
        if (!rst_core && locked && cleared && !restart_owed && watermark > true_count(0))
            fail("watermark ahead of the chip");

        if (!rst_core && out_valid && out_ready) begin
            delivered = delivered + 1;
            if (trace) $display("[trace] got kind %0d coarse %0d channel %0d word %h at %0t, S %0d",
                                out_kind, out_coarse, out_channel, out_word, $time, slot_count);
            if (strict) begin
                // Find the item among the frames sent. Idle frames need not
                // cross, every other frame must.
                found = expect_head;
                while (found < expect_tail && !same_item(found)) found = found + 1;
                if (found == expect_tail) begin
                    if (errors < 300)
                        $display("FAIL: delivered kind %0d coarse %0d channel %0d word %h matches no sent frame at %0t ps",
                                 out_kind, out_coarse, out_channel, out_word, $time);
                    errors = errors + 1;
                end else begin
                    skipped_idles = 0;
                    while (expect_head < found) begin
                        if (expect_kind[expect_head % 4096] == TOKEN) begin
                            skipped_idles = skipped_idles + 1;
                        end else begin
                            if (errors < 300)
                                $display("FAIL: sent frame kind %0d coarse %0d not delivered, next delivered coarse %0d at %0t ps",
                                         expect_kind[expect_head % 4096], expect_coarse[expect_head % 4096],
                                         out_coarse, $time);
                            errors = errors + 1;
                        end
                        expect_head = expect_head + 1;
                    end
                    expect_head = expect_head + 1;
                    if (skipped_idles > longest_skip) longest_skip = skipped_idles;
                    if (skipped_idles > 7) begin
                        if (errors < 300)
                            $display("FAIL: %0d idle frames in a row did not cross, before coarse %0d at %0t ps",
                                     skipped_idles, out_coarse, $time);
                        errors = errors + 1;
                    end
                    if (delivered == plant) fail("planted mismatch");
                end
            end else if (expect_tail == 0) begin
                before_restart = before_restart + 1;
            end
            if (out_coarse < last_coarse && out_kind != RESTART)
                fail("delivered count went back");

            // Nothing may leave while the chip still owes the restart frame of
            // the latest clear, once the frames from before it have passed
            if (pending_out != pending_in && $time > pending_time[(pending_in - 1) % 4] + 64'd1000000)
                fail("item delivered before the restart frame of the latest clear");
            if (cleared && out_coarse > true_count(0))
                fail("delivered count ahead of the chip");
            last_coarse = out_coarse;
            if (out_kind == RESTART)
                restart_owed = 1'b0;
        end

    end

    // Register access on the falling edge, held until the acknowledge
    task access;
        input         write;
        input  [7:0]  address;
        input  [31:0] data;
        output [31:0] result;
        integer waited;
        begin
            @(negedge clk_core);
            reg_sel = 1'b1;
            reg_write = write;
            reg_addr = address;
            reg_wdata = data;
            waited = 0;
            @(posedge clk_core);
            while (!reg_ack && waited < 100) begin
                @(posedge clk_core);
                waited = waited + 1;
            end
            result = reg_rdata;
            @(negedge clk_core);
            reg_sel = 1'b0;
            if (waited >= 100) fail("register access not acknowledged");
        end
    endtask

    task read_reg;
        input  [7:0]  address;
        output [31:0] result;
        begin
            access(1'b0, address, 32'd0, result);
        end
    endtask

    // Wait for locked, at most for a given time
    integer offset_at_bound;
    reg [31:0] offset_value;
    task wait_lock;
        input  [63:0] limit;
        output [63:0] took;
        reg    [63:0] start;
        begin
            start = $time;
            offset_at_bound = 255;
            while (!locked && $time - start < limit) begin
                @(posedge clk_core);
                if (offset_at_bound == 255 && $time - start > HUNT_BOUND_PS + HOLD_PS) begin
                    read_reg(REG_OFFSET, offset_value);
                    offset_at_bound = offset_value[7:0];
                end
            end
            took = $time - start;
        end
    endtask

    // Request a clear whose restart frame starts low to high bits after the
    // clear edge, and return once it has left the time base
    task send_clear;
        input local_clear;
        input integer low;
        input integer high;
        begin
            @(negedge clk_core);
            delta_low = low;
            delta_high = high;
            clear_local = local_clear;
            clear_done = 1'b0;
            cleared_seen = 1'b0;
            strict = 1'b0;
            expecting = 1'b0;
            expect_head = 0;
            expect_tail = 0;
            clear_request = 1'b1;
            while (clear_request) @(negedge clk_core);
        end
    endtask

    // Wait for a global or link clear to reach the chip
    task clear_link;
        input local_clear;
        input integer low;
        begin
            send_clear(local_clear, low, low + 40);
            while (!cleared_seen) @(negedge clk_core);
            strict = 1'b1;
        end
    endtask

    // Hold the clear after a lock as the core does, while restart_due is
    // high, which lasts at most the 42 us restart limit. The core drops that
    // clear when the lane takes a restart frame after the lock, but no clear
    // is left at the chip here, so such a frame fails.
    integer due_wait;
    integer longest_due_wait = 0;

    task wait_restart_due;
        begin
            due_wait = 0;
            while (lane_restart_due && !lane_restart_taken && due_wait < 3225) begin
                @(negedge clk_core);
                due_wait = due_wait + 1;
            end
            if (lane_restart_taken) fail("restart frame taken after the lock with no clear at the chip");
            if (lane_restart_due) fail("restart_due still high 43 us after the lock");
            if (due_wait > longest_due_wait) longest_due_wait = due_wait;
        end
    endtask

    // A link clear on a chip whose output lags: the lane waits for the late
    // restart frame, stays locked and then passes every frame
    reg [31:0] downs_before;
    reg [31:0] downs_after;

    task lagging_clear;
        input [63:0] lag;
        begin
            read_reg(REG_DOWNS, downs_before);
            chip_lag = lag;
            send_clear(1'b1, 0, 160);
            while (!cleared_seen) @(negedge clk_core);
            strict = 1'b1;
            run_traffic(60);
            read_reg(REG_DOWNS, downs_after);
            if (downs_after != downs_before || !locked) fail("link down while a late restart frame was due");
            $display("[tb_crc_hunt] link clear answered %0d us late: %0d downs, %0d items checked",
                     lag / 1000000, downs_after - downs_before, delivered);
            chip_lag = 64'd0;
        end
    endtask

    // A global clear 5 us after a link clear, both answered 20 us late. The
    // restart frame of the link clear is dropped, and only the second one
    // ends the wait.
    task lagging_pair;
        begin
            read_reg(REG_DOWNS, downs_before);
            chip_lag = 64'd20000000;
            send_clear(1'b1, 0, 160);
            #5000000;
            send_clear(1'b0, 0, 160);
            while (!cleared_seen) @(negedge clk_core);
            strict = 1'b1;
            run_traffic(60);
            read_reg(REG_DOWNS, downs_after);
            if (downs_after != downs_before || !locked) fail("link down while two late restart frames were due");
            $display("[tb_crc_hunt] link clear and global clear 5 us apart, both answered 20 us late: %0d downs, %0d items checked",
                     downs_after - downs_before, delivered);
            chip_lag = 64'd0;
        end
    endtask

    // A restart frame 45 us late misses the 42 us limit, so the link goes
    // down, relocks and is cleared again
    task late_restart;
        reg [63:0] start;
        reg [63:0] took;
        begin
            chip_lag = 64'd45000000;
            send_clear(1'b1, 0, 160);
            start = clear_time;
            while (locked && $time - start < 64'd50000000) @(posedge clk_core);
            if ($time - start < 64'd42000000 || $time - start > 64'd42300000)
                fail("a restart frame 45 us late did not take the link down 42 us after the clear");
            $display("[tb_crc_hunt] restart frame 45 us late: link down %0d ns after the clear", ($time - start) / 1000);
            chip_lag = 64'd0;
            wait_lock(REALIGN_PS, took);
            wait_restart_due;
            clear_link(1'b1, 0);
            run_traffic(60);
            if (!locked) fail("link down after the traffic");
        end
    endtask

    // Let traffic run, then check that every hit and the restart arrived
    task run_traffic;
        input integer frames;
        integer target, waited;
        begin
            hit_percent = 40;
            target = frames_sent + frames;
            while (frames_sent < target) @(negedge clk_core);
            hit_percent = 0;
            waited = 0;
            while (waited < 200) begin
                @(negedge clk_core);
                waited = waited + 1;
            end
            found = expect_head;
            while (found < expect_tail && expect_kind[found % 4096] == TOKEN) found = found + 1;
            if (found < expect_tail) begin
                $display("FAIL: sent frames not delivered, the first of kind %0d coarse %0d",
                         expect_kind[found % 4096], expect_coarse[found % 4096]);
                errors = errors + 1;
            end
        end
    endtask

    task expect_reg;
        input [7:0]  address;
        input [31:0] value;
        input [8 * 16 - 1:0] name;
        reg   [31:0] result;
        begin
            read_reg(address, result);
            if (result !== value) begin
                if (errors < 300) $display("FAIL: %0s reads %0d, expected %0d", name, result, value);
                errors = errors + 1;
            end
        end
    endtask

    // One hunt from a given start offset, then a clear and traffic
    integer      offset_seen [0:1023];
    reg [63:0]   lock_time;
    reg [63:0]   worst_lock = 64'd0;
    reg [31:0]   value;
    integer      run_count = 0;
    integer      late_hunts = 0;

    task hunt_from;
        input integer start_offset;
        input [63:0]  count_base;
        input integer burst_frames;
        input integer delta;
        reg   [63:0]  origin;
        reg   [63:0]  release_time;
        reg   [63:0]  burst_end;
        integer       burst_locks;
        integer       errors_before;
        begin
            errors_before = errors;
            // Align to a 40 ns boundary so that only the offset changes
            #(40000 - $time % 40000 + 1000);
            rst_core = 1'b1;
            strict = 1'b0;
            expecting = 1'b0;
            cleared = 1'b0;
            cleared_seen = 1'b1;
            clear_done = 1'b0;
            link_offset = 48'd0;
            chip_offset = 48'd0;
            chip_lag = 64'd0;
            pending_out = pending_in;
            free_base = count_base - position / 12;
            origin = position - position % 120;
            restart_at = origin + 240 + start_offset;
            restart_stream = 1'b1;
            corrupt_frames = burst_frames;
            chance_every = 16;
            corrupted = 0;
            #400000;
            rst_core = 1'b0;
            release_time = $time;

            // Hunt, through the burst if there is one
            burst_locks = 0;
            while (corrupt_frames > 0) begin
                @(posedge clk_core);
                if (locked) burst_locks = burst_locks + 1;
            end
            burst_end = $time;
            if (burst_locks > 0) begin
                $display("FAIL: offset %0d locked during a corrupt burst", start_offset);
                errors = errors + 1;
            end
            wait_lock(REALIGN_PS, lock_time);
            lock_time = $time - (burst_frames > 0 ? burst_end : release_time);
            if (!locked || lock_time > HUNT_BOUND_PS + HOLD_PS) begin
                late_hunts = late_hunts + 1;
                if (late_hunts > 5)
                    ;
                else if (locked)
                    $display("FAIL: start offset %0d locked after %0d ns, beyond the %0d ns hunt bound, OFFSET then %0d",
                             start_offset, lock_time / 1000, (HUNT_BOUND_PS + HOLD_PS) / 1000,
                             offset_at_bound);
                else
                    $display("FAIL: start offset %0d not locked within 1 ms", start_offset);
                errors = errors + 1;
            end
            if (lock_time > worst_lock) worst_lock = lock_time;

            // Clear once restart_due falls, as the core does after a lock
            wait_restart_due;
            clear_link(1'b0, delta);
            read_reg(REG_OFFSET, value);
            offset_seen[run_count] = (value[7:0] + 160 - start_offset) % 160;
            run_traffic(60);
            expect_reg(REG_HUNTS, 1, "HUNTS");
            expect_reg(REG_DOWNS, 0, "DOWNS");
            expect_reg(REG_COARSE_ERRORS, 0, "COARSE_ERRORS");
            expect_reg(REG_CRC_ERRORS, 0, "CRC_ERRORS");
            expect_reg(REG_FIFO_DROPS, 0, "FIFO_DROPS");
            if (!locked) fail("link down after the traffic");
            if (run_count % 16 == 0 || burst_frames > 0 || delta > 0 || errors != errors_before)
                $display("[tb_crc_hunt] start offset %0d, counts from %h: locked after %0d ns, OFFSET %0d, restart %0d bits after the clear, %0d items checked%0s",
                         start_offset, count_base[19:0], lock_time / 1000, value[7:0], clear_delta, delivered,
                         errors != errors_before ? ", FAILED" : "");
            run_count = run_count + 1;
        end
    endtask

    // A burst on a locked link with traffic: the link may go down and must
    // relock at the true offset once the burst ends
    task burst_when_locked;
        input integer burst_frames;
        reg   [63:0]  burst_end;
        reg   [31:0]  downs;
        integer       waited;
        begin
            strict = 1'b0;
            hit_percent = 40;
            chance_every = 16;
            corrupted = 0;
            corrupt_frames = burst_frames;
            while (corrupt_frames > 0) @(posedge clk_core);
            burst_end = $time;
            hit_percent = 0;

            // Wait for the link to go down and come back
            waited = 0;
            while (locked && waited < 100) begin
                @(posedge clk_core);
                waited = waited + 1;
            end
            wait_lock(REALIGN_PS, lock_time);
            lock_time = $time - burst_end;
            if (!locked || lock_time > HUNT_BOUND_PS + HOLD_PS) begin
                $display("FAIL: no relock within %0d ns of the burst end", (HUNT_BOUND_PS + HOLD_PS) / 1000);
                errors = errors + 1;
            end
            read_reg(REG_DOWNS, downs);
            $display("[tb_crc_hunt] burst of %0d frames on a locked link: %0d take-downs, relocked %0d ns after the burst",
                     burst_frames, downs, lock_time / 1000);

            // Link clear, as the core issues after a relock, then traffic
            wait_restart_due;
            clear_link(1'b1, 0);
            run_traffic(60);
            if (!locked) fail("link down after the traffic");
        end
    endtask

    integer n, offsets, different;
    reg [159:0] reference_frame;
    reg [63:0] base;

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("plant=%d", plant)) ;
        trace = $test$plusargs("trace");
        if (!$value$plusargs("offsets=%d", offsets)) offsets = 160;

        // Check the chip model's CRC against frames built elsewhere
        for (n = 0; n < 4; n = n + 1) begin
            if (n == 0 && !$value$plusargs("frame0=%h", reference_frame)) reference_frame = 160'd0;
            if (n == 1 && !$value$plusargs("frame1=%h", reference_frame)) reference_frame = 160'd0;
            if (n == 2 && !$value$plusargs("frame2=%h", reference_frame)) reference_frame = 160'd0;
            if (n == 3 && !$value$plusargs("frame3=%h", reference_frame)) reference_frame = 160'd0;
            if (reference_frame == 160'd0 || crc8(reference_frame) != reference_frame[7:0]) begin
                $display("FAIL: reference frame %0d %h missing or its CRC differs from %h",
                         n, reference_frame, crc8(reference_frame));
                errors = errors + 1;
            end
        end

        // Every start offset with counts far from and inside coarse[19:16] = 0xA
        for (n = 0; n < 2 * offsets; n = n + 1) begin
            base = (n < offsets) ? 64'h01000 + n * 977 : 64'ha0000 + n * 101;
            hunt_from(n % offsets, base, 0, 0);
            if (n == offsets - 1 || n == 2 * offsets - 1) begin
                $display("[tb_crc_hunt] counts %0s 0xA in coarse[19:16]: %0d of %0d hunts beyond the bound",
                         n < offsets ? "outside" : "inside", late_hunts, offsets);
                late_hunts = 0;
            end
        end

        // The offset register must show the same boundary for every start
        different = 0;
        for (n = 1; n < run_count; n = n + 1)
            if (offset_seen[n] != offset_seen[0]) different = different + 1;
        $display("[tb_crc_hunt] %0d hunts, OFFSET minus start offset is %0d in all but %0d",
                 run_count, offset_seen[0], different);
        if (different != 0) begin
            $display("FAIL: the reported boundary does not follow the start offset in %0d hunts", different);
            errors = errors + 1;
        end
        $display("[tb_crc_hunt] longest hunt %0d ns against %0d ns", worst_lock / 1000,
                 (HUNT_BOUND_PS + HOLD_PS) / 1000);
        $display("[tb_crc_hunt] the clear after a lock waited up to %0d ns for restart_due",
                 longest_due_wait * 40 / 3);

        // Hunts through a corrupt burst with chance CRC passes
        for (n = 0; n < 4; n = n + 1)
            hunt_from(n * 41 + 3, 64'h30000 + n * 5000, 400, 0);
        $display("[tb_crc_hunt] %0d corrupt frames so far in the last burst, %0d chance passes, %0d forward jumps",
                 corrupted, chance_passes, forward_jumps);

        // Bursts on a locked link, each after a clean hunt
        hunt_from(70, 64'h3000, 0, 0);
        burst_when_locked(300);
        hunt_from(71, 64'h58000, 0, 0);
        burst_when_locked(1000);

        // Restart frames sent up to one frame period after the clear edge
        $display("[tb_crc_hunt] restart frames at every distance from the clear");
        for (n = 0; n < 4; n = n + 1)
            hunt_from(17 * n, 64'h2000, 0, 40 * n);

        // Restart frames of a chip whose output lags by 20 and 40 us, two
        // clears answered late, and one answered past the limit
        $display("[tb_crc_hunt] restart frames of a lagging chip");
        hunt_from(23, 64'h4000, 0, 0);
        lagging_clear(64'd20000000);
        lagging_clear(64'd40000000);
        lagging_pair;
        late_restart;

        $display("[tb_crc_hunt] %0d chance passes, %0d of them jumping forward, %0d items delivered, longest run of uncrossed idle frames %0d",
                 chance_passes, forward_jumps, delivered, longest_skip);

        if (errors == 0) begin
            $display("PASS");
            $finish;
        end else begin
            $display("FAIL: %0d errors", errors);
            $fatal(1);
        end
    end

endmodule
