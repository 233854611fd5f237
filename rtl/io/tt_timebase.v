// Time base
module tt_timebase #(
    parameter FABRIC_OUTPUTS = 0
) (
    input              clk_core,
    input              core_reset,
    input              clear_request,
    input              clear_global,
    input      [1:0]   clear_chip,
    output             clear_ready,
    input      [3:0]   ref_request,
    output reg [3:0]   ref_sent,
    output reg [1:0]   ref_phase,
    output reg [47:0]  slot,
    output reg         clear_pulse,
    output reg [3:0]   clear_chips,
    output reg         clear_all,
    output     [191:0] chip_offset,
    output     [3:0]   sync_out,
    output     [3:0]   trig_out
);
    // Divide by three, never reset
    initial ref_phase = 2'd0;

    wire [1:0] phase_next = (ref_phase == 2'd2) ? 2'd0 : ref_phase + 2'd1;

    always @(posedge clk_core)
        ref_phase <= phase_next;

    wire next_phase_0 = (ref_phase == 2'd2);

    // ODDRX1F registers D0 and D1 on a rising edge and shows them during the
    // cycle that follows, and a fabric register holds every pin pattern a
    // cycle before that, so the patterns are formed from the next state.
    // Cycle numbers below count core cycles as the pins show them.
    function [1:0] sync_pattern;
        input [1:0] phase;
        case (phase)
            2'd2:    sync_pattern = 2'b11;
            2'd0:    sync_pattern = 2'b10;
            default: sync_pattern = 2'b00;
        endcase
    endfunction

    // A clear starts in phase 2 of the cycle before pin cycle 0
    function starts;
        input [1:0] phase;
        input       pending;
        input [3:0] step;
        starts = pending && phase == 2'd1 && step == 4'd0;
    endfunction

    // A reference request goes out in phase 0 while no clear is pending or
    // under way, so the clear wins
    function [3:0] sends;
        input [1:0] phase;
        input       pending;
        input [3:0] step;
        input [3:0] requests;
        sends = (phase == 2'd2 && !(pending || step != 4'd0)) ? requests : 4'b0000;
    endfunction

    // Clear sequence. clear_step is 0 when idle and m + 1 in pin cycle m.
    // The pins go high in the second half of cycle 0 (phase 2), stay high
    // through cycles 1 to 7 and fall in the second half of cycle 8
    // (phase 1). The chips clear at the rising reference edge that starts
    // cycle 10, so S takes its new value at the end of cycle 9.
    function [7:0] trig_pattern;
        input [1:0] phase;
        input       pending;
        input [3:0] step;
        input       global;
        input [1:0] chip;
        input [3:0] active;
        input [3:0] requests;
        reg   [3:0] first;
        reg   [3:0] second;
        reg   [3:0] chips;
        begin
            first = sends(phase, pending, step, requests);
            second = first;
            chips = global ? 4'b1111 : (4'b0001 << chip);
            if (starts(phase, pending, step)) begin
                first = first & ~chips;
                second = second | chips;
            end
            if (step >= 4'd1 && step <= 4'd7) begin
                first = first | active;
                second = second | active;
            end
            if (step == 4'd8) begin
                first = first | active;
                second = second & ~active;
            end
            trig_pattern = {first, second};
        end
    endfunction

    reg [3:0] clear_step;
    reg       clear_pending;
    reg       pending_global;
    reg [1:0] pending_chip;
    reg [3:0] active_chips;
    reg [3:0] ref_pending;
    reg [3:0] ref_served;

    wire       clear_start = starts(ref_phase, clear_pending, clear_step) && !core_reset;
    wire [3:0] ref_go      = sends(ref_phase, clear_pending, clear_step, ref_pending);
    wire [3:0] start_chips = pending_global ? 4'b1111 : (4'b0001 << pending_chip);

    assign clear_ready = !clear_pending && clear_step == 4'd0 && !core_reset;

    // Next state, held at the reset values while the core reset is high
    wire       take_request = clear_request && clear_ready;
    wire       pending_next = core_reset || (!clear_start && (clear_pending || take_request));
    wire       global_next  = core_reset || (take_request ? clear_global : pending_global);
    wire [1:0] chip_next    = core_reset ? 2'd0 : take_request ? clear_chip : pending_chip;
    wire [3:0] step_next    = core_reset ? 4'd0 : clear_start ? 4'd1 : (clear_step == 4'd10) ? 4'd0 :
                              (clear_step != 4'd0) ? clear_step + 4'd1 : 4'd0;
    wire [3:0] active_next  = core_reset ? 4'b0000 : clear_start ? start_chips : active_chips;
    wire [3:0] refs_next    = core_reset ? 4'b0000 : (ref_pending | (ref_request & ~ref_served)) & ~ref_go;

    always @(posedge clk_core or posedge core_reset)
        if (core_reset) begin
            // A clear follows every core reset
            clear_pending <= 1'b1;
            pending_global <= 1'b1;
            pending_chip <= 2'd0;
            clear_step <= 4'd0;
            active_chips <= 4'b0000;
        end else begin
            clear_pending <= pending_next;
            pending_global <= global_next;
            pending_chip <= chip_next;
            clear_step <= step_next;
            active_chips <= active_next;
        end

    wire clear_global_active = (active_chips == 4'b1111);

    // Hold the pin patterns for the next cycle. The trigger patterns are
    // formed as if the reset were low and gated with it afterwards, because
    // the reset rises without regard to the clock.
    reg [1:0] sync_held;
    reg [7:0] trig_held;

    // Start with the pattern of phase 0, as ref_phase does
    initial sync_held = sync_pattern(2'd0);

    always @(posedge clk_core) begin
        sync_held <= sync_pattern(phase_next);
        trig_held <= trig_pattern(phase_next, pending_next, step_next, global_next, chip_next,
                                  active_next, refs_next);
    end

    wire       sync_first  = sync_held[1];
    wire       sync_second = sync_held[0];
    wire [3:0] trig_first  = core_reset ? 4'b0000 : trig_held[7:4];
    wire [3:0] trig_second = core_reset ? 4'b0000 : trig_held[3:0];

    // A request stays high until the tracker sees ref_sent, so it is taken
    // once and not again until it falls
    always @(posedge clk_core or posedge core_reset)
        if (core_reset) begin
            ref_pending <= 4'b0000;
            ref_served <= 4'b0000;
            ref_sent <= 4'b0000;
        end else begin
            ref_pending <= refs_next;
            ref_served <= (ref_served | ref_go) & ref_request;
            ref_sent <= ref_go;
        end

    // Slot counter and clear offsets
    reg [191:0] offsets;
    integer chip;

    always @(posedge clk_core or posedge core_reset)
        if (core_reset) begin
            slot <= 48'd0;
            clear_pulse <= 1'b0;
            clear_chips <= 4'b0000;
            clear_all <= 1'b0;
            offsets <= 192'd0;
        end else begin
            clear_pulse <= 1'b0;
            clear_all <= 1'b0;
            if (next_phase_0) begin
                if (clear_step == 4'd10 && clear_global_active)
                    slot <= 48'd0;
                else
                    slot <= slot + 48'd10;
            end

            if (clear_step == 4'd10) begin
                clear_pulse <= 1'b1;
                clear_chips <= active_chips;

                // Decode a clear of every chip here, so that the flush
                // reaches the queue, binners and packer from a register
                clear_all <= active_chips == 4'b1111;
                for (chip = 0; chip < 4; chip = chip + 1)
                    if (active_chips[chip])
                        offsets[48 * chip +: 48] <= clear_global_active ? 48'd0 : slot + 48'd10;
            end
        end

    assign chip_offset = offsets;

    // Output registers in the I/O cells. An out-of-context timing run has
    // no pins to hold ODDRX1F, so FABRIC_OUTPUTS = 1 puts plain registers
    // in their place for that run only.
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : chip_pins
            if (FABRIC_OUTPUTS == 0) begin : cells
                ODDRX1F sync_cell (
                    .SCLK (clk_core),
                    .RST  (1'b0),
                    .D0   (sync_first),
                    .D1   (sync_second),
                    .Q    (sync_out[k])
                );

                ODDRX1F trig_cell (
                    .SCLK (clk_core),
                    .RST  (1'b0),
                    .D0   (trig_first[k]),
                    .D1   (trig_second[k]),
                    .Q    (trig_out[k])
                );
            end else begin : fabric
                reg [3:0] held;

                always @(posedge clk_core)
                    held <= {sync_first, sync_second, trig_first[k], trig_second[k]};

                assign sync_out[k] = held[3] ^ held[2];
                assign trig_out[k] = held[1] ^ held[0];
            end
        end
    endgenerate
endmodule
