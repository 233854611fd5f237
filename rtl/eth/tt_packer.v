// Tag packer

module tt_packer (
    input  wire        clk,
    input  wire        rst,

    // drain
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [47:0] in_slot,
    input  wire [4:0]  in_channel,
    input  wire [16:0] in_fine,

    input  wire [47:0] slot_count,
    input  wire        counter_clear,
    input  wire [3:0]  live_mask,
    input  wire [10:0] flush_cycles,
    output reg  [15:0] stream_sequence,

    // packet ring
    input  wire        ring_ready,
    input  wire [3:0]  ring_slot,
    output reg         ring_commit,
    output reg         ram_write,
    output reg  [12:0] ram_addr,
    output reg  [31:0] ram_data,

    // events
    output reg         packet_event,
    output reg         record_event,
    output reg         marker_event,
    output reg         stall_event,
    output reg         abandon_event,
    output reg         stale_event
);

    localparam [8:0] PACKET_WORDS = 9'd368;
    localparam [8:0] LENGTH_WORD = 9'd511;
    localparam [15:0] MAGIC = 16'h5454;
    localparam [7:0]  VERSION = 8'd1;

    localparam [1:0] IDLE = 2'd0, FILL = 2'd1, CLOSE = 2'd2;

    // two-entry input queue, each entry flagged when its slot[47:9]
    // equals that of the entry before it
    reg  [70:0] queue [0:1];
    reg         queue_head;
    reg         queue_tail;
    reg  [1:0]  queue_count;
    reg  [38:0] last_high;
    wire        queue_valid = (queue_count != 2'd0);
    wire [70:0] head = queue[queue_head];
    wire        head_same = head[70];
    wire [47:0] head_slot = head[69:22];
    wire        push = in_valid && in_ready;
    reg         pop;

    // Take nothing new while a clear waits, so that the queue then holds
    // only tags of the old time base. A tag taken in the cycle of the clear
    // was drained before it and is old too.
    reg clear_pending;

    assign in_ready = !rst && (queue_count != 2'd2) && !clear_pending;

    always @(posedge clk) begin
        if (push) begin
            queue[queue_tail] <= {in_slot[47:9] == last_high, in_slot, in_channel, in_fine};
            queue_tail <= !queue_tail;
            last_high <= in_slot[47:9];
        end
        if (pop)
            queue_head <= !queue_head;
        queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
        if (rst) begin
            queue_head <= 1'b0;
            queue_tail <= 1'b0;
            queue_count <= 2'd0;
            last_high <= 39'd0;
        end
    end

    // Flag each entry once its slot is more than 25,000 slots behind S, as
    // the banks do with their heads, so that no tag that waited through a
    // stall leaves. The limit trails S by a cycle. While a clear waits, S
    // already counts the new time base, so the flags of the old tags are held.
    localparam [47:0] STALE_SLOTS = 48'd25001;

    reg  [47:0] stale_limit;
    reg  [1:0]  stale;

    function behind;
        input [47:0] limit;
        input [47:0] tag_slot;
        behind = $signed(limit - tag_slot) >= 48'sd0;
    endfunction

    always @(posedge clk) begin
        stale_limit <= slot_count - STALE_SLOTS;
        if (push && !queue_tail)
            stale[0] <= behind(stale_limit, in_slot);
        else if (!clear_pending)
            stale[0] <= stale[0] || behind(stale_limit, queue[0][69:22]);
        if (push && queue_tail)
            stale[1] <= behind(stale_limit, in_slot);
        else if (!clear_pending)
            stale[1] <= stale[1] || behind(stale_limit, queue[1][69:22]);
        if (rst)
            stale <= 2'b00;
    end

    // packet state
    reg [1:0]  state;
    reg [3:0]  slot;
    reg [8:0]  words;
    reg [8:0]  space;
    reg        marked;
    reg [15:0] first_high;
    reg [10:0] time_left;
    reg [1:0]  header_word;
    reg [31:0] packet_sequence;
    reg [15:0] packet_stream;
    reg        ring_ok;
    reg        commit_seen;
    reg        remark;

    // Decisions use registered flags only. The ring state is registered
    // too, so a packet opens only two cycles after the last commit, once
    // the registered ring state includes that commit.
    // A stale head is dropped only when the packer would take it, so that a
    // stall leaves the drain stopped and the banks count the stale entries.
    // A head whose marker is written is taken whatever its age, and the tag
    // after a dropped one gets its own marker.
    wire head_stale = stale[queue_head];
    wire take = queue_valid && (!head_stale || marked);
    wire drop = queue_valid && head_stale && !marked && ring_ok;
    wire need_marker = (!head_same || remark) && !marked;
    wire full = need_marker ? (space[8:1] == 8'd0) : (space == 9'd0);
    wire expired = (time_left == 11'd0);
    wire close_now = ((expired || (clear_pending && !queue_valid)) && !marked) || (take && full);
    wire [31:0] marker_record = {1'b1, head_slot[39:9]};
    wire [31:0] tag_record = {1'b0, head[21:17], head_slot[8:0], head[16:0]};

    always @(posedge clk) begin
        ring_ok <= ring_ready;
        commit_seen <= ring_commit;
    end

    // Advance the stream sequence at every global clear. A core reset does
    // not advance it, because the time base follows every core reset with a
    // global clear, which starts the new stream. The packets of the old time
    // base that are still written after a clear keep their own sequence in
    // packet_stream.
    initial stream_sequence = 16'd0;

    always @(posedge clk)
        if (counter_clear && !rst)
            stream_sequence <= stream_sequence + 16'd1;

    always @(*) begin
        pop = 1'b0;
        if ((state == FILL && ring_ok && take && !need_marker && !close_now) || drop)
            pop = 1'b1;
    end

    // The ring counts a commit from the first clock edge after
    // configuration, before the reset reaches this register.
    initial ring_commit = 1'b0;

    always @(posedge clk) begin
        ram_write <= 1'b0;
        ring_commit <= 1'b0;
        packet_event <= 1'b0;
        record_event <= 1'b0;
        marker_event <= 1'b0;
        stall_event <= 1'b0;
        abandon_event <= 1'b0;
        stale_event <= drop;

        if (counter_clear)
            clear_pending <= 1'b1;
        if (pop)
            marked <= 1'b0;
        if (drop)
            remark <= 1'b1;

        case (state)
            IDLE:
                if (clear_pending && !queue_valid) begin
                    // start the new stream once the old tags are written
                    clear_pending <= counter_clear;
                    packet_sequence <= 32'd0;
                    packet_stream <= stream_sequence;
                end else if (queue_valid && !ring_ok) begin
                    stall_event <= 1'b1;
                end else if (take && !ring_commit && !commit_seen) begin
                    // open a packet with its first marker
                    slot <= ring_slot;
                    first_high <= head_slot[47:32];
                    marked <= 1'b1;
                    remark <= 1'b0;
                    time_left <= flush_cycles - 11'd1;
                    words <= 9'd4;
                    space <= PACKET_WORDS - 9'd4;
                    ram_write <= 1'b1;
                    ram_addr <= {ring_slot, 9'd3};
                    ram_data <= marker_record;
                    marker_event <= 1'b1;
                    state <= FILL;
                end

            FILL: begin
                if (!expired)
                    time_left <= time_left - 11'd1;
                if (!ring_ok) begin
                    // the head meets the stale rule again after the stall
                    abandon_event <= 1'b1;
                    packet_sequence <= packet_sequence + 32'd1;
                    marked <= 1'b0;
                    state <= IDLE;
                end else if (close_now) begin
                    // A marker is always followed by its tag before a close.
                    header_word <= 2'd0;
                    state <= CLOSE;
                end else if (take) begin
                    words <= words + 9'd1;
                    space <= space - 9'd1;
                    ram_write <= 1'b1;
                    ram_addr <= {slot, words};
                    if (need_marker) begin
                        marked <= 1'b1;
                        remark <= 1'b0;
                        ram_data <= marker_record;
                        marker_event <= 1'b1;
                    end else begin
                        ram_data <= tag_record;
                        record_event <= 1'b1;
                    end
                end
            end

            CLOSE: begin
                // write the header and the length, then publish
                header_word <= header_word + 2'd1;
                ram_write <= 1'b1;
                case (header_word)
                    2'd0: begin
                        ram_addr <= {slot, 9'd0};
                        ram_data <= {MAGIC, VERSION, live_mask, 4'd0};
                    end
                    2'd1: begin
                        ram_addr <= {slot, 9'd1};
                        ram_data <= {packet_stream, first_high};
                    end
                    2'd2: begin
                        ram_addr <= {slot, 9'd2};
                        ram_data <= packet_sequence;
                    end
                    default: begin
                        ram_addr <= {slot, LENGTH_WORD};
                        ram_data <= {23'd0, words};
                    end
                endcase
                if (!ring_ok) begin
                    ram_write <= 1'b0;
                    abandon_event <= 1'b1;
                    packet_sequence <= packet_sequence + 32'd1;
                    state <= IDLE;
                end else if (header_word == 2'd3) begin
                    ring_commit <= 1'b1;
                    packet_event <= 1'b1;
                    packet_sequence <= packet_sequence + 32'd1;
                    state <= IDLE;
                end
            end

            default:
                state <= IDLE;
        endcase

        if (rst) begin
            state <= IDLE;
            packet_sequence <= 32'd0;
            packet_stream <= stream_sequence;
            clear_pending <= 1'b0;
            marked <= 1'b0;
            remark <= 1'b0;
            ram_write <= 1'b0;
            ring_commit <= 1'b0;
        end
    end

endmodule
