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
    output reg         clear_hold,
    output reg         event_drop
);
    localparam KIND_TOKEN   = 2'd0;
    localparam KIND_RESTART = 2'd3;

    // Restart frame limit of 42 us in core cycles
    localparam [11:0] RESTART_LIMIT = 12'd3150;

    // Restart frames due, at the top while unknown. A clear takes at least
    // 12 cycles, so at most 263 can be on their way.
    localparam [8:0] DUE_UNKNOWN = 9'd511;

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
    reg  [8:0]  due;
    wire        item_restart = (item_kind == KIND_RESTART);
    wire        restart_last = (due[8:1] == 8'd0);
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

    // Restart frames. The chip answers every clear, also one that finds the
    // lane unlocked, and its frames arrive in order, so due never falls below
    // the frames still to come and the frame read at 0 or 1 is the latest
    // clear's. A frame lost in a hunt or a link reset only delays the end of
    // the wait. Frames of clears before a core reset can still arrive.
    reg         exact;
    reg  [11:0] age;
    reg         answered;

    wire        restart_read  = item_done && item_restart && !flush;
    wire        restart_take  = restart_read && item_keep;
    wire        restart_stray = restart_read && locked && !waiting_restart;
    wire [8:0]  due_left      = (restart_read && due != 9'd0) ? due - 9'd1 : due;
    wire        age_limit     = (age == RESTART_LIMIT - 12'd1) && !count_clear;
    wire [8:0]  due_next      = count_clear ? ((due_left == DUE_UNKNOWN) ? DUE_UNKNOWN : due_left + 9'd1) :
                                age_limit   ? 9'd0 : due_left;

    // Let a link clear wait while the restart frame of the chip's latest
    // clear can still arrive
    assign restart_due = !answered && (age != RESTART_LIMIT);

    always @(posedge clk or posedge rst)
        if (rst) begin
            waiting_restart <= 1'b1;
            due             <= DUE_UNKNOWN;
            exact           <= 1'b0;
            age             <= 12'd0;
            answered        <= 1'b0;
            clear_hold      <= 1'b0;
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
            due <= due_next;

            if (count_clear) begin
                age      <= 12'd0;
                answered <= 1'b0;
            end else begin
                if (age != RESTART_LIMIT)
                    age <= age + 12'd1;
                if (restart_take)
                    answered <= 1'b1;
            end

            // The count is exact while every clear in it found the lane
            // locked and no link reset came since
            exact <= locked && !flush && (exact || (count_clear ? due_left : due_next) == 9'd0);

            // Hold global clears while a locked lane's count is not exact,
            // so that the limit of its latest clear comes and the relock link
            // clear goes out. Only progress rests on it, so it may lag a cycle.
            clear_hold <= locked && !exact && due != 9'd0;

            // A frame still due on an exact count after the last cycle of
            // the limit takes the link down, and so does a restart frame
            // that no clear asked for. A frame read while unlocked leaves due
            // at 0 and the lane waiting for the relock link clear, with
            // nothing lost.
            if (flush)
                restart_lost <= 1'b0;
            else if ((age_limit && waiting_restart && exact && due_left != 9'd0) || restart_stray)
                restart_lost <= 1'b1;
        end
endmodule
