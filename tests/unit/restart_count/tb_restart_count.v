// Restart-frame count testbench

`timescale 1ps / 1ps

module tb_restart_count;
    localparam [1:0] TOKEN = 2'd0, PHOTON = 2'd1, REF = 2'd2, RESTART = 2'd3;

    // Restart limit (42 us) and unknown count
    localparam LIMIT   = 3150;
    localparam UNKNOWN = 511;

    integer errors = 0;
    integer seed = 7;
    reg     hold_checked;
    reg [8 * 64 - 1:0] case_name = "power-up";

    reg clk = 1'b0;
    always #6667 clk = ~clk;

    // Device under test
    reg          rst = 1'b1;
    reg          flush = 1'b0;
    reg          count_clear = 1'b0;
    reg          locked = 1'b0;
    reg  [71:0]  read_data = 72'd0;
    wire         read_empty;
    wire         read_enable;
    wire         out_valid;
    wire [1:0]   out_kind;
    wire [47:0]  out_coarse;
    wire [2:0]   out_channel;
    wire [127:0] out_word;
    wire [47:0]  watermark;
    wire         waiting_restart;
    wire         restart_lost;
    wire         restart_due;
    wire         restart_taken;
    wire         clear_hold;
    wire         event_drop;

    tt_link_reader dut (
        .clk               (clk),
        .rst               (rst),
        .flush             (flush),
        .read_empty        (read_empty),
        .read_enable       (read_enable),
        .read_data         (read_data),
        .slot_count        (48'd0),
        .count_clear       (count_clear),
        .count_clear_local (1'b0),
        .locked            (locked),
        .out_valid         (out_valid),
        .out_ready         (1'b1),
        .out_kind          (out_kind),
        .out_coarse        (out_coarse),
        .out_channel       (out_channel),
        .out_word          (out_word),
        .watermark         (watermark),
        .waiting_restart   (waiting_restart),
        .restart_lost      (restart_lost),
        .restart_due       (restart_due),
        .restart_taken     (restart_taken),
`ifndef READER_WITHOUT_CLEAR_HOLD
        .clear_hold        (clear_hold),
`endif
        .event_drop        (event_drop)
    );

    // Tie clear_hold low for a reader that has no such output
`ifdef READER_WITHOUT_CLEAR_HOLD
    assign clear_hold = 1'b0;
