// Counter clear through the binner and the queue
`timescale 1ns / 1ps

module tb_clear;
    reg clk = 1'b0;
    always #6.667 clk = ~clk;

    localparam LAG      = 200;
    localparam PIPE     = 24;
    localparam LATENCY  = 17;
    localparam IDS      = 131072;

    reg         rst = 1'b1;
    reg         flush = 1'b0;
    reg  [47:0] slot_count = 48'd0;
    reg  [1:0]  phase = 2'd0;
    integer     cycle = 0;
    integer     errors = 0;
    reg         no_discard = 1'b0;

    task fail;
        input [8*72-1:0] text;
        begin
            if (errors < 12) $display("ERROR: %0s at cycle %0d", text, cycle);
            errors = errors + 1;
        end
    endtask

    // Slot counter, 10 slots per reference period of three cycles
    always @(posedge clk) begin
        cycle <= cycle + 1;
        phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        if (flush)
            slot_count <= 48'd0;
        else if (phase == 2'd2)
            slot_count <= slot_count + 48'd10;
    end

    // Link reader output register
    reg         reader_valid = 1'b0;
    reg  [1:0]  reader_kind = 2'd0;
    reg  [47:0] reader_coarse = 48'd0;
    reg  [16:0] reader_id = 17'd0;
    reg  [2:0]  reader_channel = 3'd0;
    reg         pipe_hold = 1'b0;
    wire        pipe_ready;
    wire        reader_take = reader_valid && pipe_ready;

    // Decoder and calibration as one delay line that keeps every item
    reg  [69:0] pipe_item [0:PIPE-1];
    integer     pipe_time [0:PIPE-1];
    integer     pipe_count = 0;
    integer     p;
    reg         lane_hold = 1'b0;

    wire        in_ready;
    wire        in_valid = pipe_count > 0 && cycle - pipe_time[0] >= LATENCY && !lane_hold;
    wire [69:0] in_item  = pipe_item[0];

    // pipe_hold keeps a restart item waiting at the reader
    assign pipe_ready = pipe_count < PIPE && !(pipe_hold && reader_kind == 2'd3);

    // Shift and load with nonblocking writes, so that every unit samples the
    // items of this cycle
    integer taken;

    always @(posedge clk) begin
        taken = (in_valid && in_ready) ? 1 : 0;
        if (taken)
            for (p = 0; p < PIPE - 1; p = p + 1) begin
                pipe_item[p] <= pipe_item[p + 1];
                pipe_time[p] <= pipe_time[p + 1];
            end
        if (reader_take) begin
            pipe_item[pipe_count - taken] <= {reader_kind, reader_coarse, reader_channel, reader_id};
            pipe_time[pipe_count - taken] <= cycle;
        end
        pipe_count <= pipe_count - taken + (reader_take ? 1 : 0);
    end

    // Binner of lane 0
    wire        bank_valid;
    wire        bank_ready;
    wire [47:0] bank_slot;
    wire [2:0]  bank_channel;
    wire [16:0] bank_fine;
    wire [47:0] bank_mark;
    wire        bank_discard;
    wire        full_drop;
    wire [5:0]  restart_drops;

    tt_binner binner (
        .clk(clk), .rst(rst),
        .in_valid(in_valid), .in_ready(in_ready), .in_kind(in_item[69:68]),
        .in_coarse(in_item[67:20]), .in_channel(in_item[19:17]), .in_phase(in_item[16:0]),
        .flush(flush && !no_discard),
        .upstream_restart(reader_valid && reader_kind == 2'd3), .upstream_ready(pipe_ready),
        .drift_enable(1'b0), .expected_phase(17'd0), .gain_shift(4'd0),
        .bank_valid(bank_valid), .bank_ready(bank_ready), .bank_slot(bank_slot),
        .bank_channel(bank_channel), .bank_fine(bank_fine), .bank_mark(bank_mark),
        .bank_discard(bank_discard), .full_drop(full_drop), .restart_drops(restart_drops),
        .reg_sel(1'b0), .reg_write(1'b0), .reg_addr(8'd0), .reg_wdata(32'd0),
        .reg_ack(), .reg_rdata(), .reg_clamp()
    );

    // Queue with lane 0 alone
    wire [3:0]  all_ready;
    wire [3:0]  live_mask;
    wire        out_valid;
    wire [47:0] out_slot;
    wire [4:0]  out_channel;
    wire [16:0] out_fine;
    reg         reg_sel = 1'b0;
    reg  [7:0]  reg_addr = 8'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    assign bank_ready = all_ready[0];

    tt_queue queue (
        .clk(clk), .rst(rst), .flush(flush), .slot_count(slot_count), .link_locked(4'b0001),
        .bank_valid({3'd0, bank_valid}), .bank_ready(all_ready),
        .bank_slot({144'd0, bank_slot}), .bank_channel({9'd0, bank_channel}),
        .bank_fine({51'd0, bank_fine}), .bank_mark({144'd0, bank_mark}),
        .bank_discard({3'd0, bank_discard && !no_discard}), .live_mask(live_mask),
        .binner_full({3'd0, full_drop}), .restart_drops({18'd0, restart_drops}),
        .out_valid(out_valid), .out_ready(1'b1), .out_slot(out_slot), .out_channel(out_channel),
        .out_fine(out_fine), .reg_sel(reg_sel), .reg_write(1'b0), .reg_addr(reg_addr),
        .reg_wdata(32'd0), .reg_ack(reg_ack), .reg_rdata(reg_rdata)
    );

    // Every photon has its own id in the phase, so the fine time names it
    integer    epoch = 0;

    always @(posedge clk)
        if (flush) epoch <= epoch + 1;
    integer    tag_epoch [0:IDS-1];
    reg [47:0] tag_slot [0:IDS-1];
    reg        tag_out [0:IDS-1];
    integer    entered [0:7];
    integer    drained [0:7];
    integer    next_id = 1;
    integer    id;

    initial begin
        for (p = 0; p < 8; p = p + 1) begin
            entered[p] = 0;
            drained[p] = 0;
        end
    end

    always @(posedge clk)
        if (reader_take && reader_kind == 2'd1)
            entered[tag_epoch[reader_id]] = entered[tag_epoch[reader_id]] + 1;

    // Stream check: own epoch, own slot, slot order, once
    reg [47:0] last_slot = 48'd0;
    reg        any_out = 1'b0;

    always @(posedge clk) begin
        if (out_valid) begin
            id = IDS - out_fine;
            if (tag_epoch[id] != epoch) begin
                fail("tag of an old time base in the new stream");
                if (errors < 12)
                    $display("       slot %0d of epoch %0d in epoch %0d", out_slot, tag_epoch[id], epoch);
            end else if (out_slot !== tag_slot[id])
                fail("tag with a wrong slot");
            if (tag_out[id]) fail("tag sent twice");
            if (any_out && $signed(out_slot - last_slot) < 0) fail("tags out of slot order");
            tag_out[id] = 1'b1;
            drained[tag_epoch[id]] = drained[tag_epoch[id]] + 1;
            last_slot <= out_slot;
            any_out <= 1'b1;
        end
        if (flush)
            any_out <= 1'b0;
    end

    // The binner flags every write and mark from the clear until the
    // restart item that the reader loaded after the clear, and no longer
    integer old_writes = 0;
    integer clear_cycle = 0;
    integer restart_at = -1;
    integer arrived_at = -1;
    reg     awaiting = 1'b0;
    reg     flagged = 1'b0;
    reg     counted_older = 1'b0;

    always @(posedge clk) begin
        if (bank_valid && bank_discard)
            old_writes = old_writes + 1;
        if (flush) begin
            awaiting <= 1'b1;
            arrived_at = -1;
        end else if (in_valid && in_ready && in_item[69:68] == 2'd3 && in_item[16:0] == 17'd1) begin
            awaiting <= 1'b0;
            arrived_at = cycle;
        end
        if (!no_discard) begin
            if (awaiting && !bank_discard)
                fail("write of the old time base not flagged");
            if (!awaiting && arrived_at >= 0 && cycle - arrived_at > 6 && bank_discard)
                fail("writes still flagged after the restart item");
        end
        counted_older <= binner.flush_seen;
        if (counted_older)
            $display("[queue-clear]   %0d restart items of earlier clears on their way", binner.older + 0);
        flagged <= bank_discard;
        if (flagged && !bank_discard) begin
            $display("[queue-clear]   restart item %0d cycles after the clear, %0d old writes dropped",
                     cycle - clear_cycle, old_writes);
            old_writes = 0;
        end
    end

    // C never moves back, and a lane of the old time base never counts
    reg [47:0] last_close;
    reg        close_seen = 1'b0;

    always @(posedge clk) begin
        if (rst || flush)
            close_seen <= 1'b0;
        else if (queue.close_valid) begin
            if (close_seen && $signed(queue.close_slot - last_close) < 0) begin
                fail("C moved back");
                if (errors < 12) $display("       from %0d to %0d", last_close, queue.close_slot);
            end
            last_close <= queue.close_slot;
            close_seen <= 1'b1;
        end
        if (!rst && awaiting && live_mask[0] && !no_discard) fail("lane counted as live before its restart item");
    end

    // Chip and link reader. One frame per four cycles, most of them photons,
    // counts LAG slots behind S. From a clear to its restart frame the reader
    // loads nothing, and the item in its output register stays.
    reg        waiting = 1'b0;
    reg        quiet = 1'b0;
    reg        old_restart = 1'b0;
    integer    burst = 0;
    reg [47:0] burst_coarse;
    reg        link_reset = 1'b0;
    integer    seed = 5;

    task load_item;
        input [1:0]  kind;
        input [47:0] coarse;
        begin
            reader_valid   <= 1'b1;
            reader_kind    <= kind;
            reader_coarse  <= coarse;
            reader_channel <= $random(seed);
            reader_id      <= 17'd0;
            if (kind == 2'd1) begin
                reader_id <= next_id;
                tag_epoch[next_id] = epoch;
                tag_slot[next_id] = coarse - 48'd1;
                tag_out[next_id] = 1'b0;
                next_id = (next_id == IDS - 1) ? 1 : next_id + 1;
            end
        end
    endtask

    wire reader_free = !reader_valid || reader_take;

    always @(posedge clk) begin
        if (reader_take || link_reset)
            reader_valid <= 1'b0;
        link_reset <= 1'b0;
        if (flush) begin
            waiting = 1'b1;
        end else if (reader_free && !link_reset) begin
            if (old_restart) begin
                load_item(2'd3, slot_count);
                old_restart <= 1'b0;
            end else if (burst > 0) begin
                load_item(2'd1, burst_coarse);
                burst = burst - 1;
            end else if (waiting) begin
                if (cycle >= restart_at) begin
                    load_item(2'd3, 48'd0);
                    reader_id <= 17'd1;
                    waiting = 1'b0;
                end
            end else if (!rst && cycle % 4 == 0) begin
                if (!quiet && slot_count > LAG + 1 && $unsigned($random(seed)) % 10 < 7)
                    load_item(2'd1, slot_count - LAG);
                else
                    load_item(2'd0, slot_count > LAG ? slot_count - LAG : 48'd0);
            end
        end
    end

    // Lane stalls as in a calibration wait
    always @(posedge clk)
        if ($unsigned($random(seed)) % 400 == 0 && !lane_hold) begin
            lane_hold <= 1'b1;
            repeat (20 + $unsigned($random(seed)) % 60) @(posedge clk);
            lane_hold <= 1'b0;
        end

    // Global clear with its restart frame some cycles later
    task clear;
        input integer delay;
        begin
            restart_at = cycle + delay;
            clear_cycle = cycle;
            flush <= 1'b1;
            @(posedge clk);
            flush <= 1'b0;
        end
    endtask

    // A restart frame of an earlier link clear, handed to the lane or held
    // at the reader across the global clear
    task link_restart;
        begin
            old_restart <= 1'b1;
            @(posedge clk);
            while (old_restart) @(posedge clk);
        end
    endtask

    reg [31:0] late, range_drops, full, flushed, binner_full, restart_count;
    integer    lost, counted, clears;

    // Hold a link clear's restart item at the reader across a global clear,
    // and drop it there at a link reset when asked
    task clear_behind_held_restart;
        input integer delay;
        input         lose;
        begin
            pipe_hold <= 1'b1;
            link_restart;
            repeat (3) @(posedge clk);
            clear(delay);
            clears = clears + 1;
            repeat (8) @(posedge clk);
            link_reset <= lose;
            repeat (12) @(posedge clk);
            pipe_hold <= 1'b0;
        end
    endtask

    task read_reg;
        input  [7:0]  address;
        output [31:0] value;
        begin
            reg_addr <= address;
            reg_sel <= 1'b1;
            @(posedge clk);
            while (!reg_ack) @(posedge clk);
            value = reg_rdata;
            reg_sel <= 1'b0;
            @(posedge clk);
        end
    endtask

    initial begin
        if ($test$plusargs("no_discard")) no_discard = 1'b1;
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        clears = 0;

        $display("[queue-clear] clear after a core reset");
        clear(40);
        repeat (2250) @(posedge clk);

        $display("[queue-clear] clear at S = 7,500");
        clear(150);
        clears = clears + 1;
        repeat (4500) @(posedge clk);

        $display("[queue-clear] clear at S = 15,000 with the restart item of a link clear in the lane");
        link_restart;
        repeat (6) @(posedge clk);
        clear(300);
        clears = clears + 1;
        repeat (2400) @(posedge clk);

        $display("[queue-clear] clear with that restart item held at the reader");
        clear_behind_held_restart(200, 1'b0);
        repeat (2400) @(posedge clk);

        $display("[queue-clear] clear with that restart item lost at a link reset");
        clear_behind_held_restart(250, 1'b1);
        repeat (2400) @(posedge clk);

        $display("[queue-clear] clear whose restart frame comes after C is valid");
        clear(1900);
        clears = clears + 1;
        repeat (4500) @(posedge clk);

        // Twenty photons with one count into an empty binner overflow its
        // FIFO by three
        $display("[queue-clear] twenty photons with one coarse count");
        quiet <= 1'b1;
        repeat (100) @(posedge clk);
        burst_coarse = slot_count - LAG;
        burst = 20;

        // Let every tag of the last epoch leave
        repeat (2200) @(posedge clk);

        read_reg(8'h08, late);
        read_reg(8'h0c, full);
        read_reg(8'h14, range_drops);
        read_reg(8'h18, flushed);
        read_reg(8'h20, binner_full);
        read_reg(8'h24, restart_count);
        $display("[queue-clear] bank 0: LATE %0d FULL %0d RANGE %0d FLUSHED %0d BINNER_FULL %0d RESTART_DROPS %0d",
                 late, full, range_drops, flushed, binner_full, restart_count);
        lost = 0;
        for (p = 0; p <= epoch; p = p + 1) begin
            $display("[queue-clear] epoch %0d: %0d tags in the lane, %0d in the stream", p, entered[p], drained[p]);
            if (p < epoch)
                lost = lost + entered[p] - drained[p];
            else if (drained[p] != entered[p] - binner_full)
                fail("tags of the last epoch missing");
        end
        counted = flushed + restart_count;
        $display("[queue-clear] %0d tags lost at %0d clears, %0d counted", lost, clears, counted);
        if (late != 0 || full != 0 || range_drops != 0)
            fail("a drop counted that no clear explains");
        if (binner_full != 3)
            fail("BINNER_FULL is not the 3 photons of the burst");
        if (counted > lost || counted + 5 * clears < lost)
            fail("lost tags do not match FLUSHED and RESTART_DROPS");
        if (entered[1] == 0 || drained[2] == 0)
            fail("traffic too thin");
        if (bank_discard)
            fail("lane still waits for its restart item");

        if (errors == 0)
            $display("[queue-clear] PASS");
        else
            $display("[queue-clear] FAIL: %0d errors", errors);
        $finish;
    end
endmodule
