// Calendar queue smoke testbench
`timescale 1ns / 1ps

module tb_queue;
    reg clk = 1'b0;
    always #6.667 clk = ~clk;

    reg          rst = 1'b1;
    reg          flush = 1'b0;
    reg  [47:0]  slot_count = 48'd0;
    reg  [3:0]   link_locked = 4'b1111;
    reg  [3:0]   bank_valid = 4'd0;
    wire [3:0]   bank_ready;
    reg  [191:0] bank_slot = 192'd0;
    reg  [11:0]  bank_channel = 12'd0;
    reg  [67:0]  bank_fine = 68'd0;
    reg  [191:0] bank_mark = 192'd0;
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
        .clk(clk), .rst(rst), .flush(flush), .slot_count(slot_count), .link_locked(link_locked),
        .bank_valid(bank_valid), .bank_ready(bank_ready), .bank_slot(bank_slot),
        .bank_channel(bank_channel), .bank_fine(bank_fine), .bank_mark(bank_mark),
        .bank_discard(4'd0), .binner_full(4'd0), .restart_drops(24'd0),
        .live_mask(live_mask), .out_valid(out_valid), .out_ready(out_ready), .out_slot(out_slot),
        .out_channel(out_channel), .out_fine(out_fine), .reg_sel(reg_sel), .reg_write(reg_write),
        .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata)
    );

    // Scoreboard: every write in order per bank
    localparam SB = 65536;
    reg [67:0] written [0:4*SB-1];
    integer    write_head [0:3];
    integer    write_tail [0:3];
    integer    outputs [0:3];
    integer    skipped [0:3];
    integer    errors = 0;
    reg [47:0] last_out = 48'd0;
    integer    out_total = 0;

    // Expected outputs of a directed case
    reg [47:0] expect_slot [0:255];
    reg [1:0]  expect_bank [0:255];
    integer    expect_count = 0;
    integer    expect_next = 0;

    integer k;
    initial begin
        for (k = 0; k < 4; k = k + 1) begin
            write_head[k] = 0;
            write_tail[k] = 0;
            outputs[k] = 0;
            skipped[k] = 0;
        end
    end

    // Record the writes that the queue takes
    integer w;
    always @(posedge clk) begin
        for (w = 0; w < 4; w = w + 1)
            if (bank_valid[w] && bank_ready[w]) begin
                written[w*SB + (write_tail[w] % SB)] <= {bank_slot[48*w +: 48], bank_channel[3*w +: 3], bank_fine[17*w +: 17]};
                write_tail[w] = write_tail[w] + 1;
            end
    end

    // Check every output: slot order, and a match with the oldest write of its bank
    reg [1:0]  out_bank;
    reg [67:0] want;
    reg        found;
    always @(posedge clk) begin
        if (out_valid && out_ready) begin
            out_bank = out_channel[4:3];
            if (out_total > 0 && out_slot < last_out) begin
                $display("ERROR: slot %0d after %0d, out of order", out_slot, last_out);
                errors = errors + 1;
            end
            last_out = out_slot;
            out_total = out_total + 1;
            found = 1'b0;
            while (!found && write_head[out_bank] < write_tail[out_bank]) begin
                want = written[out_bank*SB + (write_head[out_bank] % SB)];
                write_head[out_bank] = write_head[out_bank] + 1;
                if (want == {out_slot, out_channel[2:0], out_fine})
                    found = 1'b1;
                else
                    skipped[out_bank] = skipped[out_bank] + 1;
            end
            if (!found) begin
                $display("ERROR: output slot %0d bank %0d channel %0d matches no pending write",
                         out_slot, out_bank, out_channel);
                errors = errors + 1;
            end
            outputs[out_bank] = outputs[out_bank] + 1;
            if (expect_next < expect_count) begin
                if (out_slot != expect_slot[expect_next] || out_bank != expect_bank[expect_next]) begin
                    $display("ERROR: output %0d is slot %0d bank %0d, expected slot %0d bank %0d",
                             expect_next, out_slot, out_bank, expect_slot[expect_next], expect_bank[expect_next]);
                    errors = errors + 1;
                end
                expect_next = expect_next + 1;
            end
        end
    end

    // Follow every stored entry with its 48-bit slot, and check that each
    // ready head and each entry that leaves a bank is still inside the
    // extension window S - 55,535 to S + 10,000
    localparam WINDOW_LOW  = 55535;
    localparam WINDOW_HIGH = 10000;
    reg [47:0] stored [0:4*4096-1];
    integer    stored_head [0:3];
    integer    stored_tail [0:3];
    reg [47:0] checked_slot [0:3];
    reg [47:0] true_slot;
    reg [47:0] age;
    reg [47:0] oldest_pop = 48'd0;
    reg [47:0] oldest_drain = 48'd0;
    reg [35:0] bank_head;
    integer    window_errors = 0;

    initial begin
        for (k = 0; k < 4; k = k + 1) begin
            stored_head[k] = 0;
            stored_tail[k] = 0;
        end
    end

    task window_error;
        input integer bank;
        input [47:0] slot;
        input [47:0] head_age;
        begin
            if (window_errors < 10)
                $display("ERROR: bank %0d head of slot %0d is %0d slots behind S=%0d, outside the extension window",
                         bank, slot, $signed(head_age), slot_count);
            window_errors = window_errors + 1;
            errors = errors + 1;
        end
    endtask

    integer m;
    always @(posedge clk) begin
        for (m = 0; m < 4; m = m + 1) begin
            case (m)
                0: bank_head = dut.bank[0].lane_bank.head0;
                1: bank_head = dut.bank[1].lane_bank.head0;
                2: bank_head = dut.bank[2].lane_bank.head0;
                default: bank_head = dut.bank[3].lane_bank.head0;
            endcase
            if (rst || flush) begin
                stored_head[m] = 0;
                stored_tail[m] = 0;
            end else begin
                if (stored_tail[m] > stored_head[m] && dut.ready[m]) begin
                    true_slot = stored[m*4096 + (stored_head[m] % 4096)];
                    age = slot_count - true_slot;
                    if ($signed(age) > WINDOW_LOW || $signed(age) < -WINDOW_HIGH)
                        window_error(m, true_slot, age);
                    if (bank_head[35:20] !== true_slot[15:0]) begin
                        $display("ERROR: bank %0d head holds slot %0d, expected the low bits of %0d",
                                 m, bank_head[35:20], true_slot);
                        errors = errors + 1;
                    end
                end
                if (dut.pop[m]) begin
                    true_slot = stored[m*4096 + (stored_head[m] % 4096)];
                    age = slot_count - true_slot;
                    if ($signed(age) > $signed(oldest_pop))
                        oldest_pop = age;
                    if (!dut.stale_any && $signed(age) > $signed(oldest_drain))
                        oldest_drain = age;
                    stored_head[m] = stored_head[m] + 1;
                end
                case (m)
                    0: if (dut.bank[0].lane_bank.write2) begin stored[0*4096 + (stored_tail[0] % 4096)] = checked_slot[0]; stored_tail[0] = stored_tail[0] + 1; end
                    1: if (dut.bank[1].lane_bank.write2) begin stored[1*4096 + (stored_tail[1] % 4096)] = checked_slot[1]; stored_tail[1] = stored_tail[1] + 1; end
                    2: if (dut.bank[2].lane_bank.write2) begin stored[2*4096 + (stored_tail[2] % 4096)] = checked_slot[2]; stored_tail[2] = stored_tail[2] + 1; end
                    default: if (dut.bank[3].lane_bank.write2) begin stored[3*4096 + (stored_tail[3] % 4096)] = checked_slot[3]; stored_tail[3] = stored_tail[3] + 1; end
                endcase
            end
        end
        checked_slot[0] = dut.bank[0].lane_bank.slot1;
        checked_slot[1] = dut.bank[1].lane_bank.slot1;
        checked_slot[2] = dut.bank[2].lane_bank.slot1;
        checked_slot[3] = dut.bank[3].lane_bank.slot1;
    end

    // Register access
    task read_reg;
        input  [7:0]  address;
        output [31:0] value;
        begin
            @(negedge clk);
            reg_sel = 1'b1;
            reg_write = 1'b0;
            reg_addr = address;
            @(posedge clk);
            while (!reg_ack) @(posedge clk);
            value = reg_rdata;
            @(negedge clk);
            reg_sel = 1'b0;
        end
    endtask

    task write_reg;
        input [7:0] address;
        begin
            @(negedge clk);
            reg_sel = 1'b1;
            reg_write = 1'b1;
            reg_addr = address;
            @(posedge clk);
            while (!reg_ack) @(posedge clk);
            @(negedge clk);
            reg_sel = 1'b0;
            reg_write = 1'b0;
        end
    endtask

    // Time base: 10 slots per three cycles while running
    reg       auto_count = 1'b1;
    reg [1:0] phase = 2'd0;
    always @(posedge clk) begin
        if (auto_count) begin
            phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
            if (phase == 2'd2)
                slot_count <= slot_count + 48'd10;
        end
    end

    // Counters read at the end, per bank
    reg [31:0] value;
    integer late [0:3];
    integer full [0:3];
    integer stale [0:3];
    integer range [0:3];
    integer flushed [0:3];
    integer occupancy [0:3];

    task read_counters;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                read_reg(8'd4 + k, value);  occupancy[k] = value[12:0];
                read_reg(8'd8 + k, value);  late[k] = value;
                read_reg(8'd12 + k, value); full[k] = value;
                read_reg(8'd16 + k, value); stale[k] = value;
                read_reg(8'd20 + k, value); range[k] = value;
                read_reg(8'd24 + k, value); flushed[k] = value;
            end
        end
    endtask

    // Every write is drained, dropped and counted, or still held
    task check_accounts;
        input integer flushed_base;
        integer dropped;
        begin
            read_counters;
            for (k = 0; k < 4; k = k + 1) begin
                dropped = late[k] + full[k] + stale[k] + range[k] + flushed[k] - flushed_base;
                $display("[queue-smoke] bank %0d: %0d written, %0d out, late %0d, full %0d, stale %0d, range %0d, flushed %0d, held %0d",
                         k, write_tail[k], outputs[k], late[k], full[k], stale[k], range[k],
                         flushed[k] - flushed_base, occupancy[k]);
                if (write_tail[k] !== outputs[k] + dropped + occupancy[k]) begin
                    $display("ERROR: bank %0d loses or duplicates entries", k);
                    errors = errors + 1;
                end
            end
        end
    endtask

    // Lane stimulus for the random run
    reg [47:0] lane_mark [0:3];
    reg [47:0] lane_last [0:3];
    integer    lane_lag [0:3];
    integer    lane_down [0:3];
    integer    lane_flight [0:3];
    integer    seed = 1;
    integer    cycles = 40000;
    integer    cycle;
    integer    step;
    reg [47:0] target;
    reg [47:0] low;
    integer    ready_percent;
    integer    stall;
    integer    write_percent;
    integer    quiet;

    task random_cycle;
        input integer write_percent;
        begin
            @(negedge clk);
            for (k = 0; k < 4; k = k + 1) begin
                // Mark follows S less the lane's lag while the link is up
                if (lane_down[k] > 0) begin
                    lane_down[k] = lane_down[k] - 1;
                    if (lane_down[k] == 0) begin
                        link_locked[k] = 1'b1;
                        if (k == 3)
                            lane_lag[k] = 2000;
                    end
                end else if ($unsigned($random(seed)) % 4000 == 0) begin
                    link_locked[k] = 1'b0;
                    lane_down[k] = 200 + $unsigned($random(seed)) % 3000;
                    lane_flight[k] = 6;
                end
                if (lane_flight[k] > 0)
                    lane_flight[k] = lane_flight[k] - 1;
                target = slot_count - lane_lag[k] - 2;
                // Lane 3 comes back close to S and then falls behind the cap
                if (k == 3 && lane_lag[k] < 8000 && cycle % 2 == 0)
                    lane_lag[k] = lane_lag[k] + 1;
                if (link_locked[k] && target > lane_mark[k] && target < slot_count)
                    lane_mark[k] = target;
                low = (lane_last[k] > bank_mark[48*k +: 48]) ? lane_last[k] : bank_mark[48*k +: 48];
                bank_valid[k] = 1'b0;
                if (($unsigned($random(seed)) % 100) < write_percent && (link_locked[k] || lane_flight[k] > 0)
                    && lane_mark[k] >= low) begin
                    bank_valid[k] = 1'b1;
                    step = lane_mark[k] - low + 1;
                    bank_slot[48*k +: 48] = low + ($unsigned($random(seed)) % step);
                    bank_channel[3*k +: 3] = $random(seed);
                    bank_fine[17*k +: 17] = $random(seed);
                    lane_last[k] = bank_slot[48*k +: 48];
                end
                bank_mark[48*k +: 48] = lane_mark[k];
            end
            if (stall > 0) begin
                stall = stall - 1;
                out_ready = 1'b0;
            end else if (ready_percent < 100 && $unsigned($random(seed)) % 20000 == 0) begin
                stall = 9000;
                out_ready = 1'b0;
            end else
                out_ready = ($unsigned($random(seed)) % 100) < ready_percent;
        end
    endtask

    // Directed case reader
    integer    file;
    integer    status;
    reg [63:0] op;
    integer    a;
    integer    b;
    reg [47:0] a48;
    reg [47:0] b48;
    reg [8*256-1:0] case_file;
    reg [8*256-1:0] line;

    task run_case;
        begin
            file = $fopen(case_file, "r");
            if (file == 0) begin
                $display("ERROR: cannot open %0s", case_file);
                $finish;
            end
            status = $fscanf(file, "%s", op);
            while (status == 1) begin
                case (op)
                    "#": status = $fgets(line, file);
                    "S": begin status = $fscanf(file, "%d", a48); slot_count = a48; end
                    "auto": begin status = $fscanf(file, "%d", a); auto_count = a; end
                    "lock": begin status = $fscanf(file, "%d %d", a, b); link_locked[a] = b; end
                    "mark": begin status = $fscanf(file, "%d %d", a, b48); bank_mark[48*a +: 48] = b48; end
                    "write": begin
                        status = $fscanf(file, "%d %d", a, b48);
                        bank_valid[a] = 1'b1;
                        bank_slot[48*a +: 48] = b48;
                        bank_channel[3*a +: 3] = 3'd0;
                        bank_fine[17*a +: 17] = 17'd0;
                    end
                    "ready": begin status = $fscanf(file, "%d", a); out_ready = a; end
                    "flush": begin
                        flush = 1'b1;
                        @(posedge clk);
                        @(negedge clk);
                        flush = 1'b0;
                        bank_valid = 4'd0;
                    end
                    "reset": begin
                        status = $fscanf(file, "%d", a);
                        rst = 1'b1;
                        repeat (a) @(posedge clk);
                        @(negedge clk);
                        rst = 1'b0;
                        bank_valid = 4'd0;
                    end
                    "run": begin
                        status = $fscanf(file, "%d", a);
                        repeat (a) begin
                            @(posedge clk);
                            @(negedge clk);
                            bank_valid = 4'd0;
                        end
                    end
                    "expect": begin
                        status = $fscanf(file, "%d %d", a48, b);
                        expect_slot[expect_count] = a48;
                        expect_bank[expect_count] = b;
                        expect_count = expect_count + 1;
                    end
                    "reg": begin
                        status = $fscanf(file, "%d %d", a, b48);
                        read_reg(a, value);
                        if (value != b48[31:0]) begin
                            $display("ERROR: register %0d reads %0d, expected %0d", a, value, b48);
                            errors = errors + 1;
                        end
                    end
                    "close_at_least": begin
                        status = $fscanf(file, "%d", a48);
                        read_reg(8'd1, value);
                        b48[31:0] = value;
                        read_reg(8'd2, value);
                        b48[47:32] = value[15:0];
                        if (b48 < a48) begin
                            $display("ERROR: close slot %0d below %0d", b48, a48);
                            errors = errors + 1;
                        end
                    end
                    default: begin
                        $display("ERROR: unknown command %0s", op);
                        errors = errors + 1;
                        status = 0;
                    end
                endcase
                status = $fscanf(file, "%s", op);
            end
            $fclose(file);
            if (expect_next != expect_count) begin
                $display("ERROR: %0d of %0d expected outputs seen", expect_next, expect_count);
                errors = errors + 1;
            end
        end
    endtask

    integer flush_base;
    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 40000;
        if (!$value$plusargs("write_percent=%d", write_percent)) write_percent = 20;
        if (!$value$plusargs("quiet=%d", quiet)) quiet = 6000;
        ready_percent = 70;
        stall = 0;
        if (!$test$plusargs("case=")) begin
            slot_count = 48'd200000;
            for (k = 0; k < 4; k = k + 1) begin
                lane_lag[k] = (k == 3) ? 8000 : 20 + 300 * k;
                lane_mark[k] = slot_count - lane_lag[k] - 2;
                lane_last[k] = 48'd0;
                lane_down[k] = 0;
                lane_flight[k] = 0;
                bank_mark[48*k +: 48] = lane_mark[k];
            end
        end
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        // Configuration values survive the reset, so count from here
        read_reg(8'd24, value);
        flush_base = value;

        if ($value$plusargs("case=%s", case_file)) begin
            $display("[queue-smoke] replaying %0s", case_file);
            run_case;
            check_accounts(flush_base);
        end else begin
            $display("[queue-smoke] random run, seed %0d, %0d cycles", seed, cycles);
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                random_cycle(write_percent);
                if (cycle % 10000 == 0)
                    $display("[queue-smoke] cycle %0d, %0d out, errors %0d", cycle, out_total, errors);
            end

            // Let every lane go quiet and drain what is left
            stall = 0;
            ready_percent = 100;
            for (cycle = 0; cycle < quiet; cycle = cycle + 1)
                random_cycle(0);
            check_accounts(flush_base);
            for (k = 0; k < 4; k = k + 1)
                if (occupancy[k] != 0) begin
                    $display("ERROR: bank %0d still holds %0d entries after the drain", k, occupancy[k]);
                    errors = errors + 1;
                end
            if (out_total == 0) begin
                $display("ERROR: nothing drained");
                errors = errors + 1;
            end
        end

        $display("[queue-smoke] oldest entry to leave a bank %0d slots behind S, oldest drained %0d, window limit %0d, %0d window errors",
                 oldest_pop, oldest_drain, WINDOW_LOW, window_errors);
        if (errors == 0) begin
            $display("[queue-smoke] PASS, %0d outputs", out_total);
            $finish;
        end
        $display("[queue-smoke] FAIL, %0d errors", errors);
        $fatal(1);
    end

    // Give up on a hang
    initial begin
        #100000000;
        $display("ERROR: time limit");
        $fatal(1);
    end
endmodule
