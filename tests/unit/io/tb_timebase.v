// Time base testbench
`timescale 1ps/1ps

module tb_timebase;
    localparam integer PERIOD = 13334;

    reg clk_core = 1'b0;
    always #(PERIOD / 2) clk_core = ~clk_core;

    reg        core_reset = 1'b1;
    reg        clear_request = 1'b0;
    reg        clear_global = 1'b0;
    reg  [1:0] clear_chip = 2'd0;
    reg  [3:0] ref_request = 4'b0000;

    wire         clear_ready;
    wire [3:0]   ref_sent;
    wire [1:0]   ref_phase;
    wire [47:0]  slot;
    wire         clear_pulse;
    wire [3:0]   clear_chips;
    wire         clear_all;
    wire [191:0] chip_offset;
    wire [3:0]   sync_out;
    wire [3:0]   trig_out;

    tt_timebase dut (
        .clk_core      (clk_core),
        .core_reset    (core_reset),
        .clear_request (clear_request),
        .clear_global  (clear_global),
        .clear_chip    (clear_chip),
        .clear_ready   (clear_ready),
        .ref_request   (ref_request),
        .ref_sent      (ref_sent),
        .ref_phase     (ref_phase),
        .slot          (slot),
        .clear_pulse   (clear_pulse),
        .clear_chips   (clear_chips),
        .clear_all     (clear_all),
        .chip_offset   (chip_offset),
        .sync_out      (sync_out),
        .trig_out      (trig_out)
    );

    integer errors = 0;
    integer cycle = 0;

    task fail(input [8*80-1:0] message);
        begin
            $display("[tb] FAIL at cycle %0d: %0s", cycle, message);
            errors = errors + 1;
        end
    endtask

    always @(posedge clk_core)
        cycle <= cycle + 1;

    // Check the reference waveform in both halves of every cycle
    reg first_expected;
    reg second_expected;

    always @(posedge clk_core) begin
        #(PERIOD / 4);
        case (ref_phase)
            2'd0: {first_expected, second_expected} = 2'b11;
            2'd1: {first_expected, second_expected} = 2'b10;
            default: {first_expected, second_expected} = 2'b00;
        endcase
        if (cycle > 2 && sync_out !== {4{first_expected}})
            fail("sync, first half");
        #(PERIOD / 2);
        if (cycle > 2 && sync_out !== {4{second_expected}})
            fail("sync, second half");
    end

    // Check the registered global clear against the clear pulse and its chips
    always @(posedge clk_core) begin
        #1;
        if (clear_all !== (clear_pulse && clear_chips == 4'b1111))
            fail("clear_all differs from a clear pulse of every chip");
    end

    // Check S steps by 10 per reference period, or restarts at a clear
    reg [47:0] last_slot = 48'd0;
    reg        slot_seen = 1'b0;

    always @(posedge clk_core) begin
        #1;
        if (!core_reset && ref_phase == 2'd0) begin
            if (clear_pulse && clear_chips == 4'b1111) begin
                if (slot !== 48'd0)
                    fail("S not 0 in the first period after a global clear");
            end else if (slot_seen && slot !== last_slot + 48'd10) begin
                fail("S did not advance by 10");
            end
            last_slot = slot;
            slot_seen = 1'b1;
        end
        if (!core_reset && ref_phase != 2'd0 && slot !== last_slot)
            fail("S changed outside a phase-0 edge");
        if (core_reset) begin
            last_slot = slot;
            slot_seen = 1'b0;
        end
    end

    // Measure every trigger pulse on the pins
    realtime rise_time [0:3];
    integer  pulse_cycles [0:3];
    integer  rise_phase [0:3];
    integer  fall_phase [0:3];
    realtime rise_in_cycle [0:3];
    realtime fall_in_cycle [0:3];
    realtime cycle_start = 0.0;
    integer  pulses [0:3];
    integer  clear_pulses [0:3];
    integer  ref_pulses [0:3];
    integer  last_fall_cycle [0:3];

    always @(posedge clk_core)
        cycle_start = $realtime;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : watch
            initial begin
                pulses[g] = 0;
                clear_pulses[g] = 0;
                ref_pulses[g] = 0;
                last_fall_cycle[g] = -100;
            end

            always @(posedge trig_out[g]) begin
                rise_time[g] = $realtime;
                rise_phase[g] = ref_phase;
                rise_in_cycle[g] = $realtime - cycle_start;
            end

            always @(negedge trig_out[g]) if (cycle > 2) begin
                pulses[g] = pulses[g] + 1;
                fall_phase[g] = ref_phase;
                fall_in_cycle[g] = $realtime - cycle_start;
                pulse_cycles[g] = ($realtime - rise_time[g] + PERIOD / 4) / PERIOD;
                last_fall_cycle[g] = cycle;
                if (($realtime - rise_time[g]) > 4 * PERIOD) begin
                    clear_pulses[g] = clear_pulses[g] + 1;
                    if ($realtime - rise_time[g] != 8 * PERIOD)
                        fail("clear pulse is not exactly 8 core cycles");
                    if (rise_phase[g] != 2 || rise_in_cycle[g] != PERIOD / 2)
                        fail("clear does not rise mid phase-2 cycle");
                    if (fall_phase[g] != 1 || fall_in_cycle[g] != PERIOD / 2)
                        fail("clear does not fall mid phase-1 cycle");
                end else begin
                    ref_pulses[g] = ref_pulses[g] + 1;
                    if ($realtime - rise_time[g] != PERIOD)
                        fail("reference request is not one core cycle");
                    if (rise_phase[g] != 0 || rise_in_cycle[g] != 0)
                        fail("reference request not in a phase-0 cycle");
                end
            end
        end
    endgenerate

    // The clear pulse must follow the falling trigger edge by 1.5 cycles
    always @(posedge clk_core) begin
        #1;
        if (clear_pulse) begin
            if (ref_phase != 2'd0)
                fail("clear pulse not in a phase-0 cycle");
            if (clear_chips[0] && last_fall_cycle[0] != cycle - 2 && clear_chips == 4'b1111)
                fail("clear pulse not at the first reference edge after the clear");
        end
    end

    // Count clear pulses seen by the core
    integer core_clear_pulses = 0;
    reg [3:0] last_clear_chips = 4'b0000;
    reg [47:0] slot_at_pulse = 48'd0;

    always @(posedge clk_core) begin
        #1;
        if (clear_pulse) begin
            core_clear_pulses = core_clear_pulses + 1;
            last_clear_chips = clear_chips;
            slot_at_pulse = slot;
        end
    end

    task wait_cycles(input integer count);
        repeat (count) @(posedge clk_core);
    endtask

    task request_clear(input global, input [1:0] chip);
        begin
            wait (clear_ready);
            @(negedge clk_core);
            clear_request = 1'b1;
            clear_global = global;
            clear_chip = chip;
            @(negedge clk_core);
            clear_request = 1'b0;
        end
    endtask

    integer before;
    integer k;

    initial begin
        $display("[tb] time base");
        wait_cycles(5);
        @(negedge clk_core);
        core_reset = 1'b0;

        // Clear after reset
        $display("[tb] clear after core reset");
        wait_cycles(30);
        for (k = 0; k < 4; k = k + 1)
            if (clear_pulses[k] != 1)
                fail("no clear on every chip after reset");
        if (core_clear_pulses != 1 || last_clear_chips != 4'b1111)
            fail("no global clear pulse after reset");
        if (chip_offset !== 192'd0)
            fail("offsets not 0 after a global clear");
        wait_cycles(30);

        // One chip alone
        $display("[tb] clear of chip 2 alone");
        before = core_clear_pulses;
        request_clear(1'b0, 2'd2);
        wait_cycles(20);
        if (clear_pulses[2] != 2 || clear_pulses[0] != 1 || clear_pulses[1] != 1 || clear_pulses[3] != 1)
            fail("single-chip clear reached the wrong chips");
        if (core_clear_pulses != before + 1 || last_clear_chips != 4'b0100)
            fail("single-chip clear pulse missing");
        if (chip_offset[2*48 +: 48] !== slot_at_pulse)
            fail("chip 2 offset is not S at its clear edge");
        if (slot_at_pulse == 48'd0)
            fail("S was cleared by a single-chip clear");
        $display("[tb] chip 2 offset %0d", chip_offset[2*48 +: 48]);

        // Reference request
        $display("[tb] reference request on chip 1");
        @(negedge clk_core);
        ref_request = 4'b0010;
        @(negedge clk_core);
        ref_request = 4'b0000;
        wait_cycles(6);
        if (ref_pulses[1] != 1 || ref_pulses[0] != 0)
            fail("reference request missing or on the wrong chip");

        // Reference request during a clear waits for the clear
        $display("[tb] reference request during a global clear");
        request_clear(1'b1, 2'd0);
        wait_cycles(4);
        @(negedge clk_core);
        ref_request = 4'b1000;
        @(negedge clk_core);
        ref_request = 4'b0000;
        wait_cycles(4);
        if (ref_pulses[3] != 0)
            fail("reference request went out during a clear");
        wait_cycles(20);
        if (ref_pulses[3] != 1)
            fail("held reference request never went out");
        if (clear_pulses[3] != 2)
            fail("global clear missing on chip 3");

        // Core reset in mid-traffic issues a new clear
        $display("[tb] core reset in mid-traffic");
        before = core_clear_pulses;
        @(negedge clk_core);
        core_reset = 1'b1;
        wait_cycles(3);
        @(negedge clk_core);
        core_reset = 1'b0;
        wait_cycles(30);
        if (core_clear_pulses != before + 1 || last_clear_chips != 4'b1111)
            fail("no global clear after a mid-traffic core reset");

        if (errors == 0)
            $display("[tb] PASS");
        else
            $display("[tb] FAIL, %0d errors", errors);
        $finish_and_return(errors != 0);
    end
endmodule
