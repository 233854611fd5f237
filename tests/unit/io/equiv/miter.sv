// Time base equivalence miter

module miter (
    input clk, input core_reset, input clear_request, input clear_global, input [1:0] clear_chip,
    input [3:0] ref_request
);
    wire a_ready, b_ready;
    wire [3:0] a_sent, b_sent, a_chips, b_chips, a_sync, b_sync, a_trig, b_trig;
    wire [1:0] a_phase, b_phase;
    wire [47:0] a_slot, b_slot;
    wire a_pulse, b_pulse;
    wire [191:0] a_off, b_off;

    tt_timebase_orig a (.clk_core(clk), .core_reset(core_reset), .clear_request(clear_request),
        .clear_global(clear_global), .clear_chip(clear_chip), .clear_ready(a_ready), .ref_request(ref_request),
        .ref_sent(a_sent), .ref_phase(a_phase), .slot(a_slot), .clear_pulse(a_pulse), .clear_chips(a_chips),
        .chip_offset(a_off), .sync_out(a_sync), .trig_out(a_trig));

    tt_timebase b (.clk_core(clk), .core_reset(core_reset), .clear_request(clear_request),
        .clear_global(clear_global), .clear_chip(clear_chip), .clear_ready(b_ready), .ref_request(ref_request),
        .ref_sent(b_sent), .ref_phase(b_phase), .slot(b_slot), .clear_pulse(b_pulse), .clear_chips(b_chips),
        .chip_offset(b_off), .sync_out(b_sync), .trig_out(b_trig));

    // Start both in reset, then drive them alike
    reg started = 1'b0;
    always @(posedge clk) started <= 1'b1;

    always @(*) begin
        if (!started) assume (core_reset);
        if (started) begin
            assert (a_ready == b_ready);
            assert (a_sent == b_sent);
            assert (a_phase == b_phase);
            assert (a_slot == b_slot);
            assert (a_pulse == b_pulse);
            assert (a_chips == b_chips);
            assert (a_off == b_off);
            assert (a_sync == b_sync);
            assert (a_trig == b_trig);
        end
    end
endmodule
