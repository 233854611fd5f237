// Calendar queue drain order and drop testbench

`timescale 1ns / 1ps

module tb_bank;

    localparam [47:0] HOLD  = 48'd5750;
    localparam [47:0] LIVE  = 48'd10000;
    localparam [47:0] STALE = 48'd25000;

    // Counter words of bank k as tt_queue decodes them, because no register
    // table documents the queue block yet
    localparam [7:0] LATE_WORD  = 8'd8;
    localparam [7:0] STALE_WORD = 8'd16;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg          rst = 1'b1;
    reg          flush = 1'b0;
    reg  [47:0]  slot_count = 48'd0;
    reg  [3:0]   link_locked = 4'd0;
    reg  [3:0]   bank_valid = 4'd0;
    wire [3:0]   bank_ready;
    reg  [47:0]  write_slot [0:3];
    reg  [2:0]   write_channel [0:3];
    reg  [16:0]  write_fine [0:3];
    reg  [47:0]  mark [0:3];
    wire [3:0]   live_mask;
    wire         out_valid;
    reg          out_ready = 1'b1;
    wire [47:0]  out_slot;
    wire [4:0]   out_channel;
    wire [16:0]  out_fine;
    reg          reg_sel = 1'b0;
    reg          reg_write = 1'b0;
    reg  [7:0]   reg_addr = 8'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire         reg_ack;
    wire [31:0]  reg_rdata;

    tt_queue dut (
        .clk(clk), .rst(rst), .flush(flush), .slot_count(slot_count),
        .link_locked(link_locked),
        .bank_valid(bank_valid), .bank_ready(bank_ready),
        .bank_slot({write_slot[3], write_slot[2], write_slot[1], write_slot[0]}),
        .bank_channel({write_channel[3], write_channel[2], write_channel[1], write_channel[0]}),
        .bank_fine({write_fine[3], write_fine[2], write_fine[1], write_fine[0]}),
        .bank_mark({mark[3], mark[2], mark[1], mark[0]}), .bank_discard(4'd0),
        .live_mask(live_mask), .binner_full(4'd0), .restart_drops(24'd0),
        .out_valid(out_valid), .out_ready(out_ready), .out_slot(out_slot),
        .out_channel(out_channel), .out_fine(out_fine),
        .reg_sel(reg_sel), .reg_write(reg_write), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata)
    );

    integer errors = 0;
    integer errors_before = 0;
    reg [31:0] value;
    integer seed = 1;
    integer plant = -1;
    integer cycle = 0;
    reg     advance = 1'b1;
    integer phase = 0;
    integer start_phase = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // Slot counter, 10 slots per three cycles
    always @(posedge clk)
        if (advance) begin
            phase <= (phase == 2) ? 0 : phase + 1;
            if (phase == 2) slot_count <= slot_count + 48'd10;
        end

    // Scoreboard: every entry written, each either drained once or expected dropped
    localparam DEPTH = 65536;
    reg  [47:0] sent_slot [0:DEPTH - 1];
    reg  [4:0]  sent_channel [0:DEPTH - 1];
    reg  [16:0] sent_fine [0:DEPTH - 1];
    reg  [1:0]  sent_state [0:DEPTH - 1];
    integer     sent = 0;
    integer     drained = 0;
    reg  [47:0] last_out = 48'd0;
    reg  [47:0] close_reference;
    integer     k, j;

    localparam [1:0] WAITING = 2'd0, DRAINED = 2'd1, DROP_OK = 2'd2;

    // Close slot of the rules. A live link counts once its mark has reached
    // C and stays counted while it is live. The queue's own C can only lag
    // this one, because S and every mark only rise in these tests.
    reg [3:0] counted = 4'd0;
    reg [3:0] live_reference;

    integer m;
    always @* begin
        for (m = 0; m < 4; m = m + 1)
            live_reference[m] = link_locked[m] && mark[m] + 48'd2 + LIVE >= slot_count &&
                                mark[m] + 48'd2 <= slot_count + LIVE;
        close_reference = slot_count - HOLD;
        for (m = 0; m < 4; m = m + 1)
            if (live_reference[m] && counted[m] && mark[m] < close_reference)
                close_reference = mark[m];
    end

    // C is invalid for three cycles after a reset and while S is below 5,750
    integer since_reset = 0;
    always @(posedge clk)
        since_reset <= rst ? 0 : since_reset + 1;

    integer c;
    always @(posedge clk)
        for (c = 0; c < 4; c = c + 1)
            counted[c] <= !rst && since_reset >= 3 && slot_count >= HOLD && live_reference[c] &&
                          (counted[c] || mark[c] >= close_reference);

    integer found;
    always @(posedge clk)
        if (!rst && out_valid && out_ready) begin
            found = -1;
            for (j = 0; j < sent && found < 0; j = j + 1)
                if (sent_state[j] != DRAINED && sent_slot[j] == out_slot &&
                        sent_channel[j] == out_channel && sent_fine[j] == out_fine)
                    found = j;
            if (found < 0) begin
                $display("FAIL: drained slot %0d channel %0d fine %0d was never written, or twice, cycle %0d",
                         out_slot, out_channel, out_fine, cycle);
                errors = errors + 1;
            end else begin
                sent_state[found] = DRAINED;
            end
            if (out_slot < last_out) begin
                $display("FAIL: slot %0d drained after slot %0d, cycle %0d", out_slot, last_out, cycle);
                errors = errors + 1;
            end
            if (out_slot > close_reference) begin
                $display("FAIL: slot %0d drained above the close slot %0d, cycle %0d",
                         out_slot, close_reference, cycle);
                errors = errors + 1;
            end
            if (drained == plant) begin
                $display("FAIL: planted error at drained entry %0d", drained);
                errors = errors + 1;
            end
            last_out = out_slot;
            drained = drained + 1;
        end

    // Write one entry into a bank in the next cycle
    task write_entry;
        input [1:0]  bank;
        input [47:0] slot;
        input [1:0]  state;
        begin
            write_slot[bank] = slot;
            write_channel[bank] = $random(seed);
            write_fine[bank] = $random(seed);
            bank_valid[bank] = 1'b1;
            sent_slot[sent] = slot;
            sent_channel[sent] = {bank, write_channel[bank]};
            sent_fine[sent] = write_fine[bank];
            // A write below the close slot may be dropped as late
            sent_state[sent] = (slot < close_reference) ? DROP_OK : state;
            sent = sent + 1;
        end
    endtask

    // Clock one cycle on the falling edge, after which write valids drop
    task step;
        begin
            @(negedge clk);
            while (bank_valid != 4'd0 && (bank_valid & ~bank_ready) != 4'd0) @(negedge clk);
            bank_valid = 4'd0;
        end
    endtask

    task wait_cycles;
        input integer count;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1) step;
        end
    endtask

    // Register access on the falling edge, held until the acknowledge
    task read_reg;
        input  [7:0]  address;
        output [31:0] result;
        integer waited;
        begin
            reg_sel = 1'b1;
            reg_write = 1'b0;
            reg_addr = address;
            waited = 0;
            @(posedge clk);
            while (!reg_ack && waited < 100) begin
                @(posedge clk);
                waited = waited + 1;
            end
            result = reg_rdata;
            @(negedge clk);
            reg_sel = 1'b0;
            if (waited >= 100) begin
                $display("FAIL: register %0d not acknowledged", address);
                errors = errors + 1;
            end
        end
    endtask

    task dump_regs;
        reg [31:0] value;
        integer address;
        begin
            for (address = 0; address < 28; address = address + 1) begin
                read_reg(address, value);
                $display("[tb_bank] register word %0d: %0d (%h)", address, value, value);
            end
        end
    endtask

    task expect_count;
        input [7:0]  address;
        input [31:0] count;
        input [8 * 24 - 1:0] name;
        begin
            read_reg(address, value);
            $display("[tb_bank] %0s: %0d", name, value);
            if (value !== count) begin
                $display("FAIL: %0s reads %0d, expected %0d", name, value, count);
                errors = errors + 1;
            end
        end
    endtask

    // Every written entry must be drained, except those allowed to drop
    task check_drained;
        input [8 * 40 - 1:0] name;
        integer missing, dropped;
        begin
            missing = 0;
            dropped = 0;
            for (j = 0; j < sent; j = j + 1) begin
                if (sent_state[j] == WAITING) begin
                    if (missing < 5)
                        $display("FAIL: %0s: slot %0d of bank %0d not drained", name, sent_slot[j], sent_channel[j] / 8);
                    missing = missing + 1;
                end
                if (sent_state[j] == DROP_OK) dropped = dropped + 1;
            end
            errors = errors + missing;
            $display("[tb_bank] %0s: %0d written, %0d drained, %0d allowed to drop and not drained, %0d missing",
                     name, sent, drained, dropped, missing);
        end
    endtask

    task restart;
        input [47:0] start;
        begin
            @(negedge clk);
            rst = 1'b1;
            advance = 1'b0;
            slot_count = start;
            phase = start_phase;
            repeat (4) @(negedge clk);
            rst = 1'b0;
            advance = 1'b1;
            sent = 0;
            drained = 0;
            last_out = 48'd0;
            out_ready = 1'b1;
            repeat (4) @(negedge clk);
        end
    endtask

    // The watermark step and the write into the empty bank meet: bank 1 is
    // empty with C = 88, bank 0 holds 100, and lane 1 writes 95 and raises
    // its mark to 101 a given number of cycles later
    task review_case;
        input integer lag;
        input integer stall;
        input [47:0]  base;
        integer       waited;
        reg    [31:0] late_one;
        begin
            link_locked = 4'b0011;
            mark[0] = base + 48'd200;
            mark[1] = base + 48'd88;
            mark[2] = 48'd0;
            mark[3] = 48'd0;
            restart(base + 48'd5800);
            wait_cycles(10);
            write_entry(2'd0, base + 48'd100, WAITING);
            wait_cycles(10);
            if (live_mask !== 4'b0011) begin
                $display("FAIL: live_mask %b with links 0 and 1 locked, S %0d, W %0d and %0d",
                         live_mask, slot_count, mark[0] + 2, mark[1] + 2);
                errors = errors + 1;
            end
            if (drained != 0) begin
                $display("FAIL: slot %0d drained while C = %0d", base + 100, base + 88);
                errors = errors + 1;
            end
            out_ready = stall == 0;
            write_entry(2'd1, base + 48'd95, WAITING);
            if (lag == 0) mark[1] = base + 48'd101;
            step;
            if (lag > 1) wait_cycles(lag - 1);
            mark[1] = base + 48'd101;
            wait_cycles(stall);
            out_ready = 1'b1;
            waited = 0;
            while (drained < 2 && waited < 400) begin
                step;
                waited = waited + 1;
            end
            wait_cycles(10);
            if (drained < 2) begin
                read_reg(LATE_WORD, value);
                read_reg(LATE_WORD + 8'd1, late_one);
                $display("[tb_bank] late counts of banks 0 and 1: %0d and %0d", value, late_one);
            end
            check_drained("review case");
            $display("[tb_bank] review case at slots above %0d, mark raised %0d cycles after the write, output stalled %0d cycles, S phase %0d: %0s, drained %0d cycles after the stall",
                     base, lag, stall, start_phase, errors == errors_before ? "95 before 100" : "FAILED", waited);
        end
    endtask

    integer lag, stall, n, b, stale_drained, total;
    reg [47:0] next_slot [0:3];

    task random_traffic;
        begin
            $display("[tb_bank] random traffic in four banks");
            link_locked = 4'b1111;
            for (b = 0; b < 4; b = b + 1) begin
                next_slot[b] = 48'd14300 + b * 7;
                mark[b] = next_slot[b];
            end
            restart(48'd20000);
            for (n = 0; n < 6000; n = n + 1) begin
                out_ready = ($unsigned($random(seed)) % 100) >= 10;
                for (b = 0; b < 4; b = b + 1) begin
                    // Let each lane fall behind until it holds C, at most 8,000 slots behind S
                    if (next_slot[b] + 48'd8000 < slot_count)
                        next_slot[b] = next_slot[b] + 48'd8;
                    if ($unsigned($random(seed)) % 100 < 22 && next_slot[b] + 48'd5000 < slot_count) begin
                        write_entry(b, next_slot[b], WAITING);
                        next_slot[b] = next_slot[b] + $unsigned($random(seed)) % 26 + (($unsigned($random(seed)) % 50 == 0) ? 48'd100 : 48'd0);
                    end
                    // Raise the mark at most to the next slot this bank will write
                    if ($unsigned($random(seed)) % 100 < 50 && next_slot[b] - ($unsigned($random(seed)) % 2) > mark[b])
                        mark[b] = next_slot[b] - ($unsigned($random(seed)) % 2);
                    if (mark[b] > next_slot[b]) mark[b] = next_slot[b];
                end
                step;
                if (n % 250 == 0)
                    $display("[tb_bank] cycle %0d: S %0d, reference C %0d, marks %0d %0d %0d %0d, live %b, %0d written, %0d drained, last %0d",
                             n, slot_count, close_reference, mark[0], mark[1], mark[2], mark[3], live_mask, sent, drained, last_out);
            end
            // Let every mark pass its entries, then let S pass them all
            for (b = 0; b < 4; b = b + 1) mark[b] = next_slot[b] + 48'd10;
            link_locked = 4'd0;
            out_ready = 1'b1;
            for (b = 0; b < 4; b = b + 1)
                while (slot_count < next_slot[b] + HOLD + 48'd100) step;
            for (n = 0; n < 20000 && drained < sent; n = n + 1) step;
            wait_cycles(50);
            if ($test$plusargs("registers")) dump_regs;
            check_drained("random traffic");
        end
    endtask


    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("plant=%d", plant)) ;
        for (k = 0; k < 4; k = k + 1) begin
            write_slot[k] = 48'd0;
            write_channel[k] = 3'd0;
            write_fine[k] = 17'd0;
            mark[k] = 48'd0;
        end

        // Review case at every lag of the mark behind the write and every
        // phase of the slot counter, with the slots of the case and again
        // 100,000 slots later
        for (lag = 0; lag <= 3; lag = lag + 1)
            for (stall = 0; stall <= 6; stall = stall + 3)
                for (start_phase = 0; start_phase < 3; start_phase = start_phase + 1) begin
                    errors_before = errors;
                    review_case(lag, stall, 48'd0);
                    errors_before = errors;
                    review_case(lag, stall, 48'd100000);
                end
        start_phase = 0;

        // C jumps to the cap when link 2 is lost, a few cycles before or
        // after bank 0 takes a write just below bank 1's ready head
        for (lag = -2; lag <= 4; lag = lag + 1) begin
            errors_before = errors;
            link_locked = 4'b0111;
            mark[0] = 48'd114000;
            mark[1] = 48'd114000;
            mark[2] = 48'd114000;
            mark[3] = 48'd0;
            restart(48'd119750);
            write_entry(2'd1, 48'd114104, WAITING);
            step;
            mark[1] = 48'd114200;
            wait_cycles(30);
            if (lag < 0) begin
                link_locked = 4'b0011;
                wait_cycles(-lag);
            end
            write_entry(2'd0, 48'd114103, WAITING);
            mark[0] = 48'd114200;
            if (lag == 0) link_locked = 4'b0011;
            step;
            if (lag > 0) begin
                wait_cycles(lag - 1);
                link_locked = 4'b0011;
            end
            wait_cycles(60);
            check_drained("link loss");
            $display("[tb_bank] link 2 lost %0d cycles after bank 0 takes slot 114103 below bank 1's head 114104: %0s",
                     lag, errors == errors_before ? "in slot order" : "FAILED");
        end

        // Random traffic into four banks with marks following the writes
        if (!$test$plusargs("quick")) random_traffic;

        // A write below C is dropped
        $display("[tb_bank] late writes");
        link_locked = 4'b0001;
        mark[0] = 48'd24000;
        restart(48'd29750);
        wait_cycles(20);
        write_entry(2'd1, 48'd23000, DROP_OK);
        step;
        write_entry(2'd2, 48'd24100, WAITING);
        step;
        write_entry(2'd3, 48'd20000, DROP_OK);
        step;
        wait_cycles(20);
        mark[0] = 48'd24500;
        link_locked = 4'd0;
        while (slot_count < 48'd24100 + HOLD + 48'd100) step;
        wait_cycles(20);
        for (j = 0; j < sent; j = j + 1)
            if (sent_state[j] == DRAINED && sent_slot[j] < 48'd24000) begin
                $display("FAIL: late write of slot %0d was drained", sent_slot[j]);
                errors = errors + 1;
            end
        check_drained("late writes");
        expect_count(LATE_WORD + 8'd1, 1, "late count of bank 1");
        expect_count(LATE_WORD + 8'd2, 0, "late count of bank 2");
        expect_count(LATE_WORD + 8'd3, 1, "late count of bank 3");

        // Heads more than 25,000 slots behind S are dropped while the output
        // stalls. Entries already taken into the drain pipeline may still
        // leave, so at most eight of them are allowed out.
        $display("[tb_bank] stale heads with the output stalled");
        link_locked = 4'd0;
        restart(48'd10000);
        out_ready = 1'b0;
        for (n = 0; n < 40; n = n + 1) begin
            write_entry(n % 4, 48'd4500 + n, DROP_OK);
            step;
        end
        write_entry(2'd0, 48'd14000, WAITING);
        step;
        write_entry(2'd1, 48'd20000, WAITING);
        step;
        while (slot_count < 48'd4540 + STALE + 48'd40) step;
        wait_cycles(20);
        out_ready = 1'b1;
        wait_cycles(60);
        stale_drained = 0;
        for (j = 0; j < sent; j = j + 1)
            if (sent_state[j] == DRAINED && sent_slot[j] < 48'd4540)
                stale_drained = stale_drained + 1;
        $display("[tb_bank] %0d of 40 stale heads drained after the stall", stale_drained);
        if (stale_drained > 8) begin
            $display("FAIL: %0d stale heads drained, more than the drain pipeline can hold", stale_drained);
            errors = errors + 1;
        end
        check_drained("stale heads");
        total = 0;
        for (b = 0; b < 4; b = b + 1) begin
            read_reg(STALE_WORD + b, value);
            total = total + value;
        end
        $display("[tb_bank] stale counts add up to %0d", total);
        for (b = 0; b < 4; b = b + 1) expect_count(LATE_WORD + b, 0, "late count");
        if (total != 40 - stale_drained) begin
            $display("FAIL: %0d stale drops counted, %0d stale heads were not drained", total, 40 - stale_drained);
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("PASS");
            $finish;
        end else begin
            $display("FAIL: %0d errors", errors);
            $finish_and_return(1);
        end
    end

endmodule
