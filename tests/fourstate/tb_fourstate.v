// Four-state run of tt_top from power-up
`timescale 1ps/1ps

module tb_fourstate;
    localparam integer RESET_PS = 2000000;
    localparam integer SEND_PS = 12000000;
    localparam integer PROGRESS_PS = 10000000;
    localparam integer STAGES = 3;

    // Board oscillator and reset pin
    reg clk_25m;
    reg rst_n;

    initial begin
        clk_25m = 1'b0;
        forever #20000 clk_25m = !clk_25m;
    end

    initial begin
        rst_n = 1'b0;
        #(RESET_PS) rst_n = 1'b1;
        $display("[fourstate] %0.3f us: rst_n released", $time / 1.0e6);
    end

    // Front-end chips
    wire [3:0]  sync_out;
    wire [3:0]  trig_out;
    wire [3:0]  link_clk;
    wire [23:0] link_data;

    genvar chip;
    generate
        for (chip = 0; chip < 4; chip = chip + 1) begin : chips
            fourstate_chip #(
                .START_COUNT (100000 * (chip + 1) + 17 * chip),
                .PHASE_PS    (900 * chip + 250)
            ) model (
                .sync_in    (sync_out[chip]),
                .trigger_in (trig_out[chip]),
                .clock_pin  (link_clk[chip]),
                .data_pins  (link_data[6 * chip +: 6])
            );
        end
    endgenerate

    // Device under test
    reg        rgmii_rxc;
    reg        rgmii_rx_ctl;
    reg  [3:0] rgmii_rxd;
    wire       rgmii_txc;
    wire       rgmii_tx_ctl;
    wire [3:0] rgmii_txd;
    wire       phy_mdc;
    wire       phy_mdio;
    wire       phy_reset_n;
    wire [7:0] led;

    tt_top dut (
        .clk_25m      (clk_25m),
        .rst_n        (rst_n),
        .link_clk     (link_clk),
        .link_data    (link_data),
        .sync_out     (sync_out),
        .trig_out     (trig_out),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .phy_mdc      (phy_mdc),
        .phy_mdio     (phy_mdio),
        .phy_reset_n  (phy_reset_n),
        .led          (led)
    );

    // Domain releases, counted independently of the design. Each domain
    // leaves reset on the STAGES-th rising edge of its clock after rst_n is
    // high and the PLL has locked.
    reg     powered;
    reg     board_released;
    reg     core_live;
    reg     tx_live;
    integer core_edges;
    integer tx_edges;
    integer failures;
    time    core_release;
    time    tx_release;

    initial begin
        powered = 1'b0;
        board_released = 1'b0;
        core_live = 1'b0;
        tx_live = 1'b0;
        core_edges = 0;
        tx_edges = 0;
        failures = 0;
        core_release = 0;
        tx_release = 0;
        #1 powered = 1'b1;
    end

    always @(rst_n or dut.pll_locked)
        if (!board_released && rst_n === 1'b1 && dut.pll_locked === 1'b1) begin
            board_released = 1'b1;
            $display("[fourstate] %0.3f us: board reset ends (PLL locked, rst_n high)", $time / 1.0e6);
        end

    always @(posedge dut.clk_core)
        if (board_released && !core_live) begin
            core_edges = core_edges + 1;
            if (core_edges == STAGES) begin
                if (dut.core_reset !== 1'b1) begin
                    $display("[fourstate] FAIL %0.3f us: core_reset is %b before its release edge",
                             $time / 1.0e6, dut.core_reset);
                    failures = failures + 1;
                end
                core_live = 1'b1;
                core_release = $time;
                $display("[fourstate] %0.3f us: core domain leaves reset", $time / 1.0e6);
                #1 if (dut.core_reset !== 1'b0) begin
                    $display("[fourstate] FAIL %0.3f us: core_reset is %b after its release edge",
                             $time / 1.0e6, dut.core_reset);
                    failures = failures + 1;
                end
            end
        end

    always @(posedge dut.clk_eth_tx)
        if (board_released && !tx_live) begin
            tx_edges = tx_edges + 1;
            if (tx_edges == STAGES) begin
                if (dut.eth_tx_reset !== 1'b1) begin
                    $display("[fourstate] FAIL %0.3f us: eth_tx_reset is %b before its release edge",
                             $time / 1.0e6, dut.eth_tx_reset);
                    failures = failures + 1;
                end
                tx_live = 1'b1;
                tx_release = $time;
                $display("[fourstate] %0.3f us: eth_tx domain leaves reset", $time / 1.0e6);
                #1 if (dut.eth_tx_reset !== 1'b0) begin
                    $display("[fourstate] FAIL %0.3f us: eth_tx_reset is %b after its release edge",
                             $time / 1.0e6, dut.eth_tx_reset);
                    failures = failures + 1;
                end
            end
        end

    // Output checks. A port is flagged on every change to a value with an
    // X or Z bit while its check is on, and the first one is printed.
    localparam integer PORTS = 9;
    integer bad_events [0:PORTS-1];
    time    first_bad [0:PORTS-1];
    integer port;

    initial
        for (port = 0; port < PORTS; port = port + 1) begin
            bad_events[port] = 0;
            first_bad[port] = 0;
        end

    task flag_port;
        input integer      index;
        input [8*12-1:0]   name;
        input [8*32-1:0]   rule;
        input [7:0]        value;
        begin
            bad_events[index] = bad_events[index] + 1;
            if (bad_events[index] == 1) begin
                first_bad[index] = $time;
                $display("[fourstate] FAIL %0.3f us: %0s = %b, %0s", $time / 1.0e6, name, value, rule);
            end
        end
    endtask

    always @(sync_out or core_live)
        if (core_live && ^sync_out === 1'bx)
            flag_port(0, "sync_out", "X or Z after core release", {4'd0, sync_out});

    always @(trig_out or core_live)
        if (core_live && ^trig_out === 1'bx)
            flag_port(1, "trig_out", "X or Z after core release", {4'd0, trig_out});

    always @(led or core_live)
        if (core_live && ^led === 1'bx)
            flag_port(2, "led", "X or Z after core release", led);

    always @(rgmii_txc or tx_live)
        if (tx_live && ^rgmii_txc === 1'bx)
            flag_port(3, "rgmii_txc", "X or Z after eth_tx release", {7'd0, rgmii_txc});

    always @(rgmii_tx_ctl or tx_live)
        if (tx_live && ^rgmii_tx_ctl === 1'bx)
            flag_port(4, "rgmii_tx_ctl", "X or Z after eth_tx release", {7'd0, rgmii_tx_ctl});

    always @(rgmii_txd or tx_live)
        if (tx_live && ^rgmii_txd === 1'bx)
            flag_port(5, "rgmii_txd", "X or Z after eth_tx release", {4'd0, rgmii_txd});

    always @(phy_mdc or powered)
        if (powered && ^phy_mdc === 1'bx)
            flag_port(6, "phy_mdc", "X or Z after power-up", {7'd0, phy_mdc});

    // MDIO must float exactly while its output enable is low
    always @(phy_mdio or dut.rgmii.mdio_oe or powered)
        if (powered) begin
            if (dut.rgmii.mdio_oe === 1'b0 && phy_mdio !== 1'bz)
                flag_port(7, "phy_mdio", "driven while mdio_oe is low", {7'd0, phy_mdio});
            else if (dut.rgmii.mdio_oe === 1'b1 && ^phy_mdio === 1'bx)
                flag_port(7, "phy_mdio", "X or Z while mdio_oe is high", {7'd0, phy_mdio});
            else if (^dut.rgmii.mdio_oe === 1'bx)
                flag_port(7, "phy_mdio", "mdio_oe is X or Z", {7'd0, phy_mdio});
        end

    // The board reset asserts the PHY reset asynchronously from power-up
    always @(phy_reset_n or powered)
        if (powered && ^phy_reset_n === 1'bx)
            flag_port(8, "phy_reset_n", "X or Z after power-up", {7'd0, phy_reset_n});

    // Binner outputs on every core edge while the binner's own reset is low,
    // and its read data whenever it acknowledges
    integer binner_bad [0:3];
    time    binner_first [0:3];
    integer binner_reads [0:3];
    integer binner_items [0:3];
    integer binner_restarts [0:3];

    initial
        for (port = 0; port < 4; port = port + 1) begin
            binner_bad[port] = 0;
            binner_first[port] = 0;
            binner_reads[port] = 0;
            binner_items[port] = 0;
            binner_restarts[port] = 0;
        end

    task flag_binner;
        input integer      index;
        input [8*16-1:0]   name;
        input [8*32-1:0]   rule;
        input [63:0]       value;
        begin
            binner_bad[index] = binner_bad[index] + 1;
            if (binner_bad[index] == 1) begin
                binner_first[index] = $time;
                $display("[fourstate] FAIL %0.3f us: binner %0d %0s = %h, %0s", $time / 1.0e6, index, name,
                         value, rule);
            end
        end
    endtask

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : binner_checks
            always @(posedge dut.clk_core)
                if (core_live) begin
                    if (dut.lanes[lane].binner.rst !== 1'b0 && dut.lanes[lane].binner.rst !== 1'b1)
                        flag_binner(lane, "rst", "X or Z after core release", {63'd0, dut.lanes[lane].binner.rst});
                    else if (dut.lanes[lane].binner.rst === 1'b0) begin
                        if (^{dut.lanes[lane].binner.in_ready, dut.lanes[lane].binner.bank_valid,
                              dut.lanes[lane].binner.bank_discard, dut.lanes[lane].binner.full_drop,
                              dut.lanes[lane].binner.reg_ack, dut.lanes[lane].binner.reg_clamp} === 1'bx)
                            flag_binner(lane, "control", "X or Z after its reset",
                                        {58'd0, dut.lanes[lane].binner.in_ready, dut.lanes[lane].binner.bank_valid,
                                         dut.lanes[lane].binner.bank_discard, dut.lanes[lane].binner.full_drop,
                                         dut.lanes[lane].binner.reg_ack, dut.lanes[lane].binner.reg_clamp});
                        if (^dut.lanes[lane].binner.restart_drops === 1'bx)
                            flag_binner(lane, "restart_drops", "X or Z after its reset",
                                        {58'd0, dut.lanes[lane].binner.restart_drops});
                        if (^dut.lanes[lane].binner.bank_mark === 1'bx)
                            flag_binner(lane, "bank_mark", "X or Z after its reset",
                                        {16'd0, dut.lanes[lane].binner.bank_mark});
                        if (dut.lanes[lane].binner.in_valid === 1'b1 && dut.lanes[lane].binner.in_ready === 1'b1) begin
                            binner_items[lane] = binner_items[lane] + 1;
                            if (dut.lanes[lane].binner.in_kind === 2'd3)
                                binner_restarts[lane] = binner_restarts[lane] + 1;
                        end
                        if (dut.lanes[lane].binner.reg_ack === 1'b1) begin
                            binner_reads[lane] = binner_reads[lane] + 1;
                            if (^dut.lanes[lane].binner.reg_rdata === 1'bx)
                                flag_binner(lane, "reg_rdata", "X or Z on an acknowledge",
                                            {32'd0, dut.lanes[lane].binner.reg_rdata});
                        end
                    end
                end
        end
    endgenerate

    // RGMII receive clock, free-running from power-up
    initial begin
        rgmii_rxc = 1'b0;
        #1500;
        forever #4000 rgmii_rxc = !rgmii_rxc;
    end

    // Command frames, centred on the RXC edges. A 0x100 entry in the file
    // ends a frame, and 12 idle bytes follow it.
    localparam [8:0] FRAME_END = 9'h100;
    localparam integer GAP_BYTES = 12;

    reg [8:0]      command [0:4095];
    reg [8*256-1:0] command_file;
    integer        command_entries;
    integer        command_frames;
    integer        sent;
    integer        gap;
    integer        repeat_us;
    integer        passes;
    reg            sending;
    reg [7:0]      current;

    initial begin
        rgmii_rx_ctl = 1'b0;
        rgmii_rxd = 4'd0;
        sending = 1'b0;
        sent = 0;
        gap = 0;
        passes = 0;
        command_entries = 0;
        command_frames = 0;
        if (!$value$plusargs("command=%s", command_file)) begin
            $display("[fourstate] FAIL: no +command= file given");
            $finish;
        end
        $readmemh(command_file, command);
        while (command_entries < 4096 && ^command[command_entries] !== 1'bx) begin
            if (command[command_entries] == FRAME_END)
                command_frames = command_frames + 1;
            command_entries = command_entries + 1;
        end
        if (command_frames == 0 || command[command_entries - 1] != FRAME_END ||
            command_entries < 73 * command_frames) begin
            $display("[fourstate] FAIL: %0s holds %0d entries in %0d frames", command_file, command_entries,
                     command_frames);
            $finish;
        end
        if (!$value$plusargs("repeat_us=%d", repeat_us))
            repeat_us = 0;

        // Send every frame after the reset, and again after the links are live
        #(SEND_PS);
        start_pass;
        if (repeat_us > 0) begin
            if (repeat_us * 64'd1000000 > $time)
                #(repeat_us * 64'd1000000 - $time);
            if (sending) begin
                $display("[fourstate] FAIL %0.3f us: the first pass of commands is still being sent",
                         $time / 1.0e6);
                failures = failures + 1;
            end else
                start_pass;
        end
    end

    task start_pass;
        begin
            @(negedge rgmii_rxc);
            sent = 0;
            gap = 0;
            sending = 1'b1;
            passes = passes + 1;
            $display("[fourstate] %0.3f us: %0d command frames in %0d bytes start on RGMII receive",
                     $time / 1.0e6, command_frames, command_entries - command_frames);
            $display("[fourstate] %0.3f us: binner items so far %0d %0d %0d %0d, restart items %0d %0d %0d %0d",
                     $time / 1.0e6, binner_items[0], binner_items[1], binner_items[2], binner_items[3],
                     binner_restarts[0], binner_restarts[1], binner_restarts[2], binner_restarts[3]);
        end
    endtask

    always @(negedge rgmii_rxc) begin
        #2000;
        if (sending && gap > 0) begin
            gap = gap - 1;
            rgmii_rxd = 4'd0;
            rgmii_rx_ctl = 1'b0;
        end else if (sending && sent < command_entries && command[sent] == FRAME_END) begin
            sent = sent + 1;
            gap = GAP_BYTES - 1;
            rgmii_rxd = 4'd0;
            rgmii_rx_ctl = 1'b0;
        end else if (sending && sent < command_entries) begin
            current = command[sent][7:0];
            rgmii_rxd = current[3:0];
            rgmii_rx_ctl = 1'b1;
        end else begin
            rgmii_rxd = 4'd0;
            rgmii_rx_ctl = 1'b0;
            sending = 1'b0;
        end
    end

    always @(posedge rgmii_rxc) begin
        #2000;
        if (rgmii_rx_ctl) begin
            rgmii_rxd = current[7:4];
            sent = sent + 1;
        end
    end

    // Expected replies: their number, then for each one the destination MAC,
    // ports, word count, and a value and a mask for every payload word
    localparam integer MAX_REPLIES = 8;

    reg [31:0]      expected [0:1023];
    integer         reply_base [0:MAX_REPLIES-1];
    integer         reply_count;
    integer         reply_words;
    integer         base;
    integer         block;
    reg [8*256-1:0] reply_file;

    initial begin
        if (!$value$plusargs("reply=%s", reply_file)) begin
            $display("[fourstate] FAIL: no +reply= file given");
            $finish;
        end
        $readmemh(reply_file, expected);
        reply_count = expected[0];
        if (^expected[0] === 1'bx || reply_count < 1 || reply_count > MAX_REPLIES) begin
            $display("[fourstate] FAIL: %0s holds no usable reply count", reply_file);
            $finish;
        end

        // Find each reply's block and check its word count
        base = 1;
        for (block = 0; block < reply_count; block = block + 1) begin
            reply_base[block] = base;
            reply_words = expected[base + 4];
            if (^expected[base + 4] === 1'bx || reply_words < 4 || reply_words > 66 ||
                base + 5 + 2 * reply_words > 1024) begin
                $display("[fourstate] FAIL: %0s holds no usable word count for reply %0d", reply_file, block);
                $finish;
            end
            base = base + 5 + 2 * reply_words;
        end
    end

    // RGMII transmit, sampled on both TXC edges
    reg [7:0] frame [0:2047];

    function [31:0] crc32;
        input integer length;
        integer i;
        integer b;
        begin
            crc32 = 32'hFFFFFFFF;
            for (i = 8; i < length; i = i + 1)
                for (b = 0; b < 8; b = b + 1)
                    crc32 = (crc32 >> 1) ^ ((crc32[0] ^ frame[i][b]) ? 32'hEDB88320 : 32'd0);
            crc32 = ~crc32;
        end
    endfunction

    function [31:0] word_at;
        input integer offset;
        word_at = {frame[offset], frame[offset + 1], frame[offset + 2], frame[offset + 3]};
    endfunction

    integer   frame_bytes;
    reg       tx_enable;
    reg [3:0] tx_low;
    reg       in_frame;
    reg       frame_unknown;
    integer   frames;
    integer   replies;
    integer   bad_frames;
    time      frame_start;
    time      reply_time;

    initial begin
        frame_bytes = 0;
        in_frame = 1'b0;
        frame_unknown = 1'b0;
        frames = 0;
        replies = 0;
        bad_frames = 0;
        reply_time = 0;
    end

    always @(posedge rgmii_txc)
        if (tx_live) begin
            tx_enable = rgmii_tx_ctl;
            tx_low = rgmii_txd;
        end

    always @(negedge rgmii_txc)
        if (tx_live) begin
            if (tx_enable !== 1'b0) begin
                if (!in_frame) begin
                    in_frame = 1'b1;
                    frame_bytes = 0;
                    frame_unknown = 1'b0;
                    frame_start = $time;
                end
                if (^{tx_enable, rgmii_tx_ctl, rgmii_txd, tx_low} === 1'bx)
                    frame_unknown = 1'b1;
                if (frame_bytes < 2048)
                    frame[frame_bytes] = {rgmii_txd, tx_low};
                frame_bytes = frame_bytes + 1;
            end else if (in_frame) begin
                in_frame = 1'b0;
                frame_done;
            end
        end

    task frame_bad;
        input [8*40-1:0] reason;
        begin
            bad_frames = bad_frames + 1;
            failures = failures + 1;
            $display("[fourstate] FAIL %0.3f us: transmit frame of %0d bytes %0s",
                     frame_start / 1.0e6, frame_bytes, reason);
        end
    endtask

    task frame_done;
        integer i;
        integer reply_bytes;
        reg     preamble_good;
        reg     is_reply;
        reg     payload_good;
        begin
            frames = frames + 1;
            preamble_good = frame[7] == 8'hD5;
            for (i = 0; i < 7; i = i + 1)
                preamble_good = preamble_good && frame[i] == 8'h55;
            is_reply = {frame[20], frame[21]} == 16'h0800 && frame[31] == 8'd17 &&
                       {frame[42], frame[43]} == expected[3][15:0];
            base = reply_base[replies % reply_count];
            reply_words = expected[base + 4];

            if (frame_unknown) begin
                frame_bad("carries X or Z");
                for (i = 50; i < frame_bytes - 4 && i < 2048; i = i + 4)
                    if (^word_at(i) === 1'bx)
                        $display("[fourstate]     UDP payload word %0d = %h", (i - 50) / 4, word_at(i));
            end else if (frame_bytes < 72 || frame_bytes > 2048)
                frame_bad("has a bad length");
            else if (!preamble_good)
                frame_bad("has a bad preamble");
            else if (crc32(frame_bytes - 4) != {frame[frame_bytes - 1], frame[frame_bytes - 2],
                                                frame[frame_bytes - 3], frame[frame_bytes - 4]})
                frame_bad("fails its FCS");
            else if (is_reply) begin
                if ({frame[8], frame[9]} != expected[base][15:0] || word_at(10) != expected[base + 1] ||
                    {frame[44], frame[45]} != expected[base + 3][15:0])
                    frame_bad("is a reply to the wrong host");
                else begin
                    // compare the payload under its masks
                    reply_bytes = 42 + 4 * reply_words < 60 ? 60 : 42 + 4 * reply_words;
                    payload_good = frame_bytes == 8 + reply_bytes + 4;
                    if (!payload_good)
                        $display("[fourstate]     reply %0d has %0d bytes, expected %0d", replies,
                                 frame_bytes, 8 + reply_bytes + 4);
                    for (i = 0; i < reply_words && payload_good; i = i + 1)
                        if ((word_at(50 + 4 * i) & expected[base + 6 + 2 * i]) !==
                            (expected[base + 5 + 2 * i] & expected[base + 6 + 2 * i])) begin
                            payload_good = 1'b0;
                            $display("[fourstate]     reply word %0d is %h, expected %h under mask %h", i,
                                     word_at(50 + 4 * i), expected[base + 5 + 2 * i], expected[base + 6 + 2 * i]);
                        end
                    if (!payload_good)
                        frame_bad("is a reply with the wrong payload");
                    else begin
                        replies = replies + 1;
                        reply_time = frame_start;
                        $display("[fourstate] %0.3f us: reply of %0d bytes, %0d payload words as expected, first read data %h",
                                 frame_start / 1.0e6, frame_bytes - 8, reply_words, word_at(62));
                    end
                end
            end else
                $display("[fourstate] %0.3f us: transmit frame of %0d bytes, not a reply",
                         frame_start / 1.0e6, frame_bytes - 8);
        end
    endtask

    // Progress and the end of the run
    integer end_us;
    time    lock_time;

    initial
        lock_time = 0;

    always @(led)
        if (lock_time == 0 && led[3:0] === 4'b1111) begin
            lock_time = $time;
            $display("[fourstate] %0.3f us: all four links locked", $time / 1.0e6);
        end

    initial begin
        if (!$value$plusargs("end_us=%d", end_us))
            end_us = 60;
        while ($time < end_us * 64'd1000000) begin
            if (end_us * 64'd1000000 - $time < PROGRESS_PS)
                #(end_us * 64'd1000000 - $time);
            else
                #(PROGRESS_PS);
            $display("[fourstate] %0.3f us: led %b, %0d transmit frames, %0d replies",
                     $time / 1.0e6, led, frames, replies);
        end
        finish_run;
    end

    // Dump one snapshot of every design signal at the end
    reg [8*256-1:0] snapshot_file;

    task finish_run;
        begin
            if ($value$plusargs("snapshot=%s", snapshot_file)) begin
                $dumpfile(snapshot_file);
                $dumpvars(0, dut);
                #1;
            end
            $display("[fourstate] port          checked from         unknown events  first");
            report_port(0, "sync_out", core_release);
            report_port(1, "trig_out", core_release);
            report_port(2, "led", core_release);
            report_port(3, "rgmii_txc", tx_release);
            report_port(4, "rgmii_tx_ctl", tx_release);
            report_port(5, "rgmii_txd", tx_release);
            report_port(6, "phy_mdc", 1);
            report_port(7, "phy_mdio", 1);
            report_port(8, "phy_reset_n", 1);
            for (port = 0; port < 4; port = port + 1)
                if (binner_bad[port] == 0)
                    $display("[fourstate]     binner %0d  %12.3f us  %14d  -, %0d accesses, %0d items", port,
                             core_release / 1.0e6, 0, binner_reads[port], binner_items[port]);
                else
                    $display("[fourstate]     binner %0d  %12.3f us  %14d  %0.3f us, %0d accesses, %0d items", port,
                             core_release / 1.0e6, binner_bad[port], binner_first[port] / 1.0e6,
                             binner_reads[port], binner_items[port]);
            $display("[fourstate] chip clears %0d %0d %0d %0d, reference requests left unanswered %0d %0d %0d %0d",
                     chips[0].model.clears, chips[1].model.clears, chips[2].model.clears, chips[3].model.clears,
                     chips[0].model.requests, chips[1].model.requests, chips[2].model.requests,
                     chips[3].model.requests);
            if (!core_live || !tx_live) begin
                $display("[fourstate] FAIL: a domain never left reset (core %b, eth_tx %b)", core_live, tx_live);
                failures = failures + 1;
            end
            if (replies != reply_count * passes || passes != (repeat_us > 0 ? 2 : 1)) begin
                $display("[fourstate] FAIL: %0d good replies on RGMII transmit after %0d passes, expected %0d",
                         replies, passes, reply_count * (repeat_us > 0 ? 2 : 1));
                failures = failures + 1;
            end
            if (lock_time == 0 || led !== 8'hFF) begin
                $display("[fourstate] FAIL: led is %b at the end, not every link locked and live", led);
                failures = failures + 1;
            end

            // expect the clear after the core reset and the clear after each lock
            if (chips[0].model.clears < 2 || chips[1].model.clears < 2 || chips[2].model.clears < 2 ||
                chips[3].model.clears < 2) begin
                $display("[fourstate] FAIL: a chip saw fewer than 2 counter clears");
                failures = failures + 1;
            end
            for (port = 0; port < PORTS; port = port + 1)
                failures = failures + bad_events[port];
            for (port = 0; port < 4; port = port + 1)
                failures = failures + binner_bad[port];
            if (failures == 0)
                $display("[fourstate] PASS at %0.3f us: no unknown output, reply at %0.3f us, links locked at %0.3f us",
                         $time / 1.0e6, reply_time / 1.0e6, lock_time / 1.0e6);
            else
                $display("[fourstate] FAIL at %0.3f us: %0d failures", $time / 1.0e6, failures);
            $finish;
        end
    endtask

    task report_port;
        input integer    index;
        input [8*12-1:0] name;
        input time       from;
        begin
            if (bad_events[index] == 0)
                $display("[fourstate] %12s  %12.3f us  %14d  -", name, from / 1.0e6, bad_events[index]);
            else
                $display("[fourstate] %12s  %12.3f us  %14d  %0.3f us", name, from / 1.0e6, bad_events[index],
                         first_bad[index] / 1.0e6);
        end
    endtask
endmodule