`endif

    // Items in push order, each with its index as coarse count. S and every
    // offset stay 0, so the reader passes the count on unchanged.
    reg [1:0]   item_kind    [0:65535];
    reg [2:0]   item_channel [0:65535];
    reg [127:0] item_word    [0:65535];
    reg         item_banned  [0:65535];
    integer     items = 0;
    reg         banning = 1'b0;

    // Crossing FIFO model
    reg [71:0] fifo_beat [0:8191];
    integer    fifo_item [0:8191];
    reg        fifo_last [0:8191];
    integer    fifo_head = 0;
    integer    fifo_tail = 0;

    assign read_empty = (fifo_head == fifo_tail);

    task put_beat;
        input [71:0]  beat;
        input integer id;
        input         last;
        begin
            if (fifo_tail - fifo_head >= 8192) begin
                $display("ERROR: FIFO model overflow in %0s", case_name);
                $fatal(1, "FIFO model overflow");
            end
            fifo_beat[fifo_tail % 8192] = beat;
            fifo_item[fifo_tail % 8192] = id;
            fifo_last[fifo_tail % 8192] = last;
            fifo_tail = fifo_tail + 1;
        end
    endtask

    // Push one item
    integer last_item;

    task push;
        input [1:0] kind;
        integer     id;
        reg [71:0]  head;
        begin
            id = items % 65536;
            items = items + 1;
            item_kind[id]    = kind;
            item_channel[id] = $random(seed);
            item_word[id]    = 128'd0;
            item_banned[id]  = banning;
            if (kind == PHOTON || kind == REF)
                item_word[id] = {$random(seed), $random(seed), $random(seed), $random(seed)};
            head = {1'b1, kind, item_channel[id], id[19:0], 46'd0};
            if (kind == TOKEN || kind == RESTART) begin
                put_beat(head, id, 1'b1);
            end else begin
                put_beat(head, id, 1'b0);
                put_beat({8'd0, item_word[id][127:64]}, id, 1'b0);
                put_beat({8'd0, item_word[id][63:0]}, id, 1'b1);
            end
            last_item = id;
        end
    endtask

    task push_hits;
        input integer count;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1)
                push(($unsigned($random(seed)) % 4 == 0) ? REF : PHOTON);
        end
    endtask

    // Reference of the rule. Its state holds during a cycle, and the edge
    // that ends the cycle applies the cycle's clear, flush, lock and read.
    integer ref_count = UNKNOWN;
    reg     ref_exact = 1'b0;
    reg     ref_waiting = 1'b1;
    reg     ref_answered = 1'b0;
    reg     ref_lost = 1'b0;
    integer ref_anchor = 0;
    reg     ref_taken = 1'b0;
    reg     ref_drop = 1'b0;
    reg     ref_out = 1'b0;
    integer ref_out_item = 0;
    reg     hold_before = 1'b0;

    // Reader pipeline in the reference: the beats read from the FIFO one
    // and two cycles ago. An item is read in the cycle in which its last
    // beat is two cycles old, unless a flush or a core reset comes first.
    reg     stage1_valid = 1'b0;
    reg     stage1_last = 1'b0;
    integer stage1_item = 0;
    reg     stage2_valid = 1'b0;
    reg     stage2_last = 1'b0;
    integer stage2_item = 0;

    // Observed events for the case checks
    integer now = 0;
    integer restart_items = 0;
    integer last_restart_item = -1;
    integer outputs = 0;
    integer taken_pulses = 0;
    integer drop_pulses = 0;
    integer lost_rises = 0;
    integer lost_rise_cycle = -1;
    integer due_fall_cycle = -1;
    integer hold_cycles = 0;
    integer hold_first = -1;
    integer hold_last = -1;
    integer mismatches = 0;
    integer case_mismatches = 0;
    reg     lost_before = 1'b0;
    reg     due_before = 1'b1;

    task mismatch;
        input [8 * 64 - 1:0] what;
        input integer        seen;
        input integer        wanted;
        begin
            if (case_mismatches < 8)
                $display("ERROR cycle %0d (%0s): %0s is %0d, the rule gives %0d", now - 1, case_name, what,
                         seen, wanted);
            mismatches = mismatches + 1;
            case_mismatches = case_mismatches + 1;
            errors = errors + 1;
        end
    endtask

    always @(posedge clk) begin : monitor
        reg         s_rst, s_flush, s_clear, s_locked, s_read;
        reg         o_valid, o_waiting, o_lost, o_due, o_taken, o_hold, o_drop;
        reg [1:0]   o_kind;
        reg [2:0]   o_channel;
        reg [47:0]  o_coarse;
        reg [127:0] o_word;
        reg         reading, restart, keep, take, stray, at_limit, hold_wanted, due_wanted;
        integer     cycle, id, left, count_next, outstanding;

        // Sample the cycle that this edge ends
        s_rst     = rst;
        s_flush   = flush;
        s_clear   = count_clear;
        s_locked  = locked;
        s_read    = read_enable && !read_empty;
        o_valid   = out_valid;
        o_kind    = out_kind;
        o_channel = out_channel;
        o_coarse  = out_coarse;
        o_word    = out_word;
        o_waiting = waiting_restart;
        o_lost    = restart_lost;
        o_due     = restart_due;
        o_taken   = restart_taken;
        o_hold    = clear_hold;
        o_drop    = event_drop;
        #1;
        now   = now + 1;
        cycle = now - 1;

        // Apply a core reset
        if (s_rst) begin
            ref_count    = UNKNOWN;
            ref_exact    = 1'b0;
            ref_waiting  = 1'b1;
            ref_answered = 1'b0;
            ref_lost     = 1'b0;
            ref_anchor   = now;
            ref_taken    = 1'b0;
            ref_drop     = 1'b0;
            ref_out      = 1'b0;
        end

        // Compare the outputs of the cycle
        due_wanted  = !ref_answered && cycle < ref_anchor + LIMIT;
        hold_wanted = s_locked && !ref_exact && ref_count != 0;
        if (o_waiting !== ref_waiting)
            mismatch("waiting_restart", o_waiting, ref_waiting);
        if (o_lost !== ref_lost)
            mismatch("restart_lost", o_lost, ref_lost);
        if (o_due !== due_wanted)
            mismatch("restart_due", o_due, due_wanted);
        if (o_taken !== ref_taken)
            mismatch("restart_taken", o_taken, ref_taken);
        if (o_drop !== ref_drop)
            mismatch("event_drop", o_drop, ref_drop);
        if (hold_checked && o_hold !== hold_wanted && o_hold !== hold_before)
            mismatch("clear_hold", o_hold, hold_wanted);
        hold_before = hold_wanted;
        if (o_valid !== (ref_out && !s_flush)) begin
            mismatch("out_valid", o_valid, ref_out && !s_flush);
        end else if (o_valid) begin
            id = ref_out_item;
            if (o_kind !== item_kind[id] || o_channel !== item_channel[id] || o_coarse !== id ||
                o_word !== item_word[id])
                mismatch("output item", o_coarse, id);
        end

        // Record what was seen
        if (o_valid) begin
            outputs = outputs + 1;
            if (o_kind == RESTART) begin
                restart_items = restart_items + 1;
                last_restart_item = o_coarse;
            end
            if (o_coarse < 65536 && item_banned[o_coarse]) begin
                $display("ERROR cycle %0d (%0s): item %0d, sent between a clear and the frame that ends its wait, reached the output",
                         cycle, case_name, o_coarse);
                errors = errors + 1;
            end
        end
        if (o_taken)
            taken_pulses = taken_pulses + 1;
        if (o_drop)
            drop_pulses = drop_pulses + 1;
        if (o_lost && !lost_before) begin
            lost_rises = lost_rises + 1;
            lost_rise_cycle = cycle;
        end
        if (!o_due && due_before)
            due_fall_cycle = cycle;
        if (o_hold) begin
            hold_cycles = hold_cycles + 1;
            if (hold_first < 0)
                hold_first = cycle;
            hold_last = cycle;
        end
        lost_before = o_lost;
        due_before  = o_due;

        // Step the reference through the edge
        if (!s_rst) begin
            reading = stage2_valid && stage2_last && !s_flush;
            id      = stage2_item;
            restart = reading && item_kind[id] == RESTART;
            if (restart)
                keep = s_locked && ref_waiting && ref_count <= 1;
            else
                keep = s_locked && !ref_waiting;
            take  = restart && keep;
            stray = restart && s_locked && !ref_waiting;

            // Count the frames due
            left       = (restart && ref_count > 0) ? ref_count - 1 : ref_count;
            at_limit   = (now == ref_anchor + LIMIT) && !s_clear;
            count_next = s_clear ? ((left + 1 > UNKNOWN) ? UNKNOWN : left + 1) : (at_limit ? 0 : left);

            // Track exactness and the take-down
            outstanding = s_clear ? left : count_next;
            if (s_flush)
                ref_lost = 1'b0;
            else if ((at_limit && ref_waiting && ref_exact && left != 0) || stray)
                ref_lost = 1'b1;
            ref_exact = s_locked && !s_flush && (ref_exact || outstanding == 0);
            ref_count = count_next;

            if (s_flush || s_clear)
                ref_waiting = 1'b1;
            else if (take)
                ref_waiting = 1'b0;
            if (s_clear) begin
                ref_anchor   = now;
                ref_answered = 1'b0;
            end else if (take) begin
                ref_answered = 1'b1;
            end

            ref_taken    = take;
            ref_drop     = reading && !keep;
            ref_out      = reading && keep;
            ref_out_item = id;
        end

        // Move the beats, empty the FIFO at a flush or reset, load read_data
        if (s_rst || s_flush) begin
            stage1_valid = 1'b0;
            stage2_valid = 1'b0;
            fifo_head    = fifo_tail;
        end else begin
            stage2_valid = stage1_valid;
            stage2_last  = stage1_last;
            stage2_item  = stage1_item;
            stage1_valid = s_read;
            if (s_read) begin
                stage1_last = fifo_last[fifo_head % 8192];
                stage1_item = fifo_item[fifo_head % 8192];
                read_data   = fifo_beat[fifo_head % 8192];
                fifo_head   = fifo_head + 1;
            end
        end
    end

    // Drive stimulus 2 ps after the edge, once the monitor has sampled
    task tick;
        begin
            @(posedge clk);
            #2;
        end
    endtask

    task wait_cycles;
        input integer cycles;
        integer n;
        begin
            for (n = 0; n < cycles; n = n + 1)
                tick;
        end
    endtask

    // Ban every item not yet read at a clear: the reader reads it after the
    // clear, before the frame that ends the wait
    task ban_queued;
        integer n;
        begin
            if (stage1_valid)
                item_banned[stage1_item] = 1'b1;
            for (n = fifo_head; n < fifo_tail; n = n + 1)
                item_banned[fifo_item[n % 8192]] = 1'b1;
        end
    endtask

    // Clear the chip, at most once per 12 cycles. clear_edge is the edge
    // that takes the clear.
    integer clear_edge = 0;

    task clear_chip;
        begin
            if (banning)
                ban_queued;
            count_clear = 1'b1;
            clear_edge  = now + 1;
            tick;
            count_clear = 1'b0;
            wait_cycles(11);
        end
    endtask

    integer reset_edge = 0;

    task core_reset;
        begin
            rst    = 1'b1;
            locked = 1'b0;
            flush  = 1'b0;
            wait_cycles(4);
            reset_edge = now;
            rst = 1'b0;
        end
    endtask

    // Take the link down, then flush for 20 cycles
    task take_down;
        begin
            locked = 1'b0;
            tick;
            flush = 1'b1;
            wait_cycles(20);
            flush = 1'b0;
            tick;
        end
    endtask

    // Flush for a link reset request, with the lock dropped a cycle later
    // or kept
    task link_reset;
        input keep_lock;
        begin
            flush = 1'b1;
            tick;
            locked = keep_lock;
            wait_cycles(19);
            flush = 1'b0;
            tick;
        end
    endtask

    task lock;
        begin
            locked = 1'b1;
            tick;
        end
    endtask

    task check;
        input [8 * 96 - 1:0] what;
        input                good;
        begin
            if (!good) begin
                $display("ERROR (%0s): %0s", case_name, what);
                errors = errors + 1;
            end
        end
    endtask

    // Wait for every item to be read
    task drain;
        integer n;
        begin
            n = 0;
            while ((fifo_head != fifo_tail || stage1_valid || stage2_valid) && n < 20000) begin
                tick;
                n = n + 1;
            end
            wait_cycles(3);
        end
    endtask

    // Run past the limit of a clear
    task pass_limit;
        input integer anchor;
        begin
            while (now < anchor + LIMIT + 4)
                tick;
        end
    endtask

    // Counters at the start of a case
    integer restarts_at_mark;
    integer outputs_at_mark;
    integer taken_at_mark;
    integer drops_at_mark;
    integer lost_at_mark;
    integer cases = 0;
    integer failed_cases = 0;
    integer errors_at_case_start = 0;

    // Start from a locked lane with an exact count of 0: a core reset, the
    // lock, the limit of the reset, then a clear and its frame
    task start_case;
        input [8 * 64 - 1:0] name;
        begin
            case_name = name;
            case_mismatches = 0;
            errors_at_case_start = errors;
            banning = 1'b0;
            $display("[restart-count] case: %0s", name);
            core_reset;
            wait_cycles(30);
            lock;
            pass_limit(reset_edge);
            clear_chip;
            push(RESTART);
            drain;
            check("the start-up clear was not answered", !waiting_restart && !restart_lost);
            mark;
        end
    endtask

    task mark;
        begin
            restarts_at_mark = restart_items;
            outputs_at_mark  = outputs;
            taken_at_mark    = taken_pulses;
            drops_at_mark    = drop_pulses;
            lost_at_mark     = lost_rises;
            hold_cycles      = 0;
            hold_first       = -1;
            hold_last        = -1;
        end
    endtask

    // Check that a new clear is answered by its own frame
    task clear_answered;
        integer restarts_before;
        begin
            restarts_before = restart_items;
            clear_chip;
            push(RESTART);
            drain;
            check("a clear after the case was not answered by its own frame",
                  !waiting_restart && restart_items == restarts_before + 1 && last_restart_item == last_item);
        end
    endtask

    task end_case;
        begin
            cases = cases + 1;
            if (errors == errors_at_case_start) begin
                $display("[restart-count]   pass");
            end else begin
                $display("[restart-count]   FAILED with %0d errors", errors - errors_at_case_start);
                failed_cases = failed_cases + 1;
            end
        end
    endtask

    // Clears outstanding, then their frames with hits and tokens between.
    // Only the last frame ends the wait, and the limit of the last clear
    // passes without a take-down.
    task outstanding_clears;
        input integer clears;
        integer       n;
        integer       last_clear;
        reg [8 * 64 - 1:0] name;
        begin
            $sformat(name, "%0d clears outstanding", clears);
            start_case(name);
            push_hits(4);
            drain;
            banning = 1'b1;
            for (n = 0; n < clears; n = n + 1) begin
                clear_chip;
                if (n % 3 == 0)
                    push(TOKEN);
            end
            last_clear = clear_edge;
            for (n = 0; n < clears; n = n + 1) begin
                if (n == clears - 1)
                    banning = 1'b0;
                push(RESTART);
                if (n < clears - 1) begin
                    banning = 1'b1;
                    push_hits(n % 3);
                    if (n % 5 == 0)
                        push(TOKEN);
                end
                if (n % 16 == 15)
                    drain;
            end
            banning = 1'b0;
            push_hits(3);
            drain;
            check("the last frame did not end the wait", !waiting_restart);
            check("a restart item other than the last frame's was passed",
                  restart_items == restarts_at_mark + 1 && last_restart_item == last_item - 3);
            check("restart_taken did not pulse exactly once", taken_pulses == taken_at_mark + 1);
            pass_limit(last_clear);
            check("restart_lost rose", lost_rises == lost_at_mark);
            $display("[restart-count]   %0d frames read, %0d restart item, %0d drop events, restart_lost %0d",
                     clears, restart_items - restarts_at_mark, drop_pulses - drops_at_mark,
                     lost_rises - lost_at_mark);
            clear_answered;
            end_case;
        end
    endtask

    // A clear while the lane hunts, the lock, a second clear, then the
    // frames: the first is dropped and the second ends the wait. Without
    // the first frame the second is dropped too, and the wait lasts until
    // the limit of the second clear, with no take-down.
    task unlocked_clear;
        input first_lost;
        integer second_clear;
        integer lock_cycle;
        integer first_frame;
        begin
            start_case(first_lost ? "clear while hunting, its frame lost" :
                                    "clear while hunting, its frame after the lock");
            take_down;
            wait_cycles(50);
            clear_chip;
            wait_cycles(100);
            lock_cycle = now;
            lock;
            wait_cycles(20);
            clear_chip;
            second_clear = clear_edge;
            wait_cycles(30);
            if (!first_lost) begin
                push(RESTART);
                first_frame = last_item;
                push_hits(2);
            end
            push(RESTART);
            push_hits(2);
            drain;
            if (!first_lost) begin
                check("the second frame did not end the wait",
                      !waiting_restart && restart_items == restarts_at_mark + 1 &&
                      last_restart_item == last_item - 2 && last_restart_item != first_frame);
                check("restart_due did not fall at the second frame", !restart_due);
                check("clear_hold still high with nothing due", !clear_hold);
                pass_limit(second_clear);
                $display("[restart-count]   second frame took the lane, clear_hold high for %0d cycles from cycle %0d after the lock",
                         hold_cycles, hold_first - lock_cycle);
            end else begin
                check("a frame ended the wait", waiting_restart && restart_items == restarts_at_mark);
                pass_limit(second_clear);
                check("restart_due did not fall at the limit of the second clear",
                      due_fall_cycle == second_clear + LIMIT);
                check("clear_hold was not high from the lock to the limit",
                      !hold_checked ||
                      (hold_first >= lock_cycle && hold_first <= lock_cycle + 1 &&
                       hold_last >= second_clear + LIMIT - 1 && hold_last <= second_clear + LIMIT &&
                       hold_cycles == hold_last - hold_first + 1));
                check("clear_hold still high after the limit", !clear_hold);
                $display("[restart-count]   waited to the limit, restart_due fell at cycle %0d after the second clear, clear_hold high for cycles %0d to %0d after the lock",
                         due_fall_cycle - second_clear, hold_first - lock_cycle, hold_last - lock_cycle);
            end
            check("restart_lost rose", lost_rises == lost_at_mark);

            // Send the link clear that waited for restart_due
            clear_answered;
            end_case;
        end
    endtask

    // The frame of the unlocked clear comes after the lock and before any
    // other clear: it is the latest clear's, so it ends the wait
    task unlocked_clear_alone;
        begin
            start_case("clear while hunting, no clear after the lock");
            take_down;
            wait_cycles(50);
            clear_chip;
            wait_cycles(100);
            lock;
            wait_cycles(40);
            push(RESTART);
            push_hits(2);
            drain;
            check("the frame of the unlocked clear did not end the wait",
                  !waiting_restart && restart_items == restarts_at_mark + 1 && last_restart_item == last_item - 2);
            check("restart_lost rose", lost_rises == lost_at_mark);
            clear_answered;
            end_case;
        end
    endtask

    // A clear while hunting whose frame is read before the lock: the count
    // is 0 and exact after the lock and expects no frame, so the limit
    // passes without a take-down, and the link clear after it ends the wait
    task frame_while_hunting;
        begin
            start_case("frame read while hunting");
            take_down;
            wait_cycles(50);
            clear_chip;
            push(RESTART);
            drain;
            wait_cycles(50);
            lock;
            pass_limit(clear_edge);
            check("the frame read while hunting ended the wait", waiting_restart && restart_items == restarts_at_mark);
            check("restart_lost rose with no frame due", lost_rises == lost_at_mark);
            check("restart_due did not fall at the limit", due_fall_cycle == clear_edge + LIMIT);
            $display("[restart-count]   restart_due fell %0d cycles after the clear, restart_lost %0d",
                     due_fall_cycle - clear_edge, lost_rises - lost_at_mark);
            clear_answered;
            end_case;
        end
    endtask

    // Core reset with clears outstanding, and their frames after it. No
    // frame ends the wait before the limit, counted from the reset or from
    // a clear that follows it.
    task reset_frames;
        input clear_after;
        integer n;
        integer anchor;
        integer lock_cycle;
        begin
            start_case(clear_after ? "core reset, a clear after it, frames after both" :
                                     "core reset with three frames still to come");
            for (n = 0; n < 3; n = n + 1)
                clear_chip;
            wait_cycles(20);
            core_reset;
            anchor = reset_edge;
            mark;
            wait_cycles(60);
            lock_cycle = now;
            lock;
            wait_cycles(100);
            if (clear_after) begin
                wait_cycles(900);
                clear_chip;
                anchor = clear_edge;
            end
            for (n = 0; n < 3 + clear_after; n = n + 1) begin
                push(RESTART);
                push_hits(1);
                wait_cycles(200);
            end
            drain;
            check("a frame ended the wait before the limit", waiting_restart && restart_items == restarts_at_mark);
            check("restart_due fell before the limit", restart_due);
            pass_limit(anchor);
            check("restart_due did not fall at the limit", due_fall_cycle == anchor + LIMIT);
            check("restart_lost rose", lost_rises == lost_at_mark);
            check("clear_hold was not high up to the limit",
                  !hold_checked || (hold_last >= anchor + LIMIT - 1 && hold_last <= anchor + LIMIT && !clear_hold));
            $display("[restart-count]   %0d drop events, restart_due fell %0d cycles after the %0s, clear_hold high from cycle %0d after the lock",
                     drop_pulses - drops_at_mark, due_fall_cycle - anchor, clear_after ? "clear" : "reset",
                     hold_first - lock_cycle);
            clear_answered;
            end_case;
        end
    endtask

    // An exact count whose frame never comes takes the link down at the
    // limit, with one clear or with two and only the first frame
    task missing_frame;
        input integer clears;
        integer n;
        begin
            start_case(clears == 1 ? "frame missing, one clear" : "frame missing, two clears");
            for (n = 0; n < clears; n = n + 1)
                clear_chip;
            if (clears > 1) begin
                push(RESTART);
                drain;
            end
            pass_limit(clear_edge);
            check("restart_lost did not rise at the limit",
                  lost_rises == lost_at_mark + 1 && lost_rise_cycle == clear_edge + LIMIT);
            check("a frame ended the wait", restart_items == restarts_at_mark);
            $display("[restart-count]   restart_lost rose %0d cycles after the latest clear", lost_rise_cycle - clear_edge);
            take_down;
            check("the flush did not clear restart_lost", !restart_lost);
            lock;
            clear_answered;
            end_case;
        end
    endtask

    // A frame read in the cycle before the edge of the limit, in the cycle
    // that ends at it, and one cycle late. It ends the wait in each, and
    // only the late one leaves restart_lost set by the limit.
    task frame_at_limit;
        input integer late;
        reg [8 * 64 - 1:0] name;
        begin
            $sformat(name, "frame read %0s", late < 0 ? "in the cycle before the limit" :
                                             late == 0 ? "in the cycle that ends at the limit" :
                                             "one cycle after the limit");
            start_case(name);
            clear_chip;
            while (now < clear_edge + LIMIT + late - 3)
                tick;
            push(RESTART);
            drain;
            check("the frame did not end the wait", !waiting_restart && restart_items == restarts_at_mark + 1);
            if (late > 0)
                check("restart_lost did not rise at the limit",
                      lost_rises == lost_at_mark + 1 && lost_rise_cycle == clear_edge + LIMIT);
            else
                check("restart_lost rose for a frame read by the limit", lost_rises == lost_at_mark);
            $display("[restart-count]   frame read in the cycle that ends at edge %0d after the clear, restart_lost %0d",
                     LIMIT + late, lost_rises - lost_at_mark);
            take_down;
            lock;
            clear_answered;
            end_case;
        end
    endtask

    // A restart frame while the lane is locked and not waiting
    task stray_frame;
        begin
            start_case("stray frame while not waiting");
            push_hits(2);
            push(RESTART);
            push_hits(2);
            drain;
            check("restart_lost did not rise at the stray frame", lost_rises == lost_at_mark + 1 && restart_lost);
            check("the stray frame was passed on", restart_items == restarts_at_mark);
            take_down;
            check("the flush did not clear restart_lost", !restart_lost);
            lock;
            clear_answered;
            end_case;
        end
    endtask

    // Two clears, then the first frame with a photon ahead of it, and a
    // flush that starts 0 to 7 cycles after they are queued. The frame is
    // the fourth beat, leaves the FIFO 3 cycles after queuing and is read 2
    // cycles later, so it counts when the flush starts 6 or more cycles
    // after queuing. A frame dropped by the flush leaves the count too high,
    // and the second frame then waits for the limit. The flush follows a
    // take-down, comes with a link reset request, or comes while the lane
    // stays locked.
    task flush_in_flight;
        input integer delay;
        input integer style;
        integer flush_start;
        reg [8 * 64 - 1:0] name;
        begin
            flush_start = (style == 0) ? delay + 1 : delay;
            $sformat(name, "%0s, flush from cycle %0d after queuing",
                     style == 0 ? "take-down" : style == 1 ? "link reset" : "flush under lock", flush_start);
            start_case(name);
            clear_chip;
            clear_chip;
            push(PHOTON);
            push(RESTART);
            wait_cycles(delay);
            if (style == 0)
                take_down;
            else
                link_reset(style == 2);
            lock;
            wait_cycles(10);
            push(RESTART);
            push_hits(1);
            drain;
            if (flush_start >= 6) begin
                check("the second frame did not end the wait after the first was read",
                      !waiting_restart && restart_items == restarts_at_mark + 1);
                pass_limit(clear_edge);
            end else begin
                check("the second frame ended the wait with the first one flushed",
                      waiting_restart && restart_items == restarts_at_mark);
                pass_limit(clear_edge);
                check("restart_due did not fall at the limit", due_fall_cycle == clear_edge + LIMIT);
                clear_answered;
            end
            check("restart_lost rose", lost_rises == lost_at_mark);
            $display("[restart-count]   %0d drop events, the second frame %0s the wait, clear_hold high for %0d cycles",
                     drop_pulses - drops_at_mark, flush_start >= 6 ? "ended" : "did not end", hold_cycles);
            clear_answered;
            end_case;
        end
    endtask

    // Traffic through two clears: every item queued or sent between the
    // first clear and the frame of the second is banned from the output,
    // and every one after that frame arrives
    task traffic_through_clears;
        integer n;
        integer outputs_before;
        begin
            start_case("traffic through two clears");
            for (n = 0; n < 25; n = n + 1) begin
                push_hits(1);
                wait_cycles(3);
            end
            push_hits(20);
            banning = 1'b1;
            clear_chip;
            for (n = 0; n < 20; n = n + 1) begin
                push_hits(1);
                if (n == 5)
                    clear_chip;
                if (n == 10)
                    push(RESTART);
                push(TOKEN);
                wait_cycles(2);
            end
            banning = 1'b0;
            push(RESTART);
            outputs_before = outputs;
            for (n = 0; n < 40; n = n + 1) begin
                push_hits(1);
                if (n % 4 == 0)
                    push(TOKEN);
                wait_cycles(3);
            end
            drain;
            check("the second frame did not end the wait",
                  !waiting_restart && restart_items == restarts_at_mark + 1);
            check("items after the frame were lost", outputs - outputs_before == 51);
            $display("[restart-count]   %0d items out in all, %0d after the second frame, %0d drop events",
                     outputs - outputs_at_mark, outputs - outputs_before, drop_pulses - drops_at_mark);
            clear_answered;
            end_case;
        end
    endtask

    // Random clears, frames, hits, link resets, stray frames and core
    // resets, checked against the reference alone. The chip answers every
    // clear in order, after a lag, and frames sent while the link is down
    // or hunting are lost.
    integer owed_time [0:1023];
    integer owed_in = 0;
    integer owed_out = 0;

    task random_traffic;
        input integer cycles;
        integer start;
        integer quiet;
        integer hunt;
        integer burst;
        integer lag;
        integer last_owed;
        integer clears;
        integer takes_before;
        integer lost_before_run;
        begin
            start_case("random traffic");
            start = now;
            quiet = 0;
            hunt = 0;
            burst = 0;
            clears = 0;
            last_owed = 0;
            takes_before = taken_pulses;
            lost_before_run = lost_rises;
            while (now < start + cycles) begin
                count_clear = 1'b0;

                // Take the link down after restart_lost or now and then
                if (locked && (restart_lost || $unsigned($random(seed)) % 6000 == 0)) begin
                    if ($random(seed) % 2 == 0)
                        take_down;
                    else
                        link_reset(1'b0);
                    hunt = $unsigned($random(seed)) % 400;
                end
                if (!locked && !flush) begin
                    if (hunt == 0)
                        locked = 1'b1;
                    else
                        hunt = hunt - 1;
                end

                // Clears, sometimes in bursts of up to 40
                if (burst == 0 && $unsigned($random(seed)) % 8000 == 0)
                    burst = 1 + $unsigned($random(seed)) % 40;
                if (quiet == 0 && (burst > 0 || $unsigned($random(seed)) % 1500 == 0)) begin
                    count_clear = 1'b1;
                    clears = clears + 1;
                    quiet = 12 + $unsigned($random(seed)) % 4;
                    if (burst > 0)
                        burst = burst - 1;
                    lag = now + 4 + $unsigned($random(seed)) % 600;
                    last_owed = (lag > last_owed) ? lag : last_owed + 1;
                    owed_time[owed_in % 1024] = last_owed;
                    owed_in = owed_in + 1;
                end
                if (quiet > 0)
                    quiet = quiet - 1;

                // Restart frames, lost while the link is down or hunting
                // except now and then
                if (owed_out != owed_in && now >= owed_time[owed_out % 1024]) begin
                    if (locked || $unsigned($random(seed)) % 8 == 0)
                        push(RESTART);
                    owed_out = owed_out + 1;
                end

                // Hits and tokens, a rare stray frame, a rarer core reset
                if ($unsigned($random(seed)) % 6 == 0)
                    push_hits(1);
                if ($unsigned($random(seed)) % 40 == 0)
                    push(TOKEN);
                if ($unsigned($random(seed)) % 20000 == 0)
                    push(RESTART);
                if ($unsigned($random(seed)) % 30000 == 0) begin
                    count_clear = 1'b0;
                    core_reset;
                    hunt = 50;
                end
                tick;
            end
            count_clear = 1'b0;
            drain;
            $display("[restart-count]   %0d cycles, %0d clears, %0d frames taken, %0d take-downs by restart_lost, %0d items out",
                     now - start, clears, taken_pulses - takes_before, lost_rises - lost_before_run,
                     outputs - outputs_at_mark);
            take_down;
            lock;
            pass_limit(clear_edge > reset_edge ? clear_edge : reset_edge);
            end_case;
        end
    endtask

    integer random_cycles;
    integer offset;
    reg [8 * 16 - 1:0] group;

    initial begin
`ifdef READER_WITHOUT_CLEAR_HOLD
        hold_checked = 1'b0;
        $display("[restart-count] reader without clear_hold, which is not checked");
