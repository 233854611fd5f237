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
    output     [191:0] chip_offset,
    output     [3:0]   sync_out,
    output     [3:0]   trig_out
);
    // Divide by three, never reset
    initial ref_phase = 2'd0;

    always @(posedge clk_core)
        ref_phase <= (ref_phase == 2'd2) ? 2'd0 : ref_phase + 2'd1;

    wire next_phase_0 = (ref_phase == 2'd2);
    wire next_phase_2 = (ref_phase == 2'd1);

    // Reference pattern for the next cycle. ODDRX1F registers D0 and D1 on
    // a rising edge and shows them during the cycle that follows, so every
    // pin pattern is computed one cycle ahead, and cycle numbers below count
    // core cycles as the pins show them.
    reg sync_first;
    reg sync_second;

    always @(*)
        case (ref_phase)
            2'd2:    {sync_first, sync_second} = 2'b11;
            2'd0:    {sync_first, sync_second} = 2'b10;
            default: {sync_first, sync_second} = 2'b00;
        endcase

    // Clear sequence. clear_step is 0 when idle and m + 1 in pin cycle m.
    // The pins go high in the second half of cycle 0 (phase 2), stay high
    // through cycles 1 to 7 and fall in the second half of cycle 8
    // (phase 1). The chips clear at the rising reference edge that starts
    // cycle 10, so S takes its new value at the end of cycle 9.
    reg [3:0] clear_step;
    reg       clear_pending;
    reg       pending_global;
    reg [1:0] pending_chip;
    reg [3:0] active_chips;

    wire clear_start = clear_pending && next_phase_2 && clear_step == 4'd0 && !core_reset;

    assign clear_ready = !clear_pending && clear_step == 4'd0 && !core_reset;

    always @(posedge clk_core or posedge core_reset)
        if (core_reset) begin
            // A clear follows every core reset
            clear_pending <= 1'b1;
            pending_global <= 1'b1;
            pending_chip <= 2'd0;
            clear_step <= 4'd0;
            active_chips <= 4'b0000;
        end else begin
            if (clear_request && clear_ready) begin
                clear_pending <= 1'b1;
                pending_global <= clear_global;
                pending_chip <= clear_chip;
            end

            if (clear_start) begin
                clear_pending <= 1'b0;
                clear_step <= 4'd1;
                active_chips <= pending_global ? 4'b1111 : (4'b0001 << pending_chip);
            end else if (clear_step == 4'd10) begin
                clear_step <= 4'd0;
            end else if (clear_step != 4'd0) begin
                clear_step <= clear_step + 4'd1;
            end
        end

    wire clear_global_active = (active_chips == 4'b1111);

    // Trigger patterns for the next cycle
    wire [3:0] start_chips = pending_global ? 4'b1111 : (4'b0001 << pending_chip);
    wire       clear_high = clear_step >= 4'd1 && clear_step <= 4'd7;
    wire       clear_last = clear_step == 4'd8;

    reg [3:0] trig_first;
    reg [3:0] trig_second;
    reg [3:0] ref_pending;
    reg [3:0] ref_go;

    // Hold reference requests while a clear is pending or under way. The
    // clear wins, and a held request goes out at the first phase-0 cycle
    // after the clear pulse.
    wire clear_busy = clear_pending || clear_step != 4'd0;

    always @(*) begin
        ref_go = (next_phase_0 && !clear_busy) ? ref_pending : 4'b0000;
        trig_first = ref_go;
        trig_second = ref_go;
        if (clear_start) begin
            trig_first = trig_first & ~start_chips;
            trig_second = trig_second | start_chips;
        end
        if (clear_high) begin
            trig_first = trig_first | active_chips;
            trig_second = trig_second | active_chips;
        end
        if (clear_last) begin
            trig_first = trig_first | active_chips;
            trig_second = trig_second & ~active_chips;
        end
    end

    // A request stays high until the tracker sees ref_sent, so it is taken
    // once and not again until it falls
    reg [3:0] ref_served;

    always @(posedge clk_core or posedge core_reset)
        if (core_reset) begin
            ref_pending <= 4'b0000;
            ref_served <= 4'b0000;
            ref_sent <= 4'b0000;
        end else begin
            ref_pending <= (ref_pending | (ref_request & ~ref_served)) & ~ref_go;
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
            offsets <= 192'd0;
        end else begin
            clear_pulse <= 1'b0;
            if (next_phase_0) begin
                if (clear_step == 4'd10 && clear_global_active)
                    slot <= 48'd0;
                else
                    slot <= slot + 48'd10;
            end

            if (clear_step == 4'd10) begin
                clear_pulse <= 1'b1;
                clear_chips <= active_chips;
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
