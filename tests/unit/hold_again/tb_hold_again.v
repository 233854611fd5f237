// Link hold asserted again from HOLD_RELEASE

`timescale 1ps / 1ps

module tb_hold_again;
    localparam REG_CONTROL = 8'd0;
    localparam REG_FLUSHED = 8'd16;

    localparam CAUSE_REQUEST      = 0;
    localparam CAUSE_REQUEST_LATE = 1;
    localparam CAUSE_DISABLE      = 2;
    localparam CAUSE_TAKE_DOWN    = 3;

    integer errors = 0;
    integer seed = 11;

    // Five link cycles in every three core cycles, exactly. A stopped link
    // clock also stops the chip's stream.
    reg clk_link = 1'b0;
    reg clk_core = 1'b0;
    reg link_clock_on = 1'b1;

    always #4000 clk_link = link_clock_on ? ~clk_link : 1'b0;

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

    // Time base: S steps by 10 every third core cycle. A global clear
    // zeroes it, a link clear keeps it, and both restart the chip's count.
    // As in the core, a global clear waits while clear_hold is high, and the
    // link clear of a lock goes first.
    integer phase = 0;
    reg     clear_request = 1'b0;
    reg     relock_request = 1'b0;
    reg     clear_at_chip = 1'b0;
    integer clears_sent = 0;

    always @(posedge clk_core) begin
        count_clear       <= 1'b0;
        count_clear_local <= 1'b0;
        phase <= (phase == 2) ? 0 : phase + 1;
        if (phase == 2) begin
            if (clear_request && !clear_hold) begin
                count_clear   <= 1'b1;
                clear_request <= 1'b0;
                clear_at_chip <= 1'b1;
                slot_count    <= 48'd0;
                clears_sent = clears_sent + 1;
            end else if (relock_request) begin
                count_clear       <= 1'b1;
                count_clear_local <= 1'b1;
                relock_request    <= 1'b0;
                clear_at_chip     <= 1'b1;
                slot_count        <= slot_count + 48'd10;
                clears_sent = clears_sent + 1;
            end else begin
                slot_count <= slot_count + 48'd10;
            end
        end
    end

    // Ask for a link clear at every lock. It waits while restart_due is high
    // and is dropped when the lane takes a restart frame after the lock.
    reg locked_last = 1'b0;
    reg relock_wanted = 1'b0;

    always @(posedge clk_core) begin
        locked_last <= locked;
        if (!locked || restart_taken) begin
            relock_wanted <= 1'b0;
        end else if (!locked_last) begin
            relock_wanted <= 1'b1;
        end else if (relock_wanted && !restart_due) begin
            relock_wanted  <= 1'b0;
            relock_request <= 1'b1;
        end
    end

    // Chip: idle frames counting one slot per 12 stream bits, and a restart
    // frame after each clear. CRC-8 0x1D from 0xFF over bits 159:8.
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

    reg [159:0] tx_frame = 160'd0;
    integer     tx_bit = 0;
    integer     junk_bits = 37;
    reg [63:0]  stream_position = 64'd0;
    reg [63:0]  count_base = 64'd0;
    reg [63:0]  chip_count = 64'd0;

    task next_frame;
        begin
            tx_frame = 160'd0;
            if (clear_at_chip) begin
                clear_at_chip = 1'b0;
                count_base    = stream_position;
                tx_frame[8]   = 1'b1;
            end
            chip_count = (stream_position - count_base) / 12;
            tx_frame[31:12] = chip_count[19:0];
            tx_frame[7:0] = crc8(tx_frame);
        end
    endtask

    // Serialize: rx_word bit i is stream bit 24n + i, frames bit 159 first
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

    integer taken_count = 0;

    always @(posedge clk_core)
        if (restart_taken)
            taken_count = taken_count + 1;

    // Every rise of the hold must come with exactly one capture restart
    // pulse, which adds the beats that the FIFO held a cycle earlier to
    // FLUSHED. The FIFO must be empty in HOLD_RELEASE, because the link side
    // cannot lock before it sees the release. Sample 2 ps after the core
    // edge, after the stimulus at 1 ps.
    reg        hold_last = 1'b1;
    reg [1:0]  state_last = 2'd0;
    reg [9:0]  used_last = 10'd0;
    reg        wanted_last = 1'b0;
    reg [1:0]  wanted_state = 2'd0;
    reg        wanted_direct = 1'b0;
    reg        down_seen = 1'b0;
    integer    pulses = 0;
    integer    reasserts = 0;
    integer    flushed_beats = 0;
    integer    pulse_beats = 0;

    function [95:0] state_name;
        input [1:0] state;
        state_name = (state == dut.HOLD_IDLE) ? "HOLD_IDLE" :
                     (state == dut.HOLD_ASSERT) ? "HOLD_ASSERT" :
                     (state == dut.HOLD_RELEASE) ? "HOLD_RELEASE" : "unknown";
    endfunction

    always @(posedge clk_core) begin
        #2;
        if (!rst_core) begin
            if (dut.hold && !hold_last && capture_restart !== 1'b1) begin
                $display("[hold-again] FAIL at %0t ps: hold asserted from %0s without a capture restart",
                         $time, state_name(state_last));
                errors = errors + 1;
            end
            if (capture_restart && !(dut.hold && !hold_last)) begin
                $display("[hold-again] FAIL at %0t ps: capture restart without a new hold", $time);
                errors = errors + 1;
            end
            if (capture_restart) begin
                pulses = pulses + 1;
                pulse_beats = used_last;
                flushed_beats = flushed_beats + used_last;
            end
            if (dut.hold && !hold_last && state_last == dut.HOLD_RELEASE)
                reasserts = reasserts + 1;
            if (dut.hold_wanted && !wanted_last) begin
                wanted_state  = dut.hold_state;
                wanted_direct = !dut.run_done_seen && !dut.hold_again;
            end
            if (dut.link_down)
                down_seen = 1'b1;
            if (dut.hold_state == dut.HOLD_RELEASE && dut.read_used != 10'd0) begin
                $display("[hold-again] FAIL at %0t ps: the FIFO holds %0d beats in HOLD_RELEASE",
                         $time, dut.read_used);
                errors = errors + 1;
            end
        end
        hold_last   = dut.hold;
        state_last  = dut.hold_state;
        used_last   = dut.read_used;
        wanted_last = dut.hold_wanted;
    end

    // Register access, driven 1 ps after the core edge
    task reg_access;
        input         write;
        input  [7:0]  index;
        input  [31:0] value;
        output [31:0] data;
        begin
            reg_sel   = 1'b1;
            reg_write = write;
            reg_addr  = index;
            reg_wdata = value;
            @(posedge clk_core) #1;
            while (!reg_ack) @(posedge clk_core) #1;
            data = reg_rdata;
            reg_sel = 1'b0;
        end
    endtask

    task step;
        begin
            @(posedge clk_core) #1;
        end
    endtask

    task wait_cycles;
        input integer cycles;
        integer n;
        begin
            for (n = 0; n < cycles; n = n + 1)
                step;
        end
    endtask

    task check;
        input [511:0] what;
        input         good;
        begin
            if (!good) begin
                $display("[hold-again] FAIL at %0t ps: %0s", $time, what);
                errors = errors + 1;
            end
        end
    endtask

    // Lock, clear and fill the FIFO, reset the link from HOLD_IDLE, then
    // assert the hold again from HOLD_RELEASE for one cause
    task run_case;
        input integer   cause;
        input [511:0]   name;
        integer         cycles;
        integer         pulses_before;
        integer         reasserts_before;
        integer         beats_before;
        integer         first_beats;
        integer         sent_before;
        integer         taken_before;
        reg [31:0]      value;
        begin
            $display("[hold-again] case: %0s", name);

            // Lock and take the restart frame of the link clear, which can
            // wait up to the 42 us restart limit
            cycles = 0;
            while (!locked && cycles < 15000) begin
                step;
                cycles = cycles + 1;
            end
            check("no lock within 200 us", locked);
            cycles = 0;
            while ((relock_wanted || relock_request || dut.waiting_restart) && cycles < 3250) begin
                step;
                cycles = cycles + 1;
            end
            check("no restart frame taken within 43 us of the lock", !dut.waiting_restart);
            $display("[hold-again]   locked at %0d ns, link clear answered %0d ns after the lock",
                     $time / 1000 - cycles * 40 / 3, cycles * 40 / 3);

            // Take the restart frame of a global clear
            sent_before = clears_sent;
            clear_request = 1'b1;
            cycles = 0;
            while (clears_sent == sent_before && cycles < 1000) begin
                step;
                cycles = cycles + 1;
            end
            taken_before = taken_count;
            while ((taken_count == taken_before || dut.waiting_restart) && cycles < 1000) begin
                step;
                cycles = cycles + 1;
            end
            check("no restart frame taken after the clear", !dut.waiting_restart && taken_count != taken_before);

            // Back up the FIFO for 10 us with FLUSHED cleared
            reg_access(1'b1, REG_FLUSHED, 32'd0, value);
            out_ready = 1'b0;
            wait_cycles(750);
            pulses_before    = pulses;
            reasserts_before = reasserts;
            beats_before     = flushed_beats;

            // Reset the link from HOLD_IDLE
            check("hold not idle before the link reset", dut.hold_state == dut.HOLD_IDLE);
            link_reset_request = 1'b1;
            step;
            link_reset_request = 1'b0;
            step;
            out_ready = 1'b1;
            check("no capture restart for the link reset from HOLD_IDLE", pulses == pulses_before + 1);
            first_beats = pulse_beats;
            check("the FIFO was empty at the first flush", first_beats > 0);

            // Wait for the release
            cycles = 0;
            while (dut.hold_state != dut.HOLD_RELEASE && cycles < 1000) begin
                step;
                cycles = cycles + 1;
            end
            check("no release within 13 us", dut.hold_state == dut.HOLD_RELEASE);
            down_seen = 1'b0;

            // Apply the cause while the receiver waits in HOLD_RELEASE
            case (cause)
                CAUSE_REQUEST: begin
                    link_reset_request = 1'b1;
                    step;
                    link_reset_request = 1'b0;
                end
                CAUSE_REQUEST_LATE: begin
                    // Request in the cycle in which run_done_seen has fallen
                    while (!(dut.run_done_seen && !dut.run_done_sync.meta) &&
                           dut.hold_state == dut.HOLD_RELEASE)
                        step;
                    step;
                    link_reset_request = 1'b1;
                    step;
                    link_reset_request = 1'b0;
                end
                CAUSE_DISABLE: begin
                    reg_access(1'b1, REG_CONTROL, 32'd0, value);
                end
                default: begin
                    // Stop the link clock before the link side sees the
                    // release, so that the clock check takes the link down
                    link_clock_on = 1'b0;
                    cycles = 0;
                    while (!down_seen && cycles < 150) begin
                        step;
                        cycles = cycles + 1;
                    end
                    check("no take-down with the link clock stopped", down_seen);
                    wait_cycles(10);
                    link_clock_on = 1'b1;
                end
            endcase

            // Check the cause and the second pulse
            cycles = 0;
            while (reasserts == reasserts_before && cycles < 300) begin
                step;
                cycles = cycles + 1;
            end
            check("the cause did not arrive in HOLD_RELEASE", wanted_state == dut.HOLD_RELEASE);
            if (cause == CAUSE_REQUEST_LATE)
                check("the late request did not meet run_done_seen low", wanted_direct);
            else
                check("the cause did not wait for run_done_seen", !wanted_direct);
            check("the hold was not asserted again from HOLD_RELEASE", reasserts == reasserts_before + 1);
            if (pulses != pulses_before + 2) begin
                $display("[hold-again] FAIL at %0t ps: %0d capture restart pulses, expected 2",
                         $time, pulses - pulses_before);
                errors = errors + 1;
            end
            if (cause == CAUSE_DISABLE)
                reg_access(1'b1, REG_CONTROL, 32'd1, value);

            // Let the link leave reset, then read FLUSHED
            cycles = 0;
            while (dut.hold_state != dut.HOLD_IDLE && cycles < 1000) begin
                step;
                cycles = cycles + 1;
            end
            check("the hold was not released", dut.hold_state == dut.HOLD_IDLE);
            wait_cycles(30);
            reg_access(1'b0, REG_FLUSHED, 32'd0, value);
            if (pulses == pulses_before + 2)
                $display("[hold-again]   2 capture restart pulses, %0d then %0d beats, FLUSHED %0d",
                         first_beats, pulse_beats, value);
            else
                $display("[hold-again]   %0d capture restart pulses, first with %0d beats, FLUSHED %0d",
                         pulses - pulses_before, first_beats, value);
            if (value != flushed_beats - beats_before) begin
                $display("[hold-again] FAIL at %0t ps: FLUSHED is %0d, expected %0d",
                         $time, value, flushed_beats - beats_before);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        $display("[hold-again] reset, then a hunt on idle frames");
        #100_000;
        step;
        rst_core = 1'b0;

        run_case(CAUSE_REQUEST, "link reset request early in HOLD_RELEASE");
        run_case(CAUSE_REQUEST_LATE, "link reset request in the cycle run_done_seen falls");
        run_case(CAUSE_DISABLE, "CONTROL write of enable = 0");
        run_case(CAUSE_TAKE_DOWN, "take-down by the clock check");

        if (errors == 0) begin
            $display("PASS");
            $finish;
        end else begin
            $display("FAIL: %0d errors", errors);
            $fatal(1, "hold-again failed");
        end
    end

    // Overall time limit
    initial begin
        #2_000_000_000;
        $display("FAIL: time limit");
        $fatal(1, "time limit");
    end
endmodule
