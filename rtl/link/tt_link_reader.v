// Link FIFO reader and coarse extension

module tt_link_reader (
    input              clk,
    input              rst,
    input              flush,
    input              read_empty,
    output             read_enable,
    input      [71:0]  read_data,
    input      [47:0]  slot_count,
    input              count_clear,
    input              count_clear_local,
    input              locked,
    output             out_valid,
    input              out_ready,
    output reg [1:0]   out_kind,
    output reg [47:0]  out_coarse,
    output reg [2:0]   out_channel,
    output reg [127:0] out_word,
    output reg [47:0]  watermark,
    output reg         waiting_restart,
    output reg         restart_lost,
    output             restart_due,
    output reg         restart_taken,
    output reg         event_drop
);
    localparam KIND_TOKEN   = 2'd0;
    localparam KIND_RESTART = 2'd3;

    // Restart frame limit of 42 us in core cycles
    localparam [11:0] RESTART_LIMIT = 12'd3150;

    reg out_full;

    // Memory output stage
    reg        memory_valid;
    reg        beat_valid;
    reg [71:0] beat;
    wire       beat_take;
    wire       move_beat = memory_valid && (!beat_valid || beat_take);

    assign read_enable = !flush && !read_empty && (!memory_valid || move_beat);

    always @(posedge clk or posedge rst)
        if (rst) begin
            memory_valid <= 1'b0;
            beat_valid   <= 1'b0;
        end else if (flush) begin
            memory_valid <= 1'b0;
            beat_valid   <= 1'b0;
        end else begin
            memory_valid <= read_enable || (memory_valid && !move_beat);
            beat_valid   <= move_beat || (beat_valid && !beat_take);
        end

    always @(posedge clk)
        if (move_beat)
            beat <= read_data;

    // Beat assembly
    reg         expect_high;
    reg         expect_low;
    reg [1:0]   head_kind;
    reg [2:0]   head_channel;
    reg [19:0]  head_coarse;
    reg [63:0]  word_high;
    wire        is_head     = beat[71];
    wire [1:0]  beat_kind   = beat[70:69];
    wire        single      = (beat_kind == KIND_TOKEN) || (beat_kind == KIND_RESTART);
    wire        beat_last   = is_head ? single : expect_low;
    wire        out_free    = !out_full || out_ready;

    assign beat_take = beat_valid && (!beat_last || out_free);

    wire        item_done    = beat_take && beat_last;
    wire [1:0]  item_kind    = is_head ? beat_kind : head_kind;
    wire [2:0]  item_channel = is_head ? beat[68:66] : head_channel;
    wire [19:0] item_coarse  = is_head ? beat[65:46] : head_coarse;
    reg  [1:0]  due;
    wire        item_restart = (item_kind == KIND_RESTART);
    wire        restart_last = (due[1] == 1'b0);
    wire        item_keep    = locked && (item_restart ? waiting_restart && restart_last : !waiting_restart);

    always @(posedge clk or posedge rst)
        if (rst) begin
            expect_high <= 1'b0;
            expect_low  <= 1'b0;
        end else if (flush) begin
            expect_high <= 1'b0;
            expect_low  <= 1'b0;
        end else if (beat_take) begin
            expect_high <= is_head && !single;
            expect_low  <= !is_head && expect_high;
        end

    always @(posedge clk)
        if (beat_take) begin
            if (is_head) begin
                head_kind    <= beat_kind;
                head_channel <= beat[68:66];
                head_coarse  <= beat[65:46];
            end
            if (!is_head && expect_high)
                word_high <= beat[63:0];
        end

    // Extension against the slot counter. With rel = S - offset the contract's
    // offset + rel + d reduces to S + d, and d needs only the low 20 bits.
    reg  [47:0] offset;
    reg  [47:0] slot_held;
    reg  [19:0] offset_less_slot;
    wire [47:0] offset_next = count_clear ? (count_clear_local ? slot_count : 48'd0) : offset;
    wire [19:0] step     = item_coarse + offset_less_slot;
    wire [47:0] extended = slot_held + {{28{step[19]}}, step};

    always @(posedge clk or posedge rst)
        if (rst) begin
            offset           <= 48'd0;
            slot_held        <= 48'd0;
            offset_less_slot <= 20'd0;
        end else begin
            offset           <= offset_next;
            slot_held        <= slot_count;
            offset_less_slot <= offset_next[19:0] - slot_count[19:0];
        end

    // Output register. The flush masks it at once, because the flush flop
    // rises one cycle before the register is cleared.
    assign out_valid = out_full && !flush;

    always @(posedge clk or posedge rst)
        if (rst) begin
            out_full  <= 1'b0;
            watermark <= 48'd0;
        end else begin
            if (out_valid && out_ready)
                watermark <= out_coarse;
            if (flush)
                out_full <= 1'b0;
            else if (item_done && item_keep)
                out_full <= 1'b1;
            else if (out_ready)
                out_full <= 1'b0;
        end

    always @(posedge clk)
        if (item_done && item_keep) begin
            out_kind    <= item_kind;
            out_channel <= item_channel;
            out_coarse  <= extended;
            if (is_head)
                out_word <= 128'd0;
            else
                out_word <= {word_high, beat[63:0]};
        end

    // Restart frames. due counts the clears that found the lane locked and
    // whose restart frames have not arrived. A lagging chip can still have
    // the restart frame of an earlier clear on the wire, so only the last
    // restart frame due ends the wait, and the ones before it are dropped.
    // A link reset keeps the count, because those frames still arrive.
    reg         counted;
    reg         watched;
    reg  [11:0] age;
    reg         answered;

    wire        restart_read  = item_done && item_restart && !flush;
    wire        restart_take  = restart_read && item_keep;
    wire        restart_stray = restart_read && locked && !waiting_restart;
    wire [1:0]  due_left      = (restart_read && due != 2'd0) ? due - 2'd1 : due;
    wire        age_limit     = (age == RESTART_LIMIT - 12'd1) && !count_clear;

    // Let a link clear wait while the restart frame of the chip's latest
    // clear can still arrive
    assign restart_due = !answered && (age != RESTART_LIMIT);

    always @(posedge clk or posedge rst)
        if (rst) begin
            waiting_restart <= 1'b1;
            due             <= 2'd0;
            counted         <= 1'b0;
            watched         <= 1'b0;
            age             <= RESTART_LIMIT;
            answered        <= 1'b1;
            restart_lost    <= 1'b0;
            restart_taken   <= 1'b0;
            event_drop      <= 1'b0;
        end else begin
            event_drop    <= item_done && !item_keep && !flush;
            restart_taken <= restart_take;

            // Wait for a restart frame after every clear and link reset
            if (flush || count_clear)
                waiting_restart <= 1'b1;
            else if (restart_take)
                waiting_restart <= 1'b0;

            // Count the restart frames due, and age the latest clear
            if (count_clear && locked)
                due <= (due_left == 2'd3) ? 2'd3 : due_left + 2'd1;
            else if (age_limit)
                due <= 2'd0;
            else
                due <= due_left;

            if (count_clear) begin
                counted  <= locked;
                age      <= 12'd0;
                answered <= 1'b0;
            end else begin
                if (age != RESTART_LIMIT)
                    age <= age + 12'd1;
                if (restart_take)
                    answered <= 1'b1;
            end

            if (flush)
                watched <= 1'b0;
            else if (count_clear)
                watched <= 1'b1;

            // A clear that found the lane locked and was not answered by the
            // limit, with no link reset since, takes the link down, and so
            // does a restart frame that no clear asked for
            if (flush)
                restart_lost <= 1'b0;
            else if ((age_limit && waiting_restart && counted && watched) || restart_stray)
                restart_lost <= 1'b1;
        end
endmodule
