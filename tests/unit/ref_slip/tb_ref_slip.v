// Reference slot check testbench

`timescale 1ps / 1ps

module tb_ref_slip;
    localparam REG_COARSE_ERRORS = 8'd10;
    localparam REG_DOWNS         = 8'd12;
    localparam REG_HUNTS         = 8'd13;
    localparam REG_CLOCK_LOSSES  = 8'd15;
    localparam REG_SLIPS         = 8'd17;

    localparam KIND_TOKEN   = 2'd0;
    localparam KIND_REF     = 2'd2;
    localparam KIND_RESTART = 2'd3;

    localparam SLOT_PS = 4000;

    // Trigger path from the start of the pulse cycle to the chip's input:
    // one core cycle of pulse and a board delay
    localparam TRIGGER_PS = 13333 + 2100;

    integer errors = 0;
    integer seed;
    integer mode;
    reg     plant_off;

    // Five link cycles in every three core cycles, exactly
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

    // Device under test
    reg          rst_core = 1'b1;
    reg  [23:0]  rx_word = 24'd0;
    reg  [47:0]  slot_count = 48'd0;
    reg          ref_pulse = 1'b0;
    reg          count_clear = 1'b0;
    reg          count_clear_local = 1'b0;
    reg          link_reset = 1'b0;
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
    wire         restart_due;
    wire         restart_taken;
    wire         clear_hold;
    wire         capture_restart;
    wire         reg_ack;
    wire [31:0]  reg_rdata;

    tt_link_rx dut (
        .clk_link           (clk_link),
        .rx_word            (rx_word),
        .clk_core           (clk_core),
        .rst_core           (rst_core),
        .slot_count         (slot_count),
        .ref_pulse          (ref_pulse),
        .count_clear        (count_clear),
        .count_clear_local  (count_clear_local),
        .link_reset_request (link_reset),
        .out_valid          (out_valid),
        .out_ready          (1'b1),
        .out_kind           (out_kind),
        .out_coarse         (out_coarse),
        .out_channel        (out_channel),
        .out_word           (out_word),
        .locked             (locked),
        .watermark          (watermark),
        .restart_due        (restart_due),
        .restart_taken      (restart_taken),
        .clear_hold         (clear_hold),
        .capture_restart    (capture_restart),
        .reg_sel            (reg_sel),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata)
    );

    // Disable the comparison for the planted run
    initial begin
        plant_off = $test$plusargs("plant_off");
        if (plant_off) begin
            $display("[ref-slip] planted fault: slot comparison disabled");
            force dut.slot_slip = 1'b0;
        end
    end

    // Chip state. The chip counts slots from the reference edge of its
    // latest clear, shifted by its sampler phase, less the periods it missed.
    time    clear_edge = 0;
    integer sampler_phase = 0;
    integer missed = 0;
    reg     restart_pending = 1'b0;
    integer ref_count [0:7];
    integer refs_queued = 0;
    integer refs_sent = 0;

    function integer chip_count;
        input time at;
        begin
            if (at < clear_edge + sampler_phase)
                chip_count = 0;
            else
                chip_count = (at - clear_edge - sampler_phase) / SLOT_PS - missed;
            if (chip_count < 0)
                chip_count = 0;
        end
    endfunction

    // Time base: S steps by 10 into every phase-0 cycle. Clears and
    // reference requests are placed by the tasks below. A global clear waits
    // while clear_hold is high, as in the core.
    integer    phase = 0;
    reg        clear_request = 1'b0;
    reg        clear_local = 1'b0;
    reg        trigger_request = 1'b0;
    integer    trigger_phase = 0;
    reg [47:0] link_offset = 48'd0;
    integer    triggers = 0;
    integer    ref_items = 0;
    integer    restarts = 0;
    integer    restarts_at_clear = 0;
    integer    n;

    always @(posedge clk_core) begin
        count_clear       <= 1'b0;
        count_clear_local <= 1'b0;
        ref_pulse         <= 1'b0;
        phase <= (phase == 2) ? 0 : phase + 1;

        if (phase == 2) begin
            if (clear_request && (clear_local || !clear_hold)) begin
                restarts_at_clear  = restarts;
                count_clear       <= 1'b1;
                count_clear_local <= clear_local;
                clear_request     <= 1'b0;
                link_offset       <= clear_local ? slot_count + 48'd10 : 48'd0;
                slot_count        <= clear_local ? slot_count + 48'd10 : 48'd0;
                clear_edge         = $time;
                missed             = 0;
                refs_queued        = 0;
                restart_pending    = 1'b1;
            end else begin
                slot_count <= slot_count + 48'd10;
            end
        end

        // Pulse in the chosen phase, and queue the chip's eight answers
        if (trigger_request && (phase + 1) % 3 == trigger_phase) begin
            ref_pulse       <= 1'b1;
            trigger_request <= 1'b0;
            triggers = triggers + 1;
            for (n = 0; n < 8; n = n + 1)
                ref_count[n] = chip_count($time + TRIGGER_PS);
            refs_queued = 8;
        end
    end

    // Chip frames: CRC over bits 159:8, most significant first
    function [7:0] crc8;
        input [159:0] frame;
        integer k;
        reg [7:0] r;
        begin
            r = 8'hff;
            for (k = 159; k >= 8; k = k - 1)
                r = {r[6:0], 1'b0} ^ ((r[7] ^ frame[k]) ? 8'h1d : 8'h00);
            crc8 = r;
        end
    endfunction

    reg  [159:0] tx_frame = 160'd0;
    integer      tx_bit = 0;
    integer      junk_bits = 37;
    time         stream_bits = 0;

    // Time of the stream bit that the serializer is placing. The first
    // rising link edge is at 4 ns and each carries 24 bits.
    function time bit_time;
        input time position;
        begin
            bit_time = 4000 + position * 1000 / 3;
        end
    endfunction

    task next_frame;
        integer now_count;
        integer coarse;
        reg [127:0] word;
        reg         flag;
        reg [2:0]   channel;
        begin
            now_count = chip_count(bit_time(stream_bits));
            word    = 128'd0;
            flag    = 1'b0;
            channel = 3'd0;
            coarse  = (now_count < 4) ? 0 : now_count - 4;
            if (restart_pending) begin
                restart_pending = 1'b0;
                flag   = 1'b1;
                coarse = 0;
            end else if (refs_queued > 0 && now_count >= ref_count[8 - refs_queued] + 4) begin
                word    = {4{32'h0f0f_0f0f}};
                flag    = 1'b1;
                channel = 8 - refs_queued;
                coarse  = ref_count[8 - refs_queued];
                refs_queued = refs_queued - 1;
                refs_sent = refs_sent + 1;
            end
            tx_frame = {word, coarse[19:0], channel, flag, 8'd0};
            tx_frame[7:0] = crc8(tx_frame);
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
            stream_bits = stream_bits + 1;
        end
        rx_word <= word;
    end

    // Watch the lane: reference items delivered and their offset from S
    always @(posedge clk_core)
        if (out_valid) begin
            if (out_kind == KIND_REF)
                ref_items = ref_items + 1;
            if (out_kind == KIND_RESTART)
                restarts = restarts + 1;
        end

    // Act as the core: a link clear at every lock, which waits while
    // restart_due is high and is dropped when the lane takes a restart frame
    // after the lock, and count the downs
    reg     locked_last = 1'b0;
    reg     relock_wanted = 1'b0;
    integer downs = 0;
    time    down_time = 0;

    always @(posedge clk_core) begin
        locked_last <= locked;
        if (locked_last && !locked) begin
            downs = downs + 1;
            down_time = $time;
        end
        if (!locked || restart_taken) begin
            relock_wanted <= 1'b0;
        end else if (!locked_last) begin
            relock_wanted <= 1'b1;
        end else if (relock_wanted && !restart_due) begin
            relock_wanted <= 1'b0;
            clear_local   <= 1'b1;
            clear_request <= 1'b1;
        end
    end

    // Register access
    task reg_access;
        input         write;
        input  [7:0]  index;
        output [31:0] data;
        begin
            reg_sel   <= 1'b1;
            reg_write <= write;
            reg_addr  <= index;
            reg_wdata <= 32'd0;
            @(posedge clk_core);
            while (!reg_ack) @(posedge clk_core);
            data = reg_rdata;
            reg_sel <= 1'b0;
            @(posedge clk_core);
        end
    endtask

    task expect_counter;
        input [255:0] what;
        input [7:0]   index;
        input [31:0]  wanted;
        reg   [31:0]  seen;
        begin
            repeat (40) @(posedge clk_core);
            reg_access(1'b0, index, seen);
            if (seen !== wanted) begin
                $display("ERROR %0t: %0s is %0d, expected %0d", $time, what, seen, wanted);
                errors = errors + 1;
            end
        end
    endtask

    task clear_counters;
        reg [31:0] ignored;
        begin
            reg_access(1'b1, REG_DOWNS, ignored);
            reg_access(1'b1, REG_HUNTS, ignored);
            reg_access(1'b1, REG_CLOCK_LOSSES, ignored);
            reg_access(1'b1, REG_SLIPS, ignored);
            repeat (40) @(posedge clk_core);
        end
    endtask

    task wait_ns;
        input integer nanoseconds;
        begin
            #(nanoseconds * 1000);
            @(posedge clk_core);
        end
    endtask

    task wait_lock;
        time start;
        begin
            start = $time;
            while (!locked && $time - start < 200_000_000) @(posedge clk_core);
            if (!locked) begin
                $display("ERROR %0t: no lock within 200 us", $time);
                errors = errors + 1;
            end
        end
    endtask

    // Wait for the restart item of the latest clear, the link clear after a
    // lock included. That clear and a global one can wait up to the 42 us
    // restart limit.
    task wait_restart;
        time start;
        begin
            start = $time;
            @(posedge clk_core);
            while ((relock_wanted || clear_request) && $time - start < 43_000_000) @(posedge clk_core);
            start = $time;
            while (restarts == restarts_at_clear && $time - start < 10_000_000) @(posedge clk_core);
            if (relock_wanted || clear_request || restarts == restarts_at_clear) begin
                $display("ERROR %0t: no restart item", $time);
                errors = errors + 1;
            end
        end
    endtask

    task global_clear;
        begin
            clear_local   = 1'b0;
            clear_request = 1'b1;
            wait_restart;
        end
    endtask

    // Send one request and wait until its eight answers have passed
    task trigger;
        integer before;
        time    start;
        begin
            before = ref_items;
            trigger_request = 1'b1;
            start = $time;
            while (ref_items < before + 8 && locked && $time - start < 5_000_000) @(posedge clk_core);
            wait_ns(200);
        end
    endtask

    // Healthy link: every chip phase across one slot with the pulse in the
    // given core phase. A global clear starts each case, so the gap is
    // learned again.
    task healthy_sweep;
        input integer pulse_phase;
        integer step;
        integer k;
        integer before;
        begin
            trigger_phase = pulse_phase;
            for (step = 0; step < 16; step = step + 1) begin
                sampler_phase = step * SLOT_PS / 16 + 37;
                global_clear;
                before = ref_items;
                for (k = 0; k < 4; k = k + 1)
                    trigger;
                if (ref_items != before + 32 || !locked) begin
                    $display("ERROR %0t: pulse phase %0d, sampler phase %0d ps: %0d reference items, locked %0d",
                             $time, pulse_phase, sampler_phase, ref_items - before, locked);
                    errors = errors + 1;
                end
            end
            expect_counter("SLIPS after the healthy sweep", REG_SLIPS, 0);
            expect_counter("DOWNS after the healthy sweep", REG_DOWNS, 0);
            $display("[ref-slip] pulse phase %0d: 16 sampler phases, %0d triggers, no take-down", pulse_phase,
                     triggers);
        end
    endtask

    // Slip the chip's count by some periods between two requests. The next
    // request must take the link down, once, and the link must relock with
    // the same gap.
    task slip_case;
        input integer periods;
        integer downs_before;
        integer before;
        time    slip_time;
        begin
            downs_before = downs;
            clear_counters;
            trigger;
            wait_ns(500);
            missed = missed + periods;
            slip_time = $time;
            wait_ns(1000);
            if (!locked || downs != downs_before) begin
                $display("ERROR %0t: slip of %0d: the link went down before a reference", $time, periods);
                errors = errors + 1;
            end

            before = ref_items;
            trigger;
            if (locked || downs != downs_before + 1) begin
                $display("ERROR %0t: slip of %0d periods: locked %0d, %0d take-downs after the reference",
                         $time, periods, locked, downs - downs_before);
                errors = errors + 1;
            end else begin
                $display("[ref-slip] slip of %0d periods: down %0d ns after the slip, %0d reference items passed",
                         periods, (down_time - slip_time) / 1000, ref_items - before);
                if (ref_items - before != 1) begin
                    $display("ERROR %0t: %0d reference items passed before the take-down, expected 1",
                             $time, ref_items - before);
                    errors = errors + 1;
                end
            end

            // Relock, link clear, then a healthy reference
            wait_lock;
            wait_restart;
            trigger;
            trigger;
            expect_counter("SLIPS", REG_SLIPS, 1);
            expect_counter("DOWNS", REG_DOWNS, 1);
            expect_counter("HUNTS", REG_HUNTS, 1);
            expect_counter("CLOCK_LOSSES", REG_CLOCK_LOSSES, 0);
            if (!locked || downs != downs_before + 1) begin
                $display("ERROR %0t: slip of %0d periods: the relocked link went down again", $time, periods);
                errors = errors + 1;
            end
        end
    endtask

    // Slip before the first reference after a global clear. The wrong gap
    // is learned and nothing is seen until the link relocks for another
    // reason. Its first reference then takes it down, and the same offset
    // after the next relock has the gap learned again.
    task startup_slip;
        input integer periods;
        integer downs_before;
        begin
            downs_before = downs;
            global_clear;
            clear_counters;
            missed = missed + periods;
            wait_ns(500);
            trigger;
            trigger;
            expect_counter("SLIPS after a slip before the first reference", REG_SLIPS, 0);
            if (!locked || downs != downs_before) begin
                $display("ERROR %0t: a slip before the first reference took the link down", $time);
                errors = errors + 1;
            end

            // Reset the link, which relocks with a link clear
            link_reset <= 1'b1;
            @(posedge clk_core);
            link_reset <= 1'b0;
            wait_ns(100);
            wait_lock;
            wait_restart;
            trigger;
            if (locked || downs != downs_before + 2) begin
                $display("ERROR %0t: the first reference after the relock left %0d take-downs, locked %0d",
                         $time, downs - downs_before, locked);
                errors = errors + 1;
            end
            wait_lock;
            wait_restart;
            trigger;
            trigger;
            trigger;
            expect_counter("SLIPS after the gap was learned again", REG_SLIPS, 1);
            expect_counter("DOWNS after the gap was learned again", REG_DOWNS, 2);
            if (!locked || downs != downs_before + 2) begin
                $display("ERROR %0t: the gap was not learned again, %0d take-downs", $time, downs - downs_before);
                errors = errors + 1;
            end else begin
                $display("[ref-slip] slip of %0d periods before the first reference: one take-down at the next relock, then learned again",
                         periods);
            end
        end
    endtask

    integer periods;
    time    lock_time;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("mode=%d", mode))
            mode = 0;
        #50_000;
        @(posedge clk_core);
        rst_core <= 1'b0;
        wait_lock;
        lock_time = $time;
        wait_restart;
        $display("[ref-slip] locked at %0d ns, restart item of the link clear at %0d ns", lock_time / 1000,
                 $time / 1000);

        if (mode < 3) begin
            healthy_sweep(mode);
        end else if (mode == 4) begin
            sampler_phase = 2900;
            trigger_phase = 0;
            startup_slip(2);
            for (periods = 1; periods <= 5; periods = periods + 2)
                slip_case(periods);
        end else begin
            // Sampler phase away from the request edge, pulse in phase 0
            sampler_phase = 700;
            trigger_phase = 0;
            global_clear;
            trigger;
            for (periods = 1; periods <= 6; periods = periods + 1)
                slip_case(periods);

            // A count ahead of S is caught as well
            slip_case(-1);
        end

        if (errors == 0)
            $display("PASS ref slip mode %0d", mode);
        else
            $display("FAIL ref slip mode %0d: %0d errors", mode, errors);
        $finish;
    end

    initial begin
        #2_000_000_000;
        $display("FAIL ref slip: time limit");
        $finish;
    end
endmodule
