// Binner dead-time suppression

module tb_binner_deadtime;

    localparam TAGS = 60000;

    localparam [1:0] TOKEN   = 2'd0;
    localparam [1:0] PHOTON  = 2'd1;
    localparam [1:0] REF     = 2'd2;
    localparam [1:0] RESTART = 2'd3;

    // Expected outcome that a case gives its photon
    localparam [1:0] KEPT       = 2'd0;
    localparam [1:0] SUPPRESSED = 2'd1;
    localparam [1:0] FREE       = 2'd2;
    localparam [1:0] DROPPED    = 2'd3;

    // Depth of each offset FIFO
    localparam FIFO_DEPTH = 17;

    // Tag states
    localparam [2:0] WAITING   = 3'd0;
    localparam [2:0] WRITTEN   = 3'd1;
    localparam [2:0] RESTARTED = 3'd2;
    localparam [2:0] RESET     = 3'd3;
    localparam [2:0] EITHER    = 3'd4;

    // Planted reference errors, which must make the test fail
    localparam PLANT_BOUNDARY = 1;
    localparam PLANT_NARROW   = 2;
    localparam PLANT_RESTART  = 3;
    localparam PLANT_LATE     = 4;
    localparam PLANT_REF      = 5;
    localparam PLANT_COUNT    = 6;
    localparam PLANT_DEPTH    = 7;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #5 clk = ~clk;

    reg         in_valid = 1'b0;
    wire        in_ready;
    reg  [1:0]  in_kind = 2'd0;
    reg  [47:0] in_coarse = 48'd0;
    reg  [2:0]  in_channel = 3'd0;
    reg  [16:0] in_phase = 17'd0;
    reg  [1:0]  in_expect = FREE;

    reg         flush = 1'b0;
    reg         upstream_restart = 1'b0;

    reg         drift_enable = 1'b0;
    reg  [16:0] expected_phase = 17'h10000;
    reg  [3:0]  gain_shift = 4'd0;

    wire        bank_valid;
    reg         bank_ready = 1'b1;
    wire [47:0] bank_slot;
    wire [2:0]  bank_channel;
    wire [16:0] bank_fine;
    wire [47:0] bank_mark;
    wire        bank_discard;
    wire        full_drop;
    wire [5:0]  restart_drops;

    reg         reg_sel = 1'b0;
    reg         reg_write = 1'b0;
    reg  [7:0]  reg_addr = 8'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        reg_clamp;

    tt_binner dut (
        .clk(clk), .rst(rst),
        .in_valid(in_valid), .in_ready(in_ready), .in_kind(in_kind),
        .in_coarse(in_coarse), .in_channel(in_channel), .in_phase(in_phase),
        .flush(flush), .upstream_restart(upstream_restart), .upstream_ready(1'b1),
        .drift_enable(drift_enable), .expected_phase(expected_phase),
        .gain_shift(gain_shift),
        .bank_valid(bank_valid), .bank_ready(bank_ready), .bank_slot(bank_slot),
        .bank_channel(bank_channel), .bank_fine(bank_fine), .bank_mark(bank_mark),
        .bank_discard(bank_discard), .full_drop(full_drop), .restart_drops(restart_drops),
        .reg_sel(reg_sel), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_clamp(reg_clamp)
    );

    integer errors = 0;
    integer plant = 0;
    reg     check_expect = 1'b1;
    integer seed = 7;
    integer cycle = 0;
    integer case_number = 0;

    task fail;
        input [8*72-1:0] text;
        begin
            if (errors < 20) $display("FAIL: %0s (case %0d, cycle %0d)", text, case_number, cycle);
            errors = errors + 1;
            if (plant != 0) begin
                $display("FAIL: stopped at the first error of the planted run");
                $finish;
            end

            // Stop a broken run early, because each unmatched tag slows the
            // search of every later bank write
            if (errors == 100) begin
                $display("FAIL: stopped after %0d errors", errors);
                $finish;
            end
        end
    endtask

    // Stop a run that can no longer go on
    task abort;
        input [8*72-1:0] text;
        begin
            fail(text);
            $display("FAIL: %0d errors", errors);
            $finish;
        end
    endtask

    // Wrap-safe slot order
    function slot_le;
        input [47:0] a;
        input [47:0] b;
        reg   [47:0] difference;
        begin
            difference = b - a;
            slot_le = ~difference[47];
        end
    endfunction

    // Reference of the rule, applied at full width in the order the binner
    // takes the items. Times are in 1/16 slot, 52 bits modulo 2^52, so a
    // difference is exact while it stays below 2^51 units.
    reg [15:0] ref_dead [0:7];
    reg [51:0] ref_last [0:7];
    reg        ref_armed [0:7];
    reg [31:0] ref_count [0:7];
    integer    ref_drift [0:7];
    reg [47:0] ref_watermark;
    reg [15:0] late_dead [0:7];
    reg        late_pending [0:7];

    // Expected tags
    reg [47:0] exp_slot [0:TAGS - 1];
    reg [2:0]  exp_channel [0:TAGS - 1];
    reg [16:0] exp_fine [0:TAGS - 1];
    reg [2:0]  exp_state [0:TAGS - 1];
    integer    exp_case [0:TAGS - 1];
    integer    tags = 0;
    integer    oldest = 0;

    // Figures of the run
    integer photons = 0;
    integer kept = 0;
    integer suppressed_total = 0;
    integer at_boundary = 0;
    integer below_boundary = 0;
    integer early_tags = 0;
    integer aliased = 0;
    integer refs_inside = 0;
    integer model_restart_drops = 0;
    integer either_tags = 0;
    integer accesses = 0;
    integer reads_checked = 0;
    integer clamps_due = 0;
    integer clamps_allowed = 0;
    integer clamps_seen = 0;
    integer restart_drop_count = 0;
    integer saturated_reads = 0;
    integer full_due = 0;
    integer full_seen = 0;
    integer latency = 0;
    integer latency_max = 0;
    integer latency_case = 0;

    // Access monitor
    reg        access_open = 1'b0;
    reg        access_made = 1'b0;
    integer    access_rise = 0;
    integer    access_cycle = 0;
    reg        access_write = 1'b0;
    reg [7:0]  access_addr = 8'd0;
    reg [31:0] access_wdata = 32'd0;
    reg        fired_1 = 1'b0;
    reg        fired_2 = 1'b0;
    reg        fired_3 = 1'b0;
    integer    reset_end = 0;
    reg     in_reset = 1'b1;
    integer last_ref_cycle = -100;
    integer blocked_cycles = 0;
    integer stalled_cycles = 0;

    // Photons 4 cycles apart, beside which the input must stay open
    reg     watch_ready = 1'b0;
    integer last_take_cycle = -100;
    integer phase_seen [0:3];

    // Offset FIFOs filled with the watermark held still
    reg        fill_mode = 1'b0;
    reg [47:0] fill_count;
    reg [47:0] fill_offset;
    integer    fifo_held [0:2];
    reg        overflow;

    // Old time base flag allowed from a flush to the restart item behind it
    reg     discard_allowed = 1'b0;
    integer discard_until = -1;

    // Bank order and mark
    reg [47:0] last_slot;
    reg [47:0] mark_seen;
    reg        any_written = 1'b0;
    integer    rebase = 0;

    reg signed [71:0] t;
    reg        [51:0] units;
    reg signed [51:0] difference;
    reg signed [19:0] narrow;
    reg               suppress;
    reg               narrow_suppress;
    reg        [15:0] dead;
    reg        [31:0] expected_data;
    reg        [31:0] wdata_seen;
    reg               fire;
    integer           me, mk, mc, found;

    always @(posedge clk) begin
        cycle = cycle + 1;
        fire = in_valid && in_ready;

        if (rst) begin
            if (fire) fail("item taken during reset");
            if (reg_ack) fail("acknowledge during reset");
            for (mc = 0; mc < 8; mc = mc + 1) begin
                ref_dead[mc] = 16'd0;
                ref_armed[mc] = 1'b0;
                ref_count[mc] = 32'd0;
                ref_drift[mc] = 0;
                late_pending[mc] = 1'b0;
            end
            for (mk = oldest; mk < tags; mk = mk + 1)
                if (exp_state[mk] == WAITING || exp_state[mk] == EITHER) exp_state[mk] = RESET;
            ref_watermark = 48'd0;
            access_open = 1'b0;
            fired_1 = 1'b0;
            fired_2 = 1'b0;
            fired_3 = 1'b0;
            in_reset = 1'b1;
            any_written = 1'b0;
            mark_seen = bank_mark;
            discard_allowed = 1'b0;
        end else begin
            if (in_reset) reset_end = cycle;
            in_reset = 1'b0;

            // Drops of each cycle
            if (full_drop === 1'b1) begin
                full_seen = full_seen + 1;
                if (full_seen > full_due) fail("full drop without a tag that found its FIFO full");
            end else if (full_drop !== 1'b0) begin
                fail("full drop unknown");
            end
            restart_drop_count = restart_drop_count + restart_drops;

            // Old time base flag
            if (bank_discard !== 1'b0 && !discard_allowed && cycle > discard_until)
                fail("write flagged as old time base without a flush");

            // Bank order and mark
            if (rebase > 0) begin
                rebase = rebase - 1;
                mark_seen = bank_mark;
                any_written = 1'b0;
            end else begin
                if (!slot_le(mark_seen, bank_mark)) fail("bank mark moved back");
                mark_seen = bank_mark;
            end

            // Match each write with a kept tag
            if (bank_valid && bank_ready) begin
                if (any_written && rebase == 0 && !slot_le(last_slot, bank_slot)) fail("bank writes out of slot order");
                last_slot = bank_slot;
                any_written = 1'b1;
                found = -1;
                for (mk = oldest; mk < tags && found < 0; mk = mk + 1)
                    if ((exp_state[mk] == WAITING || exp_state[mk] == EITHER) && exp_slot[mk] == bank_slot &&
                        exp_channel[mk] == bank_channel && exp_fine[mk] == bank_fine)
                        found = mk;
                if (found < 0) begin
                    fail("bank write that matches no kept tag");
                    if (errors < 20)
                        $display("      slot %h channel %0d fine %h", bank_slot, bank_channel, bank_fine);
                end else begin
                    exp_state[found] = WRITTEN;
                end
                while (oldest < tags && exp_state[oldest] != WAITING && exp_state[oldest] != EITHER)
                    oldest = oldest + 1;
            end

            // Register accesses. The binner makes each in the first free cycle
            // from the select on, one that follows three cycles in which it took
            // no item, and acknowledges in the next cycle. Items taken before the
            // free cycle are judged before the access, the others after it.
            if (reg_ack === 1'b1) begin
                if (!reg_sel) begin
                    fail("acknowledge without a select");
                end else if (!access_open || !access_made || cycle != access_cycle + 1) begin
                    fail("acknowledge not in the cycle after the first free cycle");
                    if (errors < 20)
                        $display("      select from cycle %0d, free cycle %0d", access_rise,
                                 access_made ? access_cycle : -1);
                end
                latency = cycle - access_rise;
                if (latency > latency_max) latency_max = latency;
                if (latency > latency_case) latency_case = latency;
                if (latency > 8) fail("acknowledge later than 8 cycles after the select");
                if (access_open && !access_write) begin
                    reads_checked = reads_checked + 1;
                    if (reg_rdata !== expected_data) begin
                        fail("register read differs from the reference");
                        if (errors < 20)
                            $display("      word %0d read %h, expected %h", access_addr, reg_rdata, expected_data);
                    end
                end
                if (in_valid && !in_ready && cycle - last_ref_cycle > 2)
                    fail("binner took no item in the cycle of the acknowledge");
                if (access_open) accesses = accesses + 1;
                access_open = 1'b0;
            end else if (reg_ack !== 1'b0) begin
                fail("acknowledge unknown");
            end

            if (reg_sel && !access_open && reg_ack !== 1'b1) begin
                if (cycle < reset_end + 2) fail("select earlier than the bus can raise it after a reset");
                if (watch_ready) begin
                    mk = fire ? 0 : cycle - last_take_cycle;
                    if (mk < 4) phase_seen[mk] = phase_seen[mk] + 1;
                end
                access_open = 1'b1;
                access_made = 1'b0;
                access_rise = cycle;
                access_write = reg_write;
                access_addr = reg_addr;
                access_wdata = reg_wdata;
                if (reg_write && reg_addr < 8'd8 && reg_wdata > 32'h0000_FFFF)
                    clamps_allowed = clamps_allowed + 1;
            end

            if (access_open && !access_made && cycle >= reset_end + 8 && !fired_1 && !fired_2 && !fired_3) begin
                access_made = 1'b1;
                access_cycle = cycle;
                if (!access_write) begin
                    if (access_addr < 8'd8)
                        expected_data = {16'd0, ref_dead[access_addr[2:0]]};
                    else if (access_addr < 8'd16)
                        expected_data = ref_count[access_addr[2:0]];
                    else
                        expected_data = 32'd0;
                    if (access_addr >= 8'd8 && access_addr < 8'd16 && expected_data == 32'hFFFF_FFFF)
                        saturated_reads = saturated_reads + 1;
                end else if (access_addr < 8'd8) begin
                    wdata_seen = access_wdata;
                    if (wdata_seen > 32'h0000_FFFF) begin
                        clamps_due = clamps_due + 1;
                        wdata_seen = 32'h0000_FFFF;
                    end
                    if (plant == PLANT_LATE) begin
                        late_dead[access_addr[2:0]] = wdata_seen[15:0];
                        late_pending[access_addr[2:0]] = 1'b1;
                    end else begin
                        ref_dead[access_addr[2:0]] = wdata_seen[15:0];
                    end
                end else if (access_addr < 8'd16) begin
                    ref_count[access_addr[2:0]] = 32'd0;
                end
            end

            // The input stays open for cycles 0 to 3 of an access, also in the
            // access cycle, which is when the next item comes at the full hit
            // rate. It closes from cycle 4 until the access.
            if (access_open && in_valid && !in_ready && cycle >= reset_end + 8 && cycle - last_ref_cycle > 2 &&
                cycle <= access_rise + 3 && (!access_made || cycle <= access_cycle))
                fail("binner stopped taking items before cycle 4 of an access");
            if (fire && access_open && cycle >= access_rise + 4 && (!access_made || cycle == access_cycle))
                fail("item taken from cycle 4 of an access until the access");
            if (access_open && in_valid && !in_ready)
                blocked_cycles = blocked_cycles + 1;
            if (watch_ready && in_ready !== 1'b1) fail("binner input closed beside photons 4 cycles apart");

            // Items, in the order the binner takes them
            if (fire) begin

                case (in_kind)
                    PHOTON: begin
                        photons = photons + 1;
                        t = $signed({24'd0, in_coarse}) * 131072 - $signed({55'd0, in_phase}) +
                            ref_drift[in_channel];
                        units = t[64:13];
                        dead = ref_dead[in_channel];
                        difference = units - ref_last[in_channel];
                        narrow = units[19:0] - ref_last[in_channel][19:0];
                        if (plant == PLANT_NARROW)
                            suppress = dead != 16'd0 && ref_armed[in_channel] && narrow < $signed({4'd0, dead});
                        else if (plant == PLANT_BOUNDARY)
                            suppress = dead != 16'd0 && ref_armed[in_channel] && difference <= $signed({36'd0, dead});
                        else
                            suppress = dead != 16'd0 && ref_armed[in_channel] && difference < $signed({36'd0, dead});
                        narrow_suppress = dead != 16'd0 && ref_armed[in_channel] && narrow < $signed({4'd0, dead});

                        // Figures that show which parts of the rule were met
                        if (dead != 16'd0 && ref_armed[in_channel]) begin
                            if (difference == $signed({36'd0, dead})) at_boundary = at_boundary + 1;
                            if (difference == $signed({36'd0, dead}) - 1) below_boundary = below_boundary + 1;
                            if (difference < 0) early_tags = early_tags + 1;
                            if (narrow_suppress && !suppress) aliased = aliased + 1;
                        end

                        // An accepted tag that finds its offset FIFO full is dropped
                        overflow = 1'b0;
                        if (fill_mode && !suppress) begin
                            fill_offset = in_coarse - t[64:17];
                            if (fill_offset > 48'd2) abort("tag outside the three offset FIFOs");
                            if (fifo_held[fill_offset] >= FIFO_DEPTH - (plant == PLANT_DEPTH)) begin
                                overflow = 1'b1;
                                full_due = full_due + 1;
                            end else begin
                                fifo_held[fill_offset] = fifo_held[fill_offset] + 1;
                            end
                        end

                        if (check_expect && in_expect != FREE &&
                            (suppress != (in_expect == SUPPRESSED) || overflow != (in_expect == DROPPED))) begin
                            fail("reference disagrees with the outcome the case expects");
                            if (errors < 20)
                                $display("      channel %0d at %h, L %h, D %0d, armed %0d, expected %0s",
                                         in_channel, units, ref_last[in_channel], dead, ref_armed[in_channel],
                                         in_expect == SUPPRESSED ? "suppressed" :
                                         in_expect == DROPPED ? "dropped at a full FIFO" : "kept");
                        end

                        if (suppress) begin
                            suppressed_total = suppressed_total + 1;
                            if (ref_count[in_channel] != 32'hFFFF_FFFF &&
                                !(plant == PLANT_COUNT && ref_count[in_channel] == 32'hFFFF_FFFE))
                                ref_count[in_channel] = ref_count[in_channel] + 32'd1;
                        end else begin
                            kept = kept + 1;
                            ref_last[in_channel] = units;
                            ref_armed[in_channel] = 1'b1;
                            // A dropped tag has set L but is never written
                            if (tags >= TAGS) begin
                                fail("tag list full");
                            end else if (!overflow) begin
                                exp_slot[tags] = t[64:17];
                                exp_channel[tags] = in_channel;
                                exp_fine[tags] = t[16:0];
                                exp_state[tags] = WAITING;
                                exp_case[tags] = case_number;
                                tags = tags + 1;
                            end
                        end

                        // A planted late write takes effect one tag after the access
                        if (late_pending[in_channel]) begin
                            ref_dead[in_channel] = late_dead[in_channel];
                            late_pending[in_channel] = 1'b0;
                        end
                    end

                    REF: begin
                        last_ref_cycle = cycle;
                        if (ref_armed[in_channel] && ref_dead[in_channel] != 16'd0)
                            refs_inside = refs_inside + 1;
                        if (drift_enable) begin
                            me = $signed({15'd0, in_phase}) - $signed({15'd0, expected_phase});
                            mk = ref_drift[in_channel] + ((me - ref_drift[in_channel]) >>> gain_shift);
                            if (mk > 131071) mk = 131071;
                            if (mk < -131071) mk = -131071;
                            ref_drift[in_channel] = mk;
                        end
                        if (plant == PLANT_REF) begin
                            t = $signed({24'd0, in_coarse}) * 131072 - $signed({55'd0, in_phase}) +
                                ref_drift[in_channel];
                            ref_last[in_channel] = t[64:13];
                            ref_armed[in_channel] = 1'b1;
                        end
                    end

                    RESTART: begin
                        // Tags above B are still held and are dropped; a due tag may still be on its way out
                        for (mk = oldest; mk < tags; mk = mk + 1)
                            if (exp_state[mk] == WAITING) begin
                                if (slot_le(exp_slot[mk], ref_watermark - 48'd2)) begin
                                    exp_state[mk] = EITHER;
                                    either_tags = either_tags + 1;
                                end else begin
                                    exp_state[mk] = RESTARTED;
                                    model_restart_drops = model_restart_drops + 1;
                                end
                            end
                        if (plant != PLANT_RESTART)
                            for (mc = 0; mc < 8; mc = mc + 1) ref_armed[mc] = 1'b0;
                        fill_mode = 1'b0;
                        for (mc = 0; mc < 3; mc = mc + 1) fifo_held[mc] = 0;
                        rebase = 6;
                        if (discard_allowed) begin
                            discard_allowed = 1'b0;
                            discard_until = cycle + 6;
                        end
                    end

                    default: ;
                endcase
                if (fill_mode && in_coarse != fill_count) abort("watermark moved while the FIFOs fill");
                ref_watermark = in_coarse;
            end

            if (!drift_enable)
                for (mc = 0; mc < 8; mc = mc + 1) ref_drift[mc] = 0;

            // Watchdogs
            if (access_open && cycle - access_rise > 100) abort("access not acknowledged within 100 cycles");
            stalled_cycles = (in_valid && !in_ready) ? stalled_cycles + 1 : 0;
            if (stalled_cycles > 200) abort("item not taken within 200 cycles");
            if (cycle > 2000000) abort("run longer than 2,000,000 cycles");

            fired_3 = fired_2;
            fired_2 = fired_1;
            fired_1 = fire;
            if (fire) last_take_cycle = cycle;

            // One clamp pulse per clamped write
            if (reg_clamp === 1'b1) begin
                clamps_seen = clamps_seen + 1;
                if (clamps_seen > clamps_allowed) fail("clamp pulse without a clamped write");
            end else if (reg_clamp !== 1'b0) begin
                fail("clamp output unknown");
            end
        end
    end

    // Stimulus

    reg [47:0] coarse;
    reg [31:0] read_data;

    // Offer one item and return once the binner has taken it. A restart item
    // leaves the link reader in the cycle before it reaches the binner.
    task offer;
        input [1:0]  kind;
        input [2:0]  channel;
        input [16:0] phase;
        input [1:0]  expect;
        begin
            if (kind == RESTART) begin
                upstream_restart <= 1'b1;
                @(posedge clk);
                upstream_restart <= 1'b0;
            end
            in_valid   <= 1'b1;
            in_kind    <= kind;
            in_coarse  <= coarse;
            in_channel <= channel;
            in_phase   <= phase;
            in_expect  <= expect;
            @(posedge clk);
            while (!in_ready) @(posedge clk);
            in_valid   <= 1'b0;
            in_expect  <= FREE;
        end
    endtask

    task token;
        offer(TOKEN, 3'd0, 17'd0, FREE);
    endtask

    // Photon whose tag lies at a time in 1/16 slot plus a part of 2^13 fine
    // units, with the drift of its channel at 0. Its count is the current one
    // or the first at or after the tag, so counts never decrease.
    reg [64:0] fine_time;
    reg [47:0] needed;
    reg [64:0] phase_wide;

    task photon_at;
        input [2:0]  channel;
        input [51:0] time_units;
        input [12:0] part;
        input [1:0]  expect;
        begin
            fine_time = {time_units, part};
            needed = (fine_time + 65'h1FFFF) >> 17;
            if (slot_le(needed, coarse)) needed = coarse;
            phase_wide = {needed, 17'd0} - fine_time;
            if (phase_wide > 65'h1FFFF) begin
                fail("case puts a tag more than a slot before its count");
                phase_wide = 65'd0;
            end
            coarse = needed;
            offer(PHOTON, channel, phase_wide[16:0], expect);
        end
    endtask

    // Register access with the select held through the acknowledge, then the
    // four idle cycles that the bus leaves at least between two accesses. The
    // bus takes no request during a core reset and raises the select 2 cycles
    // after it takes one, so a select comes 2 cycles after the reset ends at
    // the earliest.
    task access;
        input        write;
        input [7:0]  address;
        input [31:0] data;
        begin
            #1;
            while (in_reset || cycle < reset_end + 1) begin
                @(posedge clk);
                #1;
            end
            reg_sel   <= 1'b1;
            reg_write <= write;
            reg_addr  <= address;
            reg_wdata <= data;
            @(posedge clk);
            while (!reg_ack) @(posedge clk);
            read_data = reg_rdata;
            reg_sel   <= 1'b0;
            reg_write <= 1'b0;
            repeat (4) @(posedge clk);
        end
    endtask

    task set_dead;
        input [2:0]  channel;
        input [31:0] value;
        access(1'b1, {5'd0, channel}, value);
    endtask

    task read_all;
        integer word;
        begin
            for (word = 0; word < 16; word = word + 1) access(1'b0, word, 32'd0);
        end
    endtask

    // Let every held tag leave, then check that none was lost
    task settle;
        integer scan;
        begin
            coarse = coarse + 3;
            token;
            repeat (40) @(posedge clk);
            #1;
            for (scan = oldest; scan < tags; scan = scan + 1)
                if (exp_state[scan] == WAITING) begin
                    fail("kept tag never written");
                    if (errors < 20)
                        $display("      tag %0d of case %0d: slot %h channel %0d fine %h", scan, exp_case[scan],
                                 exp_slot[scan], exp_channel[scan], exp_fine[scan]);
                    exp_state[scan] = RESET;
                end
            if (clamps_seen != clamps_due) fail("clamp pulses differ from the clamped writes");
            clamps_seen = clamps_due;
            clamps_allowed = clamps_due;
            if (full_seen != full_due) begin
                fail("full drops differ from the tags that found their FIFO full");
                if (errors < 20) $display("      counted %0d, expected %0d", full_seen, full_due);
            end
            full_seen = full_due;
        end
    endtask

    function pending_due;
        input dummy;
        integer scan;
        begin
            pending_due = 1'b0;
            for (scan = oldest; scan < tags; scan = scan + 1)
                if (exp_state[scan] == WAITING && slot_le(exp_slot[scan], ref_watermark - 48'd2))
                    pending_due = 1'b1;
        end
    endfunction

    // Restart item with a new count, once the due tags have left
    task restart;
        input [47:0] count;
        integer waited;
        begin
            waited = 0;
            #1;
            while (waited < 60 && pending_due(1'b0)) begin
                @(posedge clk);
                #1;
                waited = waited + 1;
            end
            coarse = count;
            offer(RESTART, 3'd0, 17'd0, FREE);
        end
    endtask

    task flush_pulse;
        begin
            flush <= 1'b1;
            discard_allowed = 1'b1;
            @(posedge clk);
            flush <= 1'b0;
        end
    endtask

    task next_case;
        input [8*64-1:0] text;
        begin
            case_number = case_number + 1;
            latency_case = 0;
            $display("[binner-deadtime] case %0d: %0s", case_number, text);
        end
    endtask

    // Random traffic

    integer per_slot;
    integer traffic_done;
    integer quiet_channel;

    task random_item;
        input integer big_steps;
        integer r;
        reg [2:0] channel;
        begin
            r = $unsigned($random(seed)) % 1000;
            if (per_slot >= 8 || r < 150) begin
                if (big_steps && r < 3)
                    coarse = coarse + 8000 + $unsigned($random(seed)) % 57000;
                else
                    coarse = coarse + 1 + $unsigned($random(seed)) % 3;
                per_slot = 0;
            end

            // Most photons fall on a few channels, the quiet one now and then
            r = $unsigned($random(seed)) % 100;
            channel = (r < 40) ? 3'd1 : (r < 60) ? 3'd2 : $random(seed);
            if (channel == quiet_channel && ($unsigned($random(seed)) % 20) != 0) channel = 3'd0;

            r = $unsigned($random(seed)) % 100;
            if (r < 5)
                offer(REF, channel, $random(seed), FREE);
            else if (r < 12)
                token;
            else begin
                offer(PHOTON, channel, $random(seed), FREE);
                per_slot = per_slot + 1;
            end
        end
    endtask

    // Dead times that put many tags near the boundary, and clamped values
    function [31:0] random_dead;
        input integer r;
        begin
            case (r % 12)
                0: random_dead = 0;
                1: random_dead = 1;
                2: random_dead = 2 + $unsigned($random(seed)) % 14;
                3: random_dead = 16;
                4: random_dead = 47 + $unsigned($random(seed)) % 3;
                5: random_dead = 64;
                6: random_dead = 100 + $unsigned($random(seed)) % 100;
                7: random_dead = 400;
                8: random_dead = 1000 + $unsigned($random(seed)) % 3000;
                9: random_dead = 32'hFFFF;
                10: random_dead = 32'h10000 + $unsigned($random(seed)) % 1000;
                default: random_dead = $unsigned($random(seed)) % 256;
            endcase
        end
    endfunction

    // Register traffic beside the lane: dead times, reads, clears, free offsets
    task random_accesses;
        integer r;
        begin
            while (!traffic_done) begin
                repeat ($unsigned($random(seed)) % 40) @(posedge clk);
                r = $unsigned($random(seed)) % 100;
                if (r < 30)
                    set_dead($random(seed), random_dead($unsigned($random(seed))));
                else if (r < 75)
                    access(1'b0, 8 + $unsigned($random(seed)) % 8, 32'd0);
                else if (r < 85)
                    access(1'b0, $unsigned($random(seed)) % 8, 32'd0);
                else if (r < 93)
                    access(1'b1, 8 + $unsigned($random(seed)) % 8, $random(seed));
                else
                    access($random(seed), 16 + $unsigned($random(seed)) % 48, $random(seed));
            end
        end
    endtask

    reg [51:0] base;
    integer    n, m, ch, offset, start_cycle, scan, due;
    integer    accesses_before, drops_before, model_drops_before, full_before;

    initial begin
        if (!$value$plusargs("plant=%d", plant)) plant = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 7;
        if ($test$plusargs("no_expect")) check_expect = 1'b0;
        for (ch = 0; ch < 8; ch = ch + 1) begin
            ref_last[ch] = 52'd0;
            late_pending[ch] = 1'b0;
            late_dead[ch] = 16'd0;
        end
        ref_watermark = 48'd0;
        for (n = 0; n < 4; n = n + 1) phase_seen[n] = 0;
        for (n = 0; n < 3; n = n + 1) fifo_held[n] = 0;
        per_slot = 0;
        quiet_channel = 7;
        traffic_done = 0;
        if (plant != 0) $display("[binner-deadtime] planted reference error %0d", plant);

        // Offer an item during reset
        coarse = 48'hffff_ffff_f000;
        in_valid <= 1'b1;
        in_kind <= PHOTON;
        repeat (5) @(posedge clk);
        in_valid <= 1'b0;

        next_case("access in the first cycle after reset ends");
        rst <= 1'b0;
        access(1'b0, 8'd3, 32'd0);
        access(1'b0, 8'd11, 32'd0);
        restart(coarse);
        settle;

        next_case("hit exactly D after the last accepted hit is kept");
        base = {coarse + 48'd10, 4'd0};
        set_dead(3'd0, 16);
        photon_at(3'd0, base, 13'd0, KEPT);
        photon_at(3'd0, base + 16, 13'd0, KEPT);
        photon_at(3'd0, base + 31, 13'd8191, SUPPRESSED);
        photon_at(3'd0, base + 32, 13'd0, KEPT);
        photon_at(3'd0, base + 47, 13'd4000, SUPPRESSED);
        photon_at(3'd0, base + 48, 13'd8191, KEPT);
        settle;

        next_case("truncation to 1/16 slot at the boundary");
        base = {coarse + 48'd10, 4'd0};
        set_dead(3'd0, 5);
        photon_at(3'd0, base, 13'd8191, KEPT);
        photon_at(3'd0, base + 5, 13'd0, KEPT);
        photon_at(3'd0, base + 9, 13'd8191, SUPPRESSED);
        photon_at(3'd0, base + 10, 13'd0, KEPT);
        set_dead(3'd0, 1);
        photon_at(3'd0, base + 10, 13'd8191, SUPPRESSED);
        photon_at(3'd0, base + 11, 13'd0, KEPT);
        photon_at(3'd0, base + 11, 13'd0, SUPPRESSED);
        settle;

        next_case("largest dead time, 0xFFFF units");
        base = {coarse + 48'd5000, 4'd0};
        set_dead(3'd0, 32'hFFFF);
        photon_at(3'd0, base, 13'd100, KEPT);
        for (n = 1; n < 16; n = n + 1) begin
            coarse = coarse + 255;
            token;
        end
        photon_at(3'd0, base + 52'hFFFE, 13'd8191, SUPPRESSED);
        photon_at(3'd0, base + 52'hFFFF, 13'd0, KEPT);
        photon_at(3'd0, base + 52'hFFFF + 52'hFFFE, 13'd0, SUPPRESSED);
        settle;

        next_case("D = 0 keeps every tag and still sets L");
        base = {coarse + 48'd10, 4'd0};
        set_dead(3'd1, 0);
        for (n = 0; n < 12; n = n + 1) photon_at(3'd1, base + n / 3, 13'd0, KEPT);
        set_dead(3'd1, 100);
        photon_at(3'd1, base + 3 + 99, 13'd0, SUPPRESSED);
        photon_at(3'd1, base + 3 + 100, 13'd0, KEPT);
        set_dead(3'd1, 0);
        photon_at(3'd1, base + 3 + 100, 13'd0, KEPT);
        photon_at(3'd1, base + 3 + 101, 13'd0, KEPT);
        settle;

        next_case("dead time runs from the last accepted hit only");
        base = {coarse + 48'd10, 4'd0};
        set_dead(3'd2, 40);
        photon_at(3'd2, base, 13'd0, KEPT);
        for (n = 1; n < 8; n = n + 1) photon_at(3'd2, base + 5 * n + 1, 13'd0, SUPPRESSED);
        photon_at(3'd2, base + 40, 13'd0, KEPT);
        photon_at(3'd2, base + 79, 13'd0, SUPPRESSED);
        photon_at(3'd2, base + 80, 13'd0, KEPT);
        settle;

        next_case("tag reordered within its lane");
        base = {coarse + 48'd10, 4'd0};
        set_dead(3'd2, 48);
        photon_at(3'd2, base + 16, 13'd0, KEPT);
        photon_at(3'd2, base + 1, 13'd0, SUPPRESSED);
        photon_at(3'd2, base + 63, 13'd0, SUPPRESSED);
        photon_at(3'd2, base + 64, 13'd0, KEPT);
        set_dead(3'd2, 5);
        photon_at(3'd2, base + 96, 13'd0, KEPT);
        photon_at(3'd2, base + 81, 13'd0, SUPPRESSED);
        set_dead(3'd2, 0);
        photon_at(3'd2, base + 112, 13'd0, KEPT);
        photon_at(3'd2, base + 97, 13'd0, KEPT);
        set_dead(3'd2, 20);
        photon_at(3'd2, base + 116, 13'd0, SUPPRESSED);
        photon_at(3'd2, base + 117, 13'd0, KEPT);
        settle;

        // Lane order against time order: A arrives first and is kept, B lies
        // 14 units before it, and X is 390 units after A but 404 after B
        set_dead(3'd2, 400);
        base = {coarse + 48'd100, 4'd0};
        photon_at(3'd2, base, 13'd0, KEPT);
        photon_at(3'd2, base + 1023, 13'd0, KEPT);
        photon_at(3'd2, base + 1009, 13'd0, SUPPRESSED);
        photon_at(3'd2, base + 1413, 13'd0, SUPPRESSED);
        settle;

        // Drift of +1 and then -1 slot puts a later tag 47 units before L
        next_case("tag 47 units before L through the drift");
        drift_enable <= 1'b1;
        gain_shift <= 4'd0;
        expected_phase <= 17'd0;
        repeat (4) @(posedge clk);
        coarse = coarse + 10;
        set_dead(3'd3, 48);
        offer(REF, 3'd3, 17'h1FFFF, FREE);
        repeat (8) @(posedge clk);
        offer(PHOTON, 3'd3, 17'd0, KEPT);
        repeat (8) @(posedge clk);
        expected_phase <= 17'h1FFFF;
        repeat (2) @(posedge clk);
        offer(REF, 3'd3, 17'd0, FREE);
        repeat (8) @(posedge clk);
        offer(PHOTON, 3'd3, 17'h1FFFF, SUPPRESSED);
        set_dead(3'd3, 0);
        offer(PHOTON, 3'd3, 17'h1FFFF, KEPT);
        set_dead(3'd3, 48);
        offer(PHOTON, 3'd3, 17'd0, SUPPRESSED);
        settle;
        drift_enable <= 1'b0;
        expected_phase <= 17'h10000;
        repeat (4) @(posedge clk);
        settle;

        next_case("reference items are never suppressed and start no dead time");
        base = {coarse + 48'd10, 4'd0};
        set_dead(3'd3, 100);
        photon_at(3'd3, base, 13'd0, KEPT);
        coarse = base[51:4] + 1;
        offer(REF, 3'd3, 17'd0, FREE);
        offer(REF, 3'd3, 17'd0, FREE);
        photon_at(3'd3, base + 99, 13'd0, SUPPRESSED);
        offer(REF, 3'd3, 17'd0, FREE);
        photon_at(3'd3, base + 100, 13'd0, KEPT);
        photon_at(3'd3, base + 150, 13'd0, SUPPRESSED);
        settle;
        access(1'b0, 8'd11, 32'd0);

        next_case("tokens are ignored");
        base = {coarse + 48'd10, 4'd0};
        set_dead(3'd4, 30);
        photon_at(3'd4, base, 13'd0, KEPT);
        for (n = 0; n < 5; n = n + 1) token;
        photon_at(3'd4, base + 29, 13'd0, SUPPRESSED);
        token;
        photon_at(3'd4, base + 30, 13'd0, KEPT);
        settle;

        next_case("restart item clears every channel, in lane order");
        base = {coarse + 48'd10, 4'd0};
        set_dead(3'd4, 200);
        set_dead(3'd5, 200);
        photon_at(3'd4, base, 13'd0, KEPT);
        photon_at(3'd5, base, 13'd0, KEPT);
        settle;
        photon_at(3'd4, base + 199, 13'd0, SUPPRESSED);
        restart(coarse);
        photon_at(3'd4, base + 199, 13'd0, KEPT);
        photon_at(3'd4, base + 200, 13'd0, SUPPRESSED);
        photon_at(3'd5, base + 199, 13'd0, KEPT);
        settle;

        // Suppressed, restart, kept, as close as the lane sends them
        base = {coarse + 48'd10, 4'd0};
        photon_at(3'd4, base, 13'd0, KEPT);
        photon_at(3'd4, base + 20, 13'd0, SUPPRESSED);
        offer(RESTART, 3'd0, 17'd0, FREE);
        photon_at(3'd4, base + 21, 13'd0, KEPT);
        photon_at(3'd4, base + 22, 13'd0, SUPPRESSED);
        settle;

        // New time bases behind L and 2^16 slots ahead of it
        base = {coarse + 48'd10, 4'd0};
        photon_at(3'd5, base, 13'd0, KEPT);
        settle;
        restart(coarse - 48'd5000);
        photon_at(3'd5, {coarse, 4'd0}, 13'd0, KEPT);
        photon_at(3'd5, {coarse, 4'd0} + 10, 13'd0, SUPPRESSED);
        base = {coarse, 4'd0};
        settle;
        restart(coarse + 48'hFFFD);
        photon_at(3'd5, {base[51:4] + 48'h10000, 4'd0} + 20, 13'd0, KEPT);
        settle;

        next_case("flush alone keeps the state, its restart item clears it");
        base = {coarse + 48'd10, 4'd0};
        set_dead(3'd5, 200);
        photon_at(3'd5, base, 13'd0, KEPT);
        settle;
        flush_pulse;
        photon_at(3'd5, base + 50, 13'd0, SUPPRESSED);
        photon_at(3'd5, base + 300, 13'd0, KEPT);
        photon_at(3'd5, base + 310, 13'd0, SUPPRESSED);
        repeat (4) @(posedge clk);
        restart(coarse + 3);
        photon_at(3'd5, {coarse, 4'd0}, 13'd0, KEPT);
        photon_at(3'd5, {coarse, 4'd0} + 150, 13'd0, SUPPRESSED);
        settle;
        access(1'b0, 8'd13, 32'd0);

        // The binner keeps 16 slot bits of L and forgets L once two multiples
        // of 2^13 slots pass. The count crosses the 2^48 wrap on the way.
        next_case("long quiet time, watermark age and the 16-bit slot wrap");
        restart(48'hffff_fffe_8000 - 48'd20);
        set_dead(3'd6, 32'hFFFF);
        for (ch = 0; ch < 8; ch = ch + 1)
            if (ch != 6) set_dead(ch, 0);

        // Steps of 1,000 slots, then a hit 2^16 slots after L
        base = {coarse + 48'd2, 4'd0} + 5;
        photon_at(3'd6, base, 13'd0, KEPT);
        for (n = 0; n < 65; n = n + 1) begin
            coarse = coarse + 1000;
            token;
        end
        photon_at(3'd6, {base[51:4] + 48'h10000, 4'd0} + 8, 13'd0, KEPT);
        settle;

        // One step past two multiples, then one past six
        base = {((coarse + 48'h3000) & ~48'h1FFF) - 48'd1, 4'd0};
        photon_at(3'd6, base, 13'd0, KEPT);
        coarse = coarse + 48'h2002;
        token;
        photon_at(3'd6, {base[51:4] + 48'h10000, 4'd0}, 13'd0, KEPT);
        settle;

        // The photon's own item passes the second multiple
        base = {((coarse + 48'h3000) & ~48'h1FFF) + 48'd1, 4'd0};
        photon_at(3'd6, base, 13'd0, KEPT);
        coarse = coarse + 48'h2000;
        token;
        photon_at(3'd6, {base[51:4] + 48'h10000, 4'd0} + 3, 13'd0, KEPT);
        settle;

        // A single step of 65,535 slots
        base = {coarse + 48'h1002, 4'd0};
        photon_at(3'd6, base, 13'd0, KEPT);
        coarse = base[51:4] + 48'hFFFF;
        token;
        photon_at(3'd6, {base[51:4] + 48'h10000, 4'd0} + 1, 13'd0, KEPT);
        settle;

        // One multiple passed, so the channel is still armed
        base = {((coarse + 48'h4000) & ~48'h1FFF) - 48'd10, 4'd0};
        photon_at(3'd6, base, 13'd0, KEPT);
        photon_at(3'd6, base + 52'hFFFE, 13'd0, SUPPRESSED);
        photon_at(3'd6, base + 52'hFFFF, 13'd0, KEPT);
        settle;

        // L just below the wrap of its low 16 slot bits
        coarse = coarse + 48'h8000;
        token;
        base = {((coarse + 48'h10000) & ~48'hFFFF) - 48'd2, 4'd0} + 3;
        photon_at(3'd6, base, 13'd0, KEPT);
        photon_at(3'd6, base + 40, 13'd0, SUPPRESSED);
        photon_at(3'd6, base + 52'hFFF0, 13'd0, SUPPRESSED);
        photon_at(3'd6, base + 52'hFFFF, 13'd0, KEPT);
        settle;

        // Steps just below 2^16 slots, each hit 2^16 slots after the last
        base = {coarse + 48'h1002, 4'd0};
        photon_at(3'd6, base, 13'd0, KEPT);
        for (m = 1; m <= 3; m = m + 1) begin
            coarse = coarse + 48'hFFF0;
            token;
            photon_at(3'd6, {base[51:4] + m * 48'h10000, 4'd0} + m, 13'd0, KEPT);
        end
        settle;
        if (coarse > 48'h0000_0100_0000) fail("count did not pass the 2^48 wrap");

        // Armed at count 100, four multiples passed, a tag at count 33,000,
        // which an age that wraps at 4 would suppress
        restart(48'd90);
        photon_at(3'd6, {48'd100, 4'd0}, 13'd0, KEPT);
        for (n = 0; n < 32; n = n + 1) begin
            coarse = coarse + 1000;
            token;
        end
        photon_at(3'd6, {48'd33000, 4'd0}, 13'd0, KEPT);
        settle;

        next_case("back-to-back hits of one channel, one item per cycle");
        restart(48'd1000);
        base = {coarse + 48'd10, 4'd0};
        set_dead(3'd6, 20);
        set_dead(3'd7, 20);
        photon_at(3'd6, base, 13'd0, KEPT);
        #1 start_cycle = cycle;
        photon_at(3'd6, base + 20, 13'd0, KEPT);
        photon_at(3'd6, base + 21, 13'd0, SUPPRESSED);
        photon_at(3'd6, base + 40, 13'd0, KEPT);
        photon_at(3'd6, base + 59, 13'd0, SUPPRESSED);
        photon_at(3'd6, base + 60, 13'd0, KEPT);
        photon_at(3'd6, base + 60, 13'd0, SUPPRESSED);
        photon_at(3'd6, base + 79, 13'd8191, SUPPRESSED);
        photon_at(3'd6, base + 80, 13'd0, KEPT);
        #1 if (cycle - start_cycle != 8) fail("binner took fewer than one item per cycle");
        settle;

        // Two channels alternating, every spacing from 0 to 40 units
        base = {coarse + 48'd10, 4'd0};
        offset = 0;
        #1 start_cycle = cycle;
        for (n = 0; n < 64; n = n + 1) begin
            offset = offset + n % 41;
            photon_at(n % 2 ? 3'd7 : 3'd6, base + offset, n * 97, FREE);
        end
        #1 if (cycle - start_cycle != 64) fail("binner took fewer than one item per cycle");
        settle;
        read_all;

        next_case("accesses at the full hit rate never stop the lane");
        base = {coarse + 48'd10, 4'd0};
        set_dead(3'd5, 30);
        m = blocked_cycles;
        traffic_done = 0;
        fork
            begin
                for (n = 0; n < 150; n = n + 1) begin
                    photon_at(3'd5, base + n * 8, 13'd0, FREE);
                    repeat (3) @(posedge clk);
                end
                traffic_done = 1;
            end
            begin
                while (!traffic_done) begin
                    access(1'b0, 8'd13, 32'd0);
                    set_dead(3'd5, 10);
                    access(1'b0, 8'd5, 32'd0);
                    set_dead(3'd5, 30);
                end
            end
        join
        if (blocked_cycles != m) fail("an access stopped the lane at the full hit rate");
        settle;

        next_case("DEAD_TIME written in mid-traffic");
        for (offset = 0; offset < 10; offset = offset + 1) begin
            base = {coarse + 48'd10, 4'd0};
            set_dead(3'd7, offset % 2 ? 25 : 0);
            photon_at(3'd7, base, 13'd0, FREE);
            fork
                begin
                    for (n = 1; n < 30; n = n + 1) photon_at(3'd7, base + 10 * n, 13'd0, FREE);
                end
                begin
                    repeat (offset + 3) @(posedge clk);
                    set_dead(3'd7, offset % 2 ? 0 : (offset % 4 ? 60 : 25));
                end
            join
            settle;
        end
        access(1'b0, 8'd15, 32'd0);

        // The write leaves L and the armed flag alone
        base = {coarse + 48'd10, 4'd0};
        set_dead(3'd7, 0);
        photon_at(3'd7, base, 13'd0, KEPT);
        set_dead(3'd7, 50);
        photon_at(3'd7, base + 49, 13'd0, SUPPRESSED);
        set_dead(3'd7, 30);
        photon_at(3'd7, base + 49, 13'd0, KEPT);
        settle;

        next_case("DEAD_TIME write and a hit of that channel in one cycle");
        for (offset = -2; offset <= 8; offset = offset + 1) begin
            base = {coarse + 48'd10, 4'd0};
            set_dead(3'd1, 10);
            photon_at(3'd1, base, 13'd0, KEPT);
            repeat (10) @(posedge clk);
            fork
                begin
                    if (offset > 0) repeat (offset) @(posedge clk);
                    photon_at(3'd1, base + 20, 13'd0, FREE);
                    photon_at(3'd1, base + 21, 13'd0, SUPPRESSED);
                end
                begin
                    if (offset < 0) repeat (-offset) @(posedge clk);
                    set_dead(3'd1, 30);
                end
            join
            settle;
        end

        next_case("clamped writes of DEAD_TIME");
        base = {coarse + 48'd10, 4'd0};
        set_dead(3'd3, 32'h10000);
        access(1'b0, 8'd3, 32'd0);
        if (read_data !== 32'h0000_FFFF) fail("clamped DEAD_TIME does not read 0xFFFF");
        set_dead(3'd3, 32'hFFFF);
        set_dead(3'd3, 32'hFFFF_FFFF);
        set_dead(3'd3, 32'h0001_0005);
        access(1'b0, 8'd3, 32'd0);
        set_dead(3'd2, 32'h8000_0000);
        access(1'b1, 8'd9, 32'hFFFF_FFFF);
        access(1'b1, 8'd16, 32'hFFFF_FFFF);
        access(1'b1, 8'd63, 32'h0001_0000);
        access(1'b0, 8'd16, 32'd0);
        access(1'b0, 8'd40, 32'd0);
        access(1'b0, 8'd63, 32'd0);
        photon_at(3'd3, base, 13'd0, KEPT);
        for (n = 1; n < 16; n = n + 1) begin
            coarse = coarse + 255;
            token;
        end
        photon_at(3'd3, base + 52'hFFFE, 13'd0, SUPPRESSED);
        photon_at(3'd3, base + 52'hFFFF, 13'd0, KEPT);
        settle;
        $display("[binner-deadtime] clamp pulses %0d for %0d clamped writes", clamps_seen, clamps_due);

        next_case("SUPPRESSED read and cleared while hits are suppressed");
        base = {coarse + 48'd10, 4'd0};
        set_dead(3'd4, 32'hFFFF);
        photon_at(3'd4, base, 13'd0, KEPT);
        traffic_done = 0;
        fork
            begin
                for (n = 1; n < 400; n = n + 1) begin
                    photon_at(3'd4, base + n * 4, 13'd0, SUPPRESSED);
                    if (n % 50 == 0) photon_at(3'd5, base + n * 4, 13'd0, FREE);
                end
                traffic_done = 1;
            end
            begin
                while (!traffic_done) begin
                    access(1'b0, 8'd12, 32'd0);
                    if ($unsigned($random(seed)) % 6 == 0) access(1'b1, 8'd12, 32'd0);
                    access(1'b0, 8'd13, 32'd0);
                end
            end
        join
        read_all;
        settle;
        $display("[binner-deadtime] input stopped %0d cycles over %0d accesses", blocked_cycles, accesses);

        // The count lives in the binner's own RAM and no register presets it,
        // so the case starts it near the top through the hierarchy
        next_case("SUPPRESSED stops at 2^32 - 1");
`ifdef SUPPRESSED_COUNT
        #1;
        `SUPPRESSED_COUNT[4] = 32'hFFFF_FFFB;
        ref_count[4] = 32'hFFFF_FFFB;
        base = {coarse + 48'h1010, 4'd0};
        photon_at(3'd4, base, 13'd0, KEPT);
        for (n = 1; n < 5; n = n + 1) photon_at(3'd4, base + n, 13'd0, SUPPRESSED);
        access(1'b0, 8'd12, 32'd0);
        if (read_data !== 32'hFFFF_FFFF) fail("SUPPRESSED not at 2^32 - 1");
        fork
            begin
                for (n = 5; n < 60; n = n + 1) photon_at(3'd4, base + n, 13'd0, SUPPRESSED);
            end
            begin
                repeat (4) access(1'b0, 8'd12, 32'd0);
            end
        join
        access(1'b0, 8'd12, 32'd0);
        access(1'b1, 8'd12, 32'd0);
        photon_at(3'd4, base + 60, 13'd0, SUPPRESSED);
        access(1'b0, 8'd12, 32'd0);
        if (read_data !== 32'd1) fail("SUPPRESSED not counting again after its clear");
        settle;
`else
        fail("SUPPRESSED_COUNT is not defined, so the saturation case was not built");
`endif

        // A counter clear ends in a flush and a restart item, which leave the counts alone
        restart(coarse + 5);
        flush_pulse;
        repeat (3) @(posedge clk);
        restart(coarse + 5);
        read_all;

        next_case("core reset in mid-traffic, access in its first cycle");
        base = {coarse + 48'd10, 4'd0};
        for (ch = 0; ch < 8; ch = ch + 1) set_dead(ch, 16 + 8 * ch);
        fork : mid_reset
            begin
                for (n = 0; n < 200; n = n + 1) photon_at(n % 8, base + n * 3, 13'd0, FREE);
            end
            begin
                repeat (150) @(posedge clk);
                disable mid_reset;
            end
        join
        in_valid <= 1'b0;
        rst <= 1'b1;
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        access(1'b0, 8'd9, 32'd0);
        access(1'b0, 8'd1, 32'd0);
        restart(48'd20000);
        read_all;

        // A write in the first cycle after the reset ends
        in_valid <= 1'b0;
        rst <= 1'b1;
        repeat (2) @(posedge clk);
        rst <= 1'b0;
        set_dead(3'd2, 77);
        access(1'b0, 8'd2, 32'd0);
        restart(48'd30000);
        base = {coarse + 48'd10, 4'd0};
        photon_at(3'd2, base, 13'd0, KEPT);
        photon_at(3'd2, base + 76, 13'd0, SUPPRESSED);
        photon_at(3'd2, base + 77, 13'd0, KEPT);
        photon_at(3'd1, base + 77, 13'd0, KEPT);
        photon_at(3'd1, base + 77, 13'd0, KEPT);
        settle;
        read_all;

        next_case("random traffic, bursts and long quiet channels");
        for (ch = 0; ch < 8; ch = ch + 1) set_dead(ch, random_dead(ch + 3));
        traffic_done = 0;
        fork
            begin
                for (n = 0; n < 12000; n = n + 1) random_item(1);
                traffic_done = 1;
            end
            random_accesses;
        join
        settle;
        read_all;

        next_case("random traffic with drift tracking and restarts");
        drift_enable <= 1'b1;
        gain_shift <= 4'd1;
        repeat (4) @(posedge clk);
        for (m = 0; m < 4; m = m + 1) begin
            traffic_done = 0;
            fork
                begin
                    for (n = 0; n < 3000; n = n + 1) random_item(m != 2);
                    traffic_done = 1;
                end
                random_accesses;
            join
            restart(coarse + $unsigned($random(seed)) % 100000);
        end
        settle;
        read_all;
        drift_enable <= 1'b0;
        repeat (4) @(posedge clk);

        next_case("random traffic with bank stalls");
        traffic_done = 0;
        fork
            begin
                for (n = 0; n < 4000; n = n + 1) random_item(0);
                traffic_done = 1;
            end
            random_accesses;
            begin
                while (!traffic_done) begin
                    bank_ready <= ($unsigned($random(seed)) % 10) != 0;
                    @(posedge clk);
                end
                bank_ready <= 1'b1;
            end
        join
        settle;
        read_all;

        // A core reset must disarm every channel by itself, so no restart item
        // follows it here, and L still holds the hit before the reset. The
        // counts stay below 2^13 slots, so that no age disarms the channel.
        next_case("core reset disarms every channel without a restart item");
        restart(48'd100);
        base = {coarse + 48'd10, 4'd0};
        set_dead(3'd5, 400);
        photon_at(3'd5, base, 13'd0, KEPT);
        photon_at(3'd5, base + 10, 13'd0, SUPPRESSED);
        settle;
        in_valid <= 1'b0;
        rst <= 1'b1;
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        set_dead(3'd5, 400);
        photon_at(3'd5, base + 100, 13'd0, KEPT);
        photon_at(3'd5, base + 110, 13'd0, SUPPRESSED);
        settle;
        read_all;

        // Clear SUPPRESSED_5 while suppressions of a saturated channel 4 pass
        // the count stage during the wait for the free cycle
        next_case("saturated count stays while another count is cleared");
`ifdef SUPPRESSED_COUNT
        set_dead(3'd4, 400);
        #1;
        `SUPPRESSED_COUNT[4] = 32'hFFFF_FFFF;
        ref_count[4] = 32'hFFFF_FFFF;
        base = {coarse + 48'd10, 4'd0};
        photon_at(3'd4, base, 13'd0, KEPT);
        fork
            begin
                for (n = 1; n < 40; n = n + 1) photon_at(3'd4, base + n, 13'd0, SUPPRESSED);
            end
            begin
                repeat (4) access(1'b1, 8'd13, 32'd0);
            end
        join
        access(1'b0, 8'd12, 32'd0);
        if (read_data !== 32'hFFFF_FFFF) fail("saturated SUPPRESSED moved while another count was cleared");
        settle;
        read_all;
`endif

        // Accesses at the bus's closest spacing, with 0 to 3 extra cycles so
        // that the select meets every phase of the photons
        next_case("back-to-back accesses beside one photon every 4 cycles");
        restart(coarse + 100);
        base = {coarse + 48'd10, 4'd0};
        set_dead(3'd6, 10);
        m = blocked_cycles;
        accesses_before = accesses;
        for (n = 0; n < 4; n = n + 1) phase_seen[n] = 0;
        traffic_done = 0;
        fork
            begin
                #1 watch_ready = 1'b1;
                for (n = 0; n < 240; n = n + 1) begin
                    photon_at(3'd6, base + n * 12, n * 29, FREE);
                    repeat (3) @(posedge clk);
                end
                traffic_done = 1;
                watch_ready = 1'b0;
            end
            begin
                offset = 0;
                while (!traffic_done) begin
                    case (offset % 6)
                        0: access(1'b0, 8'd14, 32'd0);
                        1: set_dead(3'd6, 20);
                        2: access(1'b0, 8'd6, 32'd0);
                        3: access(1'b1, 8'd14, 32'd0);
                        4: set_dead(3'd6, 10);
                        default: access(offset % 4 == 1, 8'd40, 32'hFFFF_FFFF);
                    endcase
                    repeat (offset % 4) @(posedge clk);
                    offset = offset + 1;
                end
            end
        join
        $display("[binner-deadtime] %0d accesses, selects at photon phases 0 to 3: %0d %0d %0d %0d, longest acknowledge %0d cycles",
                 accesses - accesses_before, phase_seen[0], phase_seen[1], phase_seen[2], phase_seen[3], latency_case);
        if (blocked_cycles != m) fail("an access stopped the lane beside photons 4 cycles apart");
        if (phase_seen[0] < 5 || phase_seen[1] < 5 || phase_seen[2] < 5 || phase_seen[3] < 5)
            fail("select phases against the photons hardly exercised");
        settle;
        read_all;

        // Channels 1 to 3 at D = 0 fill FIFO 1 (slot one below the count) and
        // FIFO 0 (the count itself). Channel 0 was accepted before the flush,
        // and channel 5 is accepted and dropped at the full FIFO.
        next_case("full offset FIFO between a flush and its restart item");
        restart(coarse + 100);
        set_dead(3'd0, 400);
        for (ch = 1; ch < 4; ch = ch + 1) set_dead(ch, 0);
        set_dead(3'd5, 8);
        access(1'b1, 8'd8, 32'd0);
        access(1'b1, 8'd13, 32'd0);
        base = {coarse + 48'd10, 4'd0};
        photon_at(3'd0, base + 2, 13'd0, KEPT);
        photon_at(3'd5, base + 2, 13'd0, KEPT);
        settle;
        drops_before = restart_drop_count;
        model_drops_before = model_restart_drops;
        full_before = full_due;

        // Hold the count still, so that no tag becomes due
        flush_pulse;
        coarse = coarse + 10;
        #1;
        for (scan = oldest; scan < tags; scan = scan + 1)
            if (exp_state[scan] == WAITING) fail("tag still held before the FIFOs fill");
        fill_count = coarse;
        fill_mode = 1'b1;
        base = {coarse - 48'd1, 4'd0};
        photon_at(3'd0, base + 1, 13'd0, SUPPRESSED);
        for (n = 0; n < FIFO_DEPTH; n = n + 1) photon_at(1 + n % 3, base + n % 16, n * 7 + 1, KEPT);
        photon_at(3'd5, base + 2, 13'd0, DROPPED);
        photon_at(3'd5, base + 5, 13'd0, SUPPRESSED);
        photon_at(3'd5, base + 10, 13'd0, DROPPED);
        for (n = 0; n < FIFO_DEPTH; n = n + 1) photon_at(1 + n % 3, {coarse, 4'd0}, 13'd0, KEPT);
        photon_at(3'd2, {coarse, 4'd0}, 13'd0, DROPPED);

        // The restart item drops both FIFOs and disarms channels 0 and 5
        restart(coarse);
        photon_at(3'd5, base + 13, 13'd0, KEPT);
        photon_at(3'd0, base + 14, 13'd0, KEPT);
        settle;
        access(1'b0, 8'd8, 32'd0);
        if (read_data !== 32'd1) fail("SUPPRESSED_0 does not count the tag after the flush");
        access(1'b0, 8'd13, 32'd0);
        if (read_data !== 32'd1) fail("SUPPRESSED_5 does not count the tag behind the dropped one");
        $display("[binner-deadtime] full drops %0d, restart drops %0d", full_due - full_before,
                 restart_drop_count - drops_before);
        if (restart_drop_count - drops_before != model_restart_drops - model_drops_before ||
            restart_drop_count - drops_before != 2 * FIFO_DEPTH)
            fail("restart drops differ from the tags held in the full FIFOs");

        // The bus raises the select 2 cycles after it takes the request, so
        // the selects fall in cycles 2 to 10 after the reset ends
        next_case("access taken in each of the first 9 cycles after a core reset");
        for (offset = 0; offset <= 8; offset = offset + 1) begin
            set_dead(offset % 8, 100 + offset);
            in_valid <= 1'b0;
            rst <= 1'b1;
            repeat (3) @(posedge clk);
            rst <= 1'b0;

            // Wait until the request is taken in cycle offset after the reset
            #1;
            while (in_reset || cycle < reset_end + 1 + offset) begin
                @(posedge clk);
                #1;
            end
            case (offset % 3)
                0: access(1'b0, offset % 8, 32'd0);
                1: set_dead(offset % 8, 50 + offset);
                default: access(1'b0, 8 + offset % 8, 32'd0);
            endcase
            $display("[binner-deadtime] request taken in cycle %0d after the reset, acknowledge %0d cycles after the select",
                     offset, latency);
            access(1'b0, offset % 8, 32'd0);
        end
        restart(48'd40000);
        settle;
        read_all;

        // Every kept tag was written or dropped at a restart item
        #1;
        due = 0;
        for (scan = 0; scan < tags; scan = scan + 1) begin
            if (exp_state[scan] == WAITING) fail("kept tag never written");
            if (exp_state[scan] == EITHER) due = due + 1;
        end
        if (restart_drop_count != model_restart_drops + due) begin
            fail("restart drops differ from the tags held at restart items");
            $display("      counted %0d, expected %0d and %0d that were due", restart_drop_count,
                     model_restart_drops, due);
        end
        if (clamps_seen != clamps_due) fail("clamp pulses differ from the clamped writes");

        $display("[binner-deadtime] photons %0d, kept %0d, suppressed %0d, restart drops %0d (%0d were due)",
                 photons, kept, suppressed_total, restart_drop_count, either_tags);
        $display("[binner-deadtime] at D %0d, at D - 1 %0d, before L %0d, aliased by 2^20 units %0d, refs inside %0d",
                 at_boundary, below_boundary, early_tags, aliased, refs_inside);
        $display("[binner-deadtime] accesses %0d, reads checked %0d, clamped writes %0d, input stopped %0d cycles",
                 accesses, reads_checked, clamps_due, blocked_cycles);
        $display("[binner-deadtime] full drops %0d, longest acknowledge %0d cycles after the select", full_seen,
                 latency_max);

        // The run must have met every part of the rule
        if (at_boundary < 20 || below_boundary < 20) fail("boundary hardly exercised");
        if (early_tags < 20) fail("reordered tags hardly exercised");
        if (aliased < 7) fail("aged state hardly exercised");
        if (refs_inside < 5) fail("reference items inside a dead time hardly exercised");
        if (suppressed_total < 2000) fail("too few suppressed tags");
        if (saturated_reads < 5) fail("saturated count hardly read");

        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    end

endmodule