`else
        hold_checked = 1'b1;
`endif
        if (!$value$plusargs("seed=%d", seed))
            seed = 7;
        if (!$value$plusargs("random_cycles=%d", random_cycles))
            random_cycles = 60000;
        if (!$value$plusargs("group=%s", group))
            group = "main";
        if (group != "main" && group != "all" && group != "limit_edge") begin
            $display("FAIL: unknown case group %0s", group);
            $fatal(1, "unknown case group");
        end
        $display("[restart-count] case group %0s", group);
        tick;

        // Run the frame read in the cycle that ends at the limit as a
        // group of its own
        if (group != "main")
            frame_at_limit(0);
        if (group != "limit_edge") begin
            outstanding_clears(4);
            outstanding_clears(20);
            outstanding_clears(263);
            unlocked_clear_alone;
            unlocked_clear(1'b0);
            unlocked_clear(1'b1);
            frame_while_hunting;
            reset_frames(1'b0);
            reset_frames(1'b1);
            missing_frame(1);
            missing_frame(2);
            stray_frame;
            frame_at_limit(-1);
            frame_at_limit(1);
            for (offset = 0; offset <= 6; offset = offset + 1)
                flush_in_flight(offset, 0);
            for (offset = 2; offset <= 6; offset = offset + 4) begin
                flush_in_flight(offset, 1);
                flush_in_flight(offset, 2);
            end
            traffic_through_clears;
            random_traffic(random_cycles);
        end
        finish;
    end

    task finish;
        begin
            $display("[restart-count] %0d cycles, %0d cases, %0d failed, %0d mismatches against the rule",
                     now, cases, failed_cases, mismatches);
            if (cases == 0) begin
                $display("FAIL: no case in group %0s", group);
                $fatal(1, "no case run");
            end else if (errors == 0) begin
                $display("PASS");
                $finish;
            end else begin
                $display("FAIL: %0d errors", errors);
                $fatal(1, "restart count failed");
            end
        end
    endtask

    // Overall time limit
    initial begin
        #20_000_000_000;
        $display("FAIL: time limit");
        $fatal(1, "time limit");
    end
endmodule
