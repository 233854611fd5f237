// Link frame check and hunt

module tt_link_hunt (
    input              clk,
    input              rst,
    input              frame_valid,
    input      [31:8]  frame,
    input              frame_epoch,
    input              frame_clean,
    input      [7:0]   frame_remainder,
    input              frame_zero,
    output reg         slip_epoch,
    output reg [7:0]   offset,
    output reg         locked,
    output reg         accept,
    output reg [1:0]   accept_kind,
    output reg [19:0]  accept_coarse,
    output reg [2:0]   accept_channel,
    output reg         event_hunt,
    output reg         event_frame,
    output reg         event_crc_error,
    output reg         event_coarse_error
);
    localparam KIND_IDLE    = 2'd0;
    localparam KIND_PHOTON  = 2'd1;
    localparam KIND_REF     = 2'd2;
    localparam KIND_RESTART = 2'd3;

    // Watermark age limit of 1 us in link cycles
    localparam STALE_LIMIT = 7'd125;

    // Largest count step per frame period
    localparam [19:0] STEP_LIMIT = 20'd14;

    // A real link repeats one count in at most 16 frames (8 reference frames
    // and 8 hits). While hunting, a 17th good frame with the same count slips,
    // which leaves a false window that reads the same count in every frame.
    localparam [3:0] REPEAT_LIMIT = 4'd15;

    // Stage 1: CRC and zero test, fields and count comparisons
    reg        valid_1;
    reg        usable_1;
    wire       take_down;
    reg        crc_good_1;
    reg        zero_1;
    reg [19:0] coarse_1;
    reg [2:0]  channel_1;
    reg        flag_1;
    reg        forward_1;
    reg        room_1;
    reg [1:0]  plus_13_1;
    reg [1:0]  plus_14_1;
    reg        moved_1;
    reg [19:0] last_coarse;
    reg [19:0] last_plus_13;
    reg [19:0] last_plus_14;
    reg [19:0] idle_bound;

    // Only the signs of these differences are used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] step  = frame[31:12] - last_coarse;
    wire [19:0] slack = idle_bound - frame[31:12];
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or posedge rst)
        if (rst) begin
            valid_1  <= 1'b0;
            usable_1 <= 1'b0;
        end else begin
            valid_1  <= frame_valid;
            usable_1 <= frame_clean && (frame_epoch == slip_epoch) && !take_down;
        end

    always @(posedge clk)
        if (frame_valid) begin
            crc_good_1 <= (frame_remainder == 8'd0);
            zero_1     <= frame_zero;
            coarse_1   <= frame[31:12];
            channel_1  <= frame[11:9];
            flag_1     <= frame[8];
            forward_1  <= !step[19];
            room_1     <= !slack[19];
            plus_13_1  <= {frame[31:22] == last_plus_13[19:10], frame[21:12] == last_plus_13[9:0]};
            plus_14_1  <= {frame[31:22] == last_plus_14[19:10], frame[21:12] == last_plus_14[9:0]};
            moved_1    <= (frame[31:12] != last_coarse);
        end

    // Stage 2: syndrome, kind and count rules. Stages 1 and 2 read the state
    // left by the previous frame, whose decision was written at least three
    // cycles before, because frames are at least six cycles apart.
    reg        valid_2;
    reg        crc_good_2;
    reg        good_2;
    reg        lock_ready_2;
    reg        moved_2;
    reg [1:0]  kind_2;
    reg [19:0] coarse_2;
    reg [2:0]  channel_2;
    reg        have_last;
    reg        have_idle;
    reg        last_idle;
    reg  [2:0] good_count;
    reg        idle_pair;
    reg  [3:0] same_run;

    wire [1:0] kind_1       = zero_1 ? (flag_1 ? KIND_RESTART : KIND_IDLE)
                                      : (flag_1 ? KIND_REF : KIND_PHOTON);
    wire       idle_1       = (kind_1 == KIND_IDLE);
    wire       within_1     = !have_idle || room_1;
    wire       advance_1    = &plus_13_1 || &plus_14_1;
    wire       repeated_1   = !locked && have_last && !moved_1 && (same_run == REPEAT_LIMIT);
    wire       coarse_good_1 = (kind_1 == KIND_RESTART) || !have_last ||
                               (forward_1 && within_1 && !repeated_1 &&
                                (!(idle_1 && last_idle) || advance_1));

    always @(posedge clk or posedge rst)
        if (rst)
            valid_2 <= 1'b0;
        else
            valid_2 <= valid_1 && usable_1 && !take_down;

    always @(posedge clk)
        if (valid_1) begin
            crc_good_2    <= crc_good_1;
            good_2        <= crc_good_1 && coarse_good_1;
            lock_ready_2  <= (good_count == 3'd7) && (idle_pair || (idle_1 && last_idle));
            moved_2       <= moved_1;
            kind_2        <= kind_1;
            coarse_2      <= coarse_1;
            channel_2     <= channel_1;
        end

    // Stage 3: decision
    reg [15:0] bad_history;
    reg [2:0]  bad_count;
    reg [6:0]  stale;
    reg        started;

    wire is_idle    = (kind_2 == KIND_IDLE);
    wire is_restart = (kind_2 == KIND_RESTART);
    wire frame_good = good_2;
    wire pair_now   = is_idle && last_idle;
    wire advanced   = is_restart || !have_last || moved_2;

    // Four bad frames among the last 16 take the link down
    wire [2:0] bad_total = bad_count + {2'd0, !frame_good} - {2'd0, bad_history[15]};
    wire       burst     = valid_2 && !frame_good && (bad_count == 3'd3) && !bad_history[15];
    reg        aged;

    // Frames in flight at a take-down were checked against the locked state,
    // so they are dropped
    assign take_down = locked && (burst || aged);

    // Flag the aged watermark a cycle after the limit, off the decision path
    always @(posedge clk or posedge rst)
        if (rst)
            aged <= 1'b0;
        else
            aged <= locked && !take_down && (stale == STALE_LIMIT);

    always @(posedge clk or posedge rst)
        if (rst) begin
            slip_epoch         <= 1'b0;
            offset             <= 8'd0;
            locked             <= 1'b0;
            good_count         <= 3'd0;
            have_last          <= 1'b0;
            have_idle          <= 1'b0;
            last_idle          <= 1'b0;
            idle_pair          <= 1'b0;
            same_run           <= 4'd0;
            last_coarse        <= 20'd0;
            last_plus_13       <= 20'd13;
            last_plus_14       <= 20'd14;
            idle_bound         <= 20'd0;
            bad_history        <= 16'd0;
            bad_count          <= 3'd0;
            stale              <= 7'd0;
            started            <= 1'b0;
            accept             <= 1'b0;
            accept_kind        <= KIND_IDLE;
            accept_coarse      <= 20'd0;
            accept_channel     <= 3'd0;
            event_hunt         <= 1'b0;
            event_frame        <= 1'b0;
            event_crc_error    <= 1'b0;
            event_coarse_error <= 1'b0;
        end else begin
            started            <= 1'b1;
            event_hunt         <= !started;
            accept             <= 1'b0;
            event_frame        <= 1'b0;
            event_crc_error    <= 1'b0;
            event_coarse_error <= 1'b0;

            // Raise the forward bound after every frame period. It holds the
            // largest count that the next frame may carry.
            if (frame_valid)
                idle_bound <= idle_bound + STEP_LIMIT;

            // Track the last good frame and the last good idle frame
            if (valid_2 && frame_good) begin
                have_last    <= 1'b1;
                last_idle    <= is_idle;
                last_coarse  <= coarse_2;
                last_plus_13 <= coarse_2 + 20'd13;
                last_plus_14 <= coarse_2 + STEP_LIMIT;
                // A restart frame starts the counts again, and may come up to a
                // frame period after the clear with count 0, so the forward
                // bound waits for the next idle frame
                if (is_idle) begin
                    have_idle  <= 1'b1;
                    idle_bound <= coarse_2 + STEP_LIMIT;
                end
                if (is_restart)
                    have_idle <= 1'b0;
            end

            if (!locked) begin
                // Hunt: eight good frames in a row with an idle pair lock,
                // any bad frame slips
                if (valid_2) begin
                    if (frame_good) begin
                        if (good_count != 3'd7)
                            good_count <= good_count + 3'd1;
                        same_run <= (have_last && !moved_2) ? same_run + 4'd1 : 4'd0;
                        if (pair_now)
                            idle_pair <= 1'b1;
                        if (lock_ready_2) begin
                            locked      <= 1'b1;
                            good_count  <= 3'd0;
                            idle_pair   <= 1'b0;
                            same_run    <= 4'd0;
                            bad_history <= 16'd0;
                            bad_count   <= 3'd0;
                            stale       <= 7'd0;
                        end
                    end else begin
                        good_count <= 3'd0;
                        have_last  <= 1'b0;
                        have_idle  <= 1'b0;
                        last_idle  <= 1'b0;
                        idle_pair  <= 1'b0;
                        same_run   <= 4'd0;
                        slip_epoch <= ~slip_epoch;
                        offset     <= (offset == 8'd159) ? 8'd0 : offset + 8'd1;
                    end
                end
            end else begin
                if (stale != STALE_LIMIT)
                    stale <= stale + 7'd1;
                if (valid_2) begin
                    bad_history <= {bad_history[14:0], !frame_good};
                    bad_count   <= bad_total;
                    if (frame_good) begin
                        accept         <= 1'b1;
                        accept_kind    <= kind_2;
                        accept_coarse  <= coarse_2;
                        accept_channel <= channel_2;
                        event_frame    <= 1'b1;
                        if (advanced)
                            stale <= 7'd0;
                    end else begin
                        last_idle          <= 1'b0;
                        event_crc_error    <= !crc_good_2;
                        event_coarse_error <= crc_good_2;
                    end
                end

                // Take the link down. The core then resets the link, which
                // starts and counts the new hunt.
                if (take_down) begin
                    locked     <= 1'b0;
                    good_count <= 3'd0;
                    have_last  <= 1'b0;
                    have_idle  <= 1'b0;
                    last_idle  <= 1'b0;
                    idle_pair  <= 1'b0;
                end
            end
        end
endmodule
