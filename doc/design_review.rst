Design review
=============

Each row is a fault that was shown on a concrete case, with its fix and the
test or run that covers it. Rows 1 to 11 come from the review of the plan
against the requirements, rows 12 to 16 from a second reading of the plan,
rows 17 and 18 from the model's analysis, rows 19 to 27 from changes made
while the units were built, rows 28 to 39 from the unit tests written from
the specification and the top-level runs, rows 40 to 45 from the slot
check and its review, rows 46 to 51 from the sign-off checks, rows 52
to 61 from the review of the dead-time change, and rows 62 to 66 from the
clk_core work and the dead-time RTL. A covering test marked "not built
yet" does not exist, and the planned test is named instead. Scenarios marked
"outside CI" have a make target but no recorded run. Scenario files are in
``tests/cases/``, CI test names are those registered in ``mk/*.mk``, and
run records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 30 26

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The chips' sampler clocks run free. At ±100 ppm two chips drift
       200 us apart per second, so the 20 us skew allowance is gone after
       0.1 s, the latency limit after 0.5 s and a bank is full after 4 s.
     - high
     - Every chip locks to a 25 MHz reference from the FPGA, and a counter
       clear clears every chip and the 48-bit slot counter S at one
       reference edge.
     - ``io-timebase``; ``top-smoke``
   * - 2
     - With CRC-8 polynomial 0x07 and initial value 0, an all-idle stream
       passes at 138 of 160 offsets, and at offset 127 even with 0xFF.
       Locked there, every frame reads count 0, the watermark is pinned and
       the drain stops for every link.
     - high
     - Polynomial 0x1D with initial value 0xFF. Lock also needs
       non-decreasing counts and idle steps of 13 or 14, and a watermark
       stalled for 1 us takes the link down.
     - ``model-unit`` (``test_idle_stream_passes_at_one_offset``);
       ``unit-crc-hunt`` (all-idle hunts from all 160 start offsets, chance
       passes while hunting); ``link-smoke``
   * - 3
     - Link 2 sets C = 50,000 and holds tags for slots 50,001 to 50,025 in
       its lane. A CRC burst takes it down, C jumps to 50,011 and the
       other banks drain to 50,011. The tags in flight then land in bank 2
       and leave after slot 50,011.
     - high
     - Every bank write whose slot is below C is dropped and counted as
       late, at all times.
     - ``queue-smoke`` (``late_after_link_loss``); ``runs/murphi.md``
       (``queue_messages.m``, late drop turned off); ``top-crc-burst``
       (``runs/top-scenarios.md``, hits kept out of the fault window)
   * - 4
     - Bank 1 is empty, C = 88 and bank 0's head is 100. Lane 1 writes slot
       95 in cycle t and raises B to 101 in t + 1, C becomes 101 in t + 2,
       but bank 1's head is valid only in t + 3, so the drain sends 100 and
       then 95.
     - high
     - A bank's B counts toward C only once its head holds every entry
       written before it, and a bank with entries but no valid head blocks
       the pick.
     - ``queue-smoke`` (``same_cycle_mark``); ``unit-bank`` (this case);
       ``runs/murphi.md`` (``queue_pipeline.m``)
   * - 5
     - All four links are down and C stays at C0. Chips that return after
       3 ms extend against C0 to 298,576 slots in the past, and every tag
       is dropped as late for 1.19 ms. After 1 ms a stale 16-bit head
       compares 12,154 slots ahead of C and blocks its bank for 49 us.
     - high
     - Counts are extended against S. A link is live only while its
       watermark is within 40 us of S, and with no live link
       C = S - 5,750. A core reset issues a global clear and starts a new
       stream sequence.
     - ``queue-smoke`` (``no_live_link_block``, ``stalled_mark``);
       ``io-timebase`` (clear after a core reset); ``eth-smoke`` (new
       stream sequence); ``top-all-links-lost``
       (``runs/top-link-faults.md``)
   * - 6
     - With 16 packet buffers, the core's count at 37 and eth_tx reading
       packet 35, an eth_tx reset clears the read count to 0 and packets
       32 to 34 are sent again. An eth_rx reset that clears the command
       FIFO's write pointer shows the core 23 stale commands.
     - high
     - A reset of either side of a crossing resets both sides together,
       led by the core, with the contents dropped and counted. eth_tx
       returns a Gray-coded free count.
     - ``eth-smoke`` (eth_tx reset during a data frame, eth_rx reset
       during a command frame, a command in the first cycle after the
       reset); ``io-resets``
   * - 7
     - A reference pulse takes 8 frames (427 ns) of its link. At a 4 us
       interval that is 10.7 % of the link, so a peak carries 67 M hits/s
       instead of 75 M.
     - high
     - The interval is held at 64 us or more (0.67 %), and a trigger is
       withheld while its link carried more than 90 % photon frames over
       4 us.
     - ``drift-smoke`` (writes below the floor, busy links at 88, 93 and
       100 % photon frames); ``top-peak``, ``top-sustained`` and
       ``top-drift`` (``runs/top-rates.md``, ``runs/top-lanes.md``)
   * - 8
     - With idle frames coalesced, a chip at 10 k dark counts/s sends a
       watermark about every 100 us. C follows it, the other links' tags
       wait the whole latency budget, and a 614 us gap fills a bank.
     - high
     - A watermark token crosses at least every 8 idle frames (427 ns).
     - ``link-smoke`` (longest token gap on an idle link); ``top-dark``
       (``runs/top-scenarios.md``)
   * - 9
     - A reference frame of channel 7 is followed 4 cycles later by a
       photon of channel 7. A registered update of d takes 5 cycles, so the
       RTL gives the photon the old d and a model in frame order the new
       one.
     - medium
     - An update takes effect in lane order, from the next item of the
       lane, in RTL and model alike.
     - ``binner-smoke`` (refs back to back with photons); ``model-unit``
       (``test_photon_after_ref_uses_new_drift``)
   * - 10
     - Three beats are written on consecutive 8 ns link cycles. With one
       pointer bit routed at 10 ns and another at 1 ns, both under the
       13.3 ns core period, the core reads three beats while only two are
       written.
     - medium
     - The routed skew of every Gray pointer bus is bounded by the shorter
       of its two clock periods (8 ns).
     - ``crossings-netlist`` (every crossing listed in
       ``constraints/crossings.csv`` and synchronized); Gray skew by
       instance on the four 5f935bf seeds, at most 0.87 ns
       (``scripts/crossings.py``, ``runs/crossings.md``)
   * - 11
     - The 93 us latency sum counted the wire time twice and added the
       flush time after the backlog, while it left out the failover hold
       and the marker records.
     - low
     - The budget was derived again (69.4 us, specification, Latency).
     - ``top-peak`` and ``top-latency-worst`` (``runs/top-rates.md``).
       The peak run measured 71.4 us, above the 69.4 us sum, because a
       packet of earlier tags can hold the wire when the backlog starts to
       drain. The budget now adds that packet (81.7 us).
       ``top-latency-limit`` runs the accepted limit, a live link 39 us
       behind S through the peak with a reply frame on the wire (91.4 us),
       and ``failover.py`` measures the 2 us failover in every fault run
       (``runs/top-limits.md``).
   * - 12
     - A chip whose sampler clock stops for 10 us returns 2,500 slots
       behind, so every later hit of that link is late. A 100 ns stop lets
       it rejoin with its tags 100 ns early.
     - high
     - After each relock the core clears that chip's count alone at a
       known reference edge, stores S at that edge as the link's offset,
       and accepts hits only from its restart frame. The top level
       requests the link clear at every lock.
     - ``io-timebase`` (clear of one chip and its offset); ``link-smoke``
       (link clears); ``top-chip-clock-stop`` and
       ``top-chip-clock-stop-short`` (10 us and 100 ns sampler stops,
       ``runs/top-link-faults.md``)
   * - 13
     - A link with a standing 20 us skew drops out. C jumps to the other
       links, and when it returns its watermark is 20 us below C. Both
       advance at the same rate, so it never rejoins.
     - high
     - C never passes S - 5,750 (23 us), so a returning link within the
       allowed skew rejoins at once.
     - ``queue-smoke`` (``rejoin_below_close``); ``runs/murphi.md``;
       ``top-skew-rejoin`` and ``top-skew-rejoin-late-start``
       (``runs/top-link-faults.md``)
   * - 14
     - The clear request's phase was not tied to the reference, so two
       chips with different input delays could clear on reference edges
       40 ns apart.
     - high
     - The reference comes from a divide-by-three counter on the core
       clock, and the clear pulse falls mid-period, 20 ns from both
       reference edges.
     - ``io-timebase``
   * - 15
     - Hits in flight at a counter clear carry counts of the old time base
       and enter the new one as far-future tags that block their bank.
     - high
     - Chips drop their queued hits at a clear and send a restart frame,
       the lanes discard items until it, and the binner and banks are
       flushed. A missing restart frame takes the link down at the restart
       limit (42 us, row 31).
     - ``link-smoke`` (items up to the restart frame dropped);
       ``binner-smoke`` (restart drops held tags); ``eth-smoke`` (counter
       clear); ``model-unit`` (several clears in the loopback model);
       ``top-mid-clear``, ``top-clears-apart`` and ``top-clears-close``
       (``runs/top-resets.md``, ``runs/top-clears.md``)
   * - 16
     - eth_tx is held in reset for 300 us. The 16-bit slots in the queue
       wrap after 262 us, so an old head compares as ahead of C and blocks
       its bank.
     - high
     - A head more than 100 us behind S is dropped and counted as stale,
       also while the packer stalls, and the packer drops and counts a
       tag past the banks by the same rule (row 37).
     - ``queue-smoke`` (stale drops in random traffic);
       ``queue-window``; ``top-eth-tx-hold`` (``runs/top-resets.md``)
   * - 17
     - A reference word with a bubble burst decodes with ``good`` = 0 but
       is still looked up. Its fine time is wrong by up to a slot, so d
       moves by up to a slot / 2^g (250 ps at g = 4), and the model, which
       ignores such a word, no longer matches the RTL.
     - medium
     - A reference item whose ``good`` is low leaves the calibration unit
       as a token, is counted with the decode errors and changes no drift.
     - ``calibration-smoke`` (bad reference words mixed into the
       traffic)
   * - 18
     - A corrupted frame passes the CRC by chance (30 of 8,192 in the
       model's burst) and carries a count 8,205 slots ahead, which the
       non-decreasing check accepts. W and B jump 33 us ahead, every later
       frame reads as a count that goes back and the link goes down, and a
       word that decodes writes a tag 33 us from its time.
     - medium
     - A frame whose count exceeds the link's last idle count by more than
       14 slots per frame period since that idle is dropped and counted as
       a coarse error.
     - ``model-unit`` (``test_chance_pass_burst`` shows such frames);
       ``link-smoke`` (forward jump)
   * - 19
     - With one link per bank on the left (banks 7 and 6), both forwarded
       clocks need an edge clock and a divider, but nextpnr gives ECLK1 and
       CLKDIVF L1 or R1 only to the second edge clock of a bank, so one
       link of a side gets no 125 MHz divider.
     - high
     - Both links of a side share one bank (6 on the left, 3 on the
       right) on ECLK0 with L0 or R0 and ECLK1 with L1 or R1. Banks 7 and
       2 carry no signal.
     - ``pinout-check``; ``io-ring`` (``runs/io-ring.md``)
   * - 20
     - A chip sends an idle frame with its current count c. A hit of count
       c - 3 then becomes eligible, because a hit waits 4 slots, and the
       receiver drops it as a count that goes back.
     - medium
     - An idle frame carries the current count less 4.
     - ``top-standin``; ``top-standin-links``
   * - 21
     - The bank refuses writes for a few cycles while due tags wait in the
       binner. B = W - 2 moves past them, C follows, and the tags are
       dropped as late when they are finally written.
     - medium
     - B is held at the oldest tag still waiting in the binner.
     - ``binner-smoke`` (bank stalls)
   * - 22
     - While coarse[19:16] = 0xA, an all-idle stream also passes 8
       consecutive CRCs at offset 132. Those windows read as hit frames
       with count 0, which the lock rules accept. The watermark then stays
       put, the link goes down after 1 us and locks again at the same
       offset for up to 262 us, and the count 0 extends to a slot up to
       2^19 slots from S.
     - high
     - Lock needs two consecutive idle frames advancing by 13 or 14 among
       its 8 frames. A take-down for a stale watermark resets the link,
       which then hunts again (row 29).
     - ``unit-crc-hunt`` (160 hunts inside coarse[19:16] = 0xA, no false
       lock); ``link-smoke`` (stale watermark, slip and relock);
       ``top-false-lock`` (``runs/top-scenarios.md``); a model check over
       all 16 values of coarse[19:16] in ``lock-rules``
   * - 23
     - With the idle-pair lock rule, a hunt that reaches offset 132 while
       coarse[19:16] = 0xA finds only good frames, so it neither locks nor
       slips. It waits there until coarse[19:16] changes, up to 262 us
       (200.6 us measured) against the 68 us hunt bound.
     - medium
     - While hunting, a 17th good frame with the same count slips the
       offset. A real link repeats one count in at most 16 frames (8
       reference frames and 8 hits).
     - ``unit-crc-hunt``
   * - 24
     - A restart frame carries the count at the clear edge but leaves up
       to one frame period after it. When it leaves 26 ns after the edge,
       the next idle frame carries count 15, one above the forward bound,
       and is dropped as a coarse error.
     - medium
     - A restart frame starts the counts again without setting the
       forward bound, which starts from the next idle frame.
     - ``unit-crc-hunt`` (restart frames at every distance from the
       clear)
   * - 25
     - A chance CRC pass or a false lock extends to a slot far ahead of S.
       The entry becomes its bank's head and blocks every later entry until
       S reaches it, and beyond 131 us its 16-bit slot no longer extends
       to the right value.
     - medium
     - A bank write more than 10,000 slots (40 us) ahead of S is dropped
       and counted as out of range. A link is live only while its
       watermark is within 40 us of S on either side.
     - ``queue-smoke``
   * - 26
     - C is formed in two register stages to meet 100 MHz. A link whose
       mark reaches the current C joins the minimum while a C still in the
       pipeline lies above its mark, so C moves backwards and a later tag
       of another bank is sent after a higher one.
     - medium
     - A live link joins the minimum when its mark reaches the cap
       S - 5,750, which bounds every C in the pipeline. A link that comes
       back while another link holds C below the cap waits until it lags
       by less than 23 us.
     - ``queue-smoke`` (``rejoin_below_close``); ``runs/murphi.md``
       (``queue_pipeline.m``, join at C)
   * - 27
     - Both links are lost and C jumps to the cap. Bank 1 has a ready head
       while bank 0 still fetches a lower entry. Bank 0 is not counted, so
       it holds no mark in C, and the drain sends bank 1's head first.
     - high
     - Every bank that holds entries without a ready head blocks the drain
       while the lowest slot it can still hold is at or below C, whether
       or not its link is counted.
     - ``queue-smoke`` (``no_live_link_block``); ``runs/murphi.md``
       (block turned off in both models)
   * - 28
     - A reference request reaches its chip as two trigger pulses 40 ns
       apart, because the time base takes the request again while the tracker
       still holds it. Every chip sends 16 reference frames per pulse, 1.24
       to 1.32 % of each link in ``top-sustained``, above the 1 % limit. A
       pulse held by a clear also shortened the next interval to 63.8 us.
     - high
     - The time base takes each request once, until it falls. Each chip
       counts its interval from the cycle its own pulse went out, so a held
       or withheld pulse still leaves a full interval.
     - ``drift-smoke``; ``top-sustained`` and ``top-drift`` (0.62 to 0.67 %,
       ``runs/top-rates.md``, ``runs/top-lanes.md``)
   * - 29
     - A chip's sampler clock stops for 10 us. The link goes down on the lost
       clock, but ``clock_lost`` and ``restart_lost`` are cleared only by a
       link reset, which only a register write requested. The link never
       locks again, and the reader passes its items on with the old
       alignment, so every later tag is 2,499 slots early.
     - high
     - The core resets a link at every take-down. The reset flushes the
       crossing FIFO and restarts the capture cells and the hunt, and a link
       that is not locked or not past its restart frame passes nothing to the
       lane.
     - ``link-smoke``; ``top-chip-clock-stop``, ``top-clock-stop``,
       ``top-all-links-lost`` (``runs/top-link-faults.md``)
   * - 30
     - A 100 ns sampler stop lies below the 160 ns clock monitor, and the
       frames resume without a bad one. The link stays locked and every later
       tag is 25 slots early.
     - high
     - A clock check counts link clock cycles against the core clock (5 per
       3) and takes the link down at a drift of 2 cycles. Every stop of 24 ns
       or more is caught. Slips of up to 5 slots can pass (known issue).
     - ``link-smoke`` (96 ns and 24 ns stops); ``top-chip-clock-stop-short``
       (``runs/top-link-faults.md``)
   * - 31
     - A chip whose output lags by the allowed 20 us answers its link clear
       20 us late, past the 2 us restart limit. The link is taken down at
       once after every lock and never completes a link clear.
     - high
     - The restart limit is 42 us, from the 40 us liveness limit. The lane
       counts the restart frames due and takes only the last one.
     - ``unit-crc-hunt`` (restart frames 20, 40 and 45 us late); ``top-skew-
       rejoin`` (``runs/top-link-faults.md``)
   * - 32
     - The packer's two-entry input queue is not emptied at a counter clear,
       so tags drained before the clear open the first packet of the new
       stream.
     - high
     - The packer takes no new tag while a clear is pending, writes the
       queued tags into the old stream, closes that packet and then starts
       the new stream at packet sequence 0.
     - ``packer-clear``
   * - 33
     - LOCAL_MAC and DEST_MAC are written in two halves. A frame that starts
       between the two writes carries a mixed address.
     - medium
     - The high half is held until the low half is written, and both take
       effect in one cycle.
     - ``mac-update``
   * - 34
     - At 2.4 times the link rate through a 9,000-cycle packer stall, stale
       heads are dropped one bank at a time. Entries behind them age past the
       16-bit extension window and are held as future slots.
     - high
     - Every bank drops its own stale head in the same cycle, which bounds an
       entry's age by the bank depth (52,300 slots against the 55,535-slot
       window). ``queue-overload`` still fails, because its quiet end is
       shorter than the time the rules let an entry wait
       (``drain_protocol.rst``).
     - ``queue-window``; ``queue-smoke`` (``stale_in_two_banks``)
   * - 35
     - Three counter clears 46, 30 and 65 us apart. Tags still in the decoder
       and calibration at the 30 us clear reach the binner after the queue's
       flush, lie less than 10,000 slots above the new S and leave in the
       next stream with order and marker errors. At a later S the same writes
       are counted as RANGE.
     - high
     - The binner flags every write and mark from the flush until the lane's
       own restart item has passed it. The bank drops flagged writes into
       FLUSHED_k, and the lane is not live meanwhile.
     - ``queue-smoke`` (one binner into the queue through five clears);
       ``top-clears-close``, ``top-clears-apart`` (``runs/top-clears.md``)
   * - 36
     - A command frame that arrives during an eth_rx or core reset is dropped
       without a count, although the reset table counts it.
     - medium
     - The receiver counts every frame that a reset cuts in COMMAND_DROPS,
       once.
     - ``eth-smoke``; ``top-reset-eth-rx``, ``top-reset-core`` (``runs/top-
       resets.md``)
   * - 37
     - eth_tx is held in reset for 300 us. Six tags that had already left the
       banks wait in the output stage and the packer, escape the stale rule
       and leave 340 us after their slots.
     - medium
     - The packer drops and counts (packer STALE) a tag more than 25,000
       slots behind S when it would write it.
     - ``eth-smoke``; ``top-eth-tx-hold`` (``runs/top-resets.md``)
   * - 38
     - A core reset and the clear that it issues each advance
       STREAM_SEQUENCE, so every core reset skips one stream number.
     - low
     - STREAM_SEQUENCE advances only at a global clear.
     - ``eth-smoke``
   * - 39
     - The binner's FIFO-full and restart drops are wired to no register, so
       those losses cannot be read.
     - low
     - They are counted in the queue block as BINNER_FULL_k and
       RESTART_DROPS_k.
     - ``queue-smoke``; ``top-clears-close``
   * - 40
     - A chip's sampler stops for 2 periods. The clock check sum moves by one
       link cycle and stays inside its band, the link stays locked, and
       every later tag of that link leaves 8 ns early until the link goes
       down for another reason.
     - high
     - The slot check compares each reference item's count with S at its
       request and takes the link down when the gap to S moves from the
       learned gap, counting it in SLIPS.
     - ``unit-ref-slip`` (slips of -1 to 6 periods, the comparison forced
       off must fail); ``top-chip-slip`` (``runs/top-limits.md``, 1- and
       2-period stops)
   * - 41
     - The chip slips between a global clear and its first reference, so
       the slot check learns the slipped gap. At the next relock the link
       clear restores the count, and every reference after it would take
       the link down again, once per INTERVAL, until the next global clear.
     - medium
     - When the first reference after a slip take-down is off by the same
       amount again, the gap is learned again and the link stays up. A
       second slip of the same size in that window passes unseen, as the
       specification states.
     - ``unit-ref-slip`` (mode 4)
   * - 42
     - A board whose trigger edge reaches the chip within its phase wander
       of a sampler edge reads the count at a request as G or G + 1 in
       turn. The slot check takes the link down at every reading that
       differs from the learned gap, except the first after a take-down,
       which learns the new gap or finds the old one.
     - medium
     - None in the RTL. The specification states the timing requirement on
       the trigger path, and the testbench's chips keep 117 ps or more.
     - ``top-trigger-wander`` (``runs/slot-check.md``: the gap read changed
       7 times in 14 requests, 5 take-downs, SLIPS 5, the other links
       exact)
   * - 43
     - The stand-in top leaves the receivers' new reference pulse input
       open. Verilator's random initial values set it, the receivers take
       S of every cycle as a request time, and links 1 and 3 go down in
       ``top-standin-links``.
     - low
     - The stand-in top wires the time base's ``ref_sent`` to each
       receiver, and the link unit testbenches tie the input low.
     - ``top-standin-links``; ``link-smoke``; ``unit-crc-hunt``
   * - 44
     - A late reply makes the testbench host start a frame at a time that
       has already passed, and the main loop steps back in time. In
       ``top-control`` with the SLIPS registers added to the sweep, host[4]
       never reached the RGMII pins and its reply was missing.
     - medium
     - The host starts a frame no earlier than its last step.
     - ``top-control``
   * - 45
     - A chip slips in the cycle in which drift tracking is enabled with
       INTERVAL at 100 us. The first request to chip 1, 2 or 3 goes out
       124.9, 149.9 or 174.9 us later, because the first pulses after an
       enable are staggered by a quarter interval. A chip that slips 1 us
       after INTERVAL is lowered from 1,000 us to 64 us gets its next
       request 997.9 us later, because a new INTERVAL applies from each
       chip's next pulse. No reference can then take the link down within
       the specification's bound of INTERVAL + 10 us (110 us and 74 us),
       and the checker's excuse window for a slip (``tests/top/recovery.py``)
       uses the same bound. The test times the requests of the time base
       and the tracker and runs no receiver.
     - low
     - The specification now gives the bound of both windows: (1 + k/4)
       INTERVAL + 10 us after the enable and the old INTERVAL + 10 us after
       a lower one is written. The checker's window in ``recovery.py`` still
       uses INTERVAL + 10 us, which holds for ``top-chip-slip``, whose
       stops fall in steady pulsing.
     - ``slot-review-bound`` (outside CI, failed against the first bound,
       passes against the stated one, with steady pulsing as its control)
   * - 46
     - A link reset request, a CONTROL write of enable = 0 or a take-down
       arrives while the receiver waits in HOLD_RELEASE for the link side
       to see the release. The hold is asserted again, but the flush pulse
       fired only on the way from HOLD_IDLE, so that reset restarted no
       capture cell. FLUSHED was not short, because the crossing FIFO is
       empty while the receiver waits in HOLD_RELEASE.
     - low
     - The flush pulse fires on both ways into HOLD_ASSERT
       (``rtl/link/tt_link_rx.v``). Found by reading the RTL.
     - ``link-hold-again`` (a link reset request before and in the cycle
       in which ``run_done_seen`` falls, enable = 0, a clock-check
       take-down with the link clock stopped at the release, each checked
       for its capture restart pulse and FLUSHED; fails on the old rule,
       which it plants in a copy of the RTL); ``link-smoke``,
       ``unit-crc-hunt`` and ``top-smoke`` pass with the change
   * - 47
     - The PHY reset followed the core reset, so every core soft reset
       pulsed ``phy_reset_n`` for about 19 core cycles (250 ns), far below
       the 10 ms that common gigabit PHYs ask for, and reset the PHY for no
       reason of its own.
     - medium
     - ``phy_reset_n`` is low during the board reset and for 750,000 core
       cycles (10 ms) after it, and the soft resets do not reach it
       (``rtl/io/tt_resets.v``).
     - ``io-resets`` (released after its count, not reached by a core soft
       reset, asserted at a loss of lock), ``fourstate``
   * - 48
     - With the RGMII receive data taken on the global receive clock and no
       input delay, the data changes about 0.48 ns before the capture
       cell's hold time ends, for a PHY that gives its own 2 ns receive
       delay.
     - high
     - RXD and RX_CTL pass a DELAYG at its SCLK_CENTERED setting, which
       leaves 0.50 ns on each side (``rtl/io/tt_rgmii_io.v``).
     - ``doc/interface_timing.rst`` (hand budget); ``io-ring`` places
       the delay on the five receive pins
   * - 49
     - Hold was never analysed. nextpnr's own hold check prints nothing
       when it finds no violation, so a clean log could not be told from
       a check that did not run, and it misses most of a clock delayed
       through the fabric.
     - medium
     - ``scripts/hold.py`` times every hold path of each clock with
       OpenSTA from nextpnr's SDF of the routed design and also reads
       nextpnr's own check, and ``make pnr`` fails on any violation or on
       a check that did not run.
     - ``hold-planted`` (CI), ``make pnr`` (``runs/hold.md``,
       ``runs/pnr-31d98ea.md``)
   * - 50
     - Four event flags of the Ethernet receiver had no value before the
       first receive clock edge, so in a four-state simulation their
       toggles into the core, and FCS_ERRORS, MALFORMED, RX_DROPS and
       COMMAND_FULL, stayed X. The device starts them at 0.
     - low
     - The flags start at 0 as the device does (``rtl/eth/tt_eth_rx.v``).
     - ``fourstate-counters`` (CI)
   * - 51
     - The synthesized netlist could not be simulated, because Verilator
       refuses the Yosys model of the tristate TRELLIS_IO on ``phy_mdio``
       and no model covered DP16KD at 36 bits.
     - medium
     - Netlist models of TRELLIS_IO and DP16KD written from the
       primitives' behaviour (``sim/netlist/``); the design is unchanged.
     - ``netlist-models``, ``netlist-cells`` (CI), ``netlist-smoke``
       (``runs/netlist-smoke.md``)
   * - 52
     - The dead-time rule and its registers as first specified need about
       315 LUT cells in one binner: 17 DPR16X4 for L, D and a 32-bit count
       per channel, 35 CCU2C for t - L, its compare and the count, and
       about 145 LUT4 of age, decision and register port. The budget is 167
       (a tenth of 1,675), and the specification gave "about 170 LUT cells"
       with no metric, no unit and no figure for the register unit.
     - high
     - The specification derives both budgets in LUT cells after packing,
       for each binner and for the register unit (Dead-time growth). The
       function alone does not fit. Three changes to the release 1.0 binner
       (drifts in distributed RAM, the slot from one subtraction, the drift
       clamp from the top bits of the sum) remove about 210, which leaves
       about 105. Further choices that keep the rule are listed, and a
       measured binner over its limit is listed as a missed target.
     - ``growth-check`` (make release): the binner packs to 1,779 LUT
       cells alone against the limit of 1,842; ``growth-planted`` (CI)
       checks the check; the whole design in ``make pnr``
   * - 53
     - Back-to-back reads of a lane's binner registers in a 20 us peak at
       18.75 M hits/s. Each access closed the binner's input for up to 6
       cycles, no buffer lies between the binner and the calibration, which
       has no slack at that rate, and the stops could pile up in the
       512-entry crossing FIFO.
     - medium
     - The access is made in a cycle in which no item is ahead of the
       offset FIFOs, and the input closes only when no such cycle comes
       within 4 cycles. At the full hit rate the items are 4 cycles apart,
       so the input never closes, and a close carried over from before a
       peak happens once at most. ``reg_ack`` comes at most 8 cycles after
       ``reg_sel`` rises.
     - binner-deadtime: back-to-back accesses beside one photon every 4
       cycles, with ``in_ready`` high in every cycle, the select at each
       phase of the photons and every acknowledge within 8 cycles
   * - 54
     - A write of 0x0006_1A80 (400,000 units, meant as 100 us) to
       DEAD_TIME_c gives D = 0x1A80 and no clamp count under "bits not
       listed ignore writes", but D = 0xFFFF and a count under the clamp
       rule.
     - medium
     - DEAD_TIME_c takes the whole 32-bit value, as an exception to the
       general sentence. Any value above 0xFFFF is written as 0xFFFF and
       counted at clamp input 12 + k. The model clamps the whole word.
     - binner-deadtime: clamped writes of DEAD_TIME (0x10000, 0x0001_0005,
       0x8000_0000, 0xFFFF_FFFF); ``model-unit`` (``test_register_map``)
   * - 55
     - The age had no width and no saturation. With a 2-bit age that wraps
       and armed read as the flag and an age below 2, a channel armed at
       count 100 and quiet while the lane passes four multiples of 2^13
       slots is armed again, and a tag at count 33,000 reads t - L as about
       -522,000 units in 20 bits and is suppressed. The full-width rule
       keeps it.
     - low
     - The age stops at 2, and a channel whose age reaches 2 stays disarmed
       until its next accepted tag, so one bit of age beside the armed flag
       holds the state. The model ages its state in the same way.
     - binner-deadtime: long quiet time, watermark age and the 16-bit slot
       wrap (steps of 1,000 slots past eight multiples); ``model-unit``
       (``test_wrapping_age_arms_the_channel_again``, which fails the
       wrapping age, and ``test_lane_count_ages_the_state``)
   * - 56
     - D = 400 units, P accepted at 0, A at 1,020 reaching the binner before
       B at 1,000, then X at 1,410. Lane order keeps A and suppresses B and
       X, and time order keeps B and X. The specification said that the
       reordering matters only for D of a few units.
     - low
     - The rule is defined in lane order. The specification says that the
       kept tag can be up to 47 units later than in time order, which moves
       the end of the dead time by as much, and gives this example.
     - binner-deadtime: tag reordered within its lane, tag 47 units before
       L through the drift; ``model-unit``
       (``test_lane_order_keeps_the_tag_that_arrives_first``)
   * - 57
     - With SUPPRESSED_c at 2^32 - 1 a tag inside the dead time is still
       dropped, but the Overload row said that nothing is dropped, against
       the table's "every drop is counted".
     - low
     - The row says that the tag is suppressed and not counted, and the
       table's sentence names that exception.
     - binner-deadtime: SUPPRESSED stops at 2^32 - 1
   * - 58
     - A host that reads SUPPRESSED_c and then writes it to clear it loses
       every suppression between the two accesses, so it cannot keep an
       exact total over a long run.
     - low
     - None in the RTL. A read-and-clear alias needs a 32-bit select on
       the count's write data, about 35 LUT cells in every binner, a fifth
       of its growth budget. The registers tell you to read without
       clearing and take differences, which stay exact for at least 229 s
       at the full link rate.
     - binner-deadtime: SUPPRESSED read and cleared while hits are
       suppressed (a read counts exactly the tags before it, a clear
       clears exactly those)
   * - 59
     - A tag of the old time base between a flush and its restart item can
       also end in RESTART_DROPS, when it is still in an offset FIFO at the
       restart item, or in BINNER_FULL, not only in SUPPRESSED_c or
       FLUSHED. The table of what a clear loses left out SUPPRESSED_c.
     - low
     - The specification lists the four outcomes, and the table has rows
       for SUPPRESSED_c and BINNER_FULL.
     - binner-deadtime: flush alone keeps the state, its restart item
       clears it, and the restart drops counted at the end of the run; a
       full offset FIFO between a flush and its restart item (each tag that
       finds it full gives one ``full_drop`` and sets L, the held tags are
       counted as restart drops, and the restart item disarms the channels)
   * - 60
     - A binner access whose request is taken in the first cycle after a
       core reset has its select in cycle 2 and waits for the 8-cycle
       clear, so ``reg_ack`` comes 7 cycles after the select, against the
       stated bound of 6.
     - low
     - The bound is now 8 cycles after ``reg_sel`` rises for every access,
       which covers this case, and the binner registers state it.
     - binner-deadtime: every acknowledge checked against 8 cycles after
       ``reg_sel`` rises, with each select 2 cycles after its request as the
       bus raises it; requests taken in cycles 0 to 8 after a core reset
       ends, and in the first cycle after a reset in mid-traffic
   * - 61
     - L at slot 2^48 - 1 and the next tag at slot 0 after the wrap of S. A
       model that takes t - L as a plain integer gets about -2^52 and
       suppresses the tag, and the 20-bit RTL rule gets +16 units and keeps
       it for D up to 16.
     - low
     - t - L is taken modulo 2^52 as a signed number. While a channel is
       armed that is -47 to 2^18 + 47 units, the same number as the RTL's
       20-bit form, and the age keeps a channel quiet for 2^47 slots or
       more from reading as negative.
     - ``model-unit`` (``test_hit_just_after_the_wrap_of_s``, and
       ``test_streams_across_the_wrap_of_s_agree``, in which t - L as a
       plain integer fails); binner-deadtime: long quiet time, watermark
       age and the 16-bit slot wrap (crosses the wrap of S against a 52-bit
       reference)
   * - 62
     - With the register read-back pipelined, a read of OCCUPANCY_k during
       a rising occupancy returned a maximum one below the occupancy
       (0x00aa00ab), because the registered maximum lags the count by one
       cycle. ``top-smoke`` failed on it.
     - low
     - The read takes the current occupancy into the maximum that it
       returns (``rtl/queue/tt_queue.v``).
     - ``top-smoke``
   * - 63
     - The reset copies start released in Verilator: a copy whose set
       input is already high at time 0 sees no edge, so the units behind it
       left reset one edge early after configuration. ``top-smoke`` showed
       TX_DROPS 1 and one wrong fine time.
     - medium
     - Each copy has an initial value of 1, which Yosys keeps as the flop's
       initial value (``rtl/io/tt_reset_copy.v``).
     - ``top-smoke``, ``fourstate``
   * - 64
     - The queue bank's write port followed the queue's reset input, which
       now releases one edge ahead of the bank's own copy, so a write could
       be taken in the cycle in which the bank was still in reset.
     - medium
     - ``bank_ready`` and the bank's write enable follow the bank's copy.
       Every port between copies was read for the same fault
       (``doc/pinout.rst``, ports between reset copies).
     - ``make top-resets`` (core and board resets in mid-traffic with an
       access in the first cycle)
   * - 65
     - The first dead-time RTL merged the four binner blocks into the two
       lane return groups of the register bus, six blocks each, which needs
       two LUTs per bit. The register unit grew from 997 to 1,106 LUT cells
       in the whole design (+10.9 %), over its tenth, while it stayed at
       +8.2 % alone.
     - medium
     - A fourth registered return group of the four binner blocks keeps
       one LUT per bit in every group: 1,173 LUT cells alone (+5.5 %).
     - ``growth-check`` and the size step of ``make pnr`` in the release
       run
   * - 66
     - Sixty-four more registers made the register sweep of
       ``top-control`` run until about 215 us, past the first hit at 150
       us, so DEAD_TIME values changed under traffic and the checker could
       not tell which value each photon met.
     - low
     - The traffic of ``top-control`` and every later host step start 120
       us later.
     - ``top-control``
   * - 67
     - Four counter clears about 3 us apart with a chip whose frames lag
       18 us: the 2-bit count of restart frames due stopped at 3, so the
       lane ended its wait at the third restart frame, let 11 to 14 tags
       of the third clear's time base into the fourth clear's stream and
       took the link down at the fourth frame. Four clears in one command
       packet at a 2 us lag did the same.
     - high
     - The count has 9 bits and stays at 511, above the 263 clears that
       fit in the restart limit (``doc/specification.rst``, Counter
       clears).
     - ``top-clear-lag-four``, ``top-clear-lag-packet`` (CI),
       ``link-restart-count`` (CI), ``make murphi``
   * - 68
     - A clear that finds the link unlocked (a link reset and a clear in
       one packet, 20 us lag) was not counted. Its restart frame arrived
       after the relock and ended the wait, so 8 to 66 tags of its time
       base left in the stream of a second clear, and the second clear's
       frame took the link down. A clear 2 us before a core reset let 12
       to 21 tags of the old time base into the new stream in the same
       way.
     - high
     - Every clear of the chip is counted, locked or not, and a core
       reset sets the count to 511. A lost restart frame leaves the count
       too high, so the link goes down at the limit only with an exact
       count, and a locked lane with a count that is not exact holds
       global clears back until the limit, so that its relock link clear
       goes out.
     - ``top-clear-lag-relock``, ``top-clear-lag-core``,
       ``top-clear-lag-hunt`` (CI), ``link-restart-count`` (CI),
       ``make murphi``
   * - 69
     - A restart frame read in the cycle after the link lost its alignment
       takes the count to 0 without ending the wait. After the relock the
       count is exact and the lane still waits for its relock link clear,
       so the restart limit took the link down with nothing lost (found by
       the restart count model).
     - low
     - The limit takes the link down only while the exact count still
       expects a frame.
     - ``make murphi`` (``EXPECTS_FRAME_RULE``), ``link-restart-count``
   * - 70
     - A restart frame read in the last cycle of the restart limit ended
       the wait and also raised the take-down at the same edge.
     - low
     - The limit looks at the count after that cycle's read.
     - ``link-restart-count-limit``
