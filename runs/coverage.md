# Line coverage of the RTL by the top-level testbench

At commit c652da7 the top-level scenarios reach 2,733 of the 2,780
coverable lines of `rtl/`, which is 98.3 % against the sign-off limit of
90 %. All 42 runs passed their checks. The 47 lines left are listed below
with their reasons. The four CI scenarios alone reach 96.4 %.

## Running it

You measure the coverage with

    make coverage BUILD=<build folder> COVERAGE_JOBS=10

The target builds `tt_top` a second time in Verilator with
`--coverage-line` (no toggle coverage) under `$(BUILD)/coverage/top/obj`,
then runs every scenario of `COVERAGE_SCENARIOS` in `mk/coverage.mk`
through `scripts/coverage.py run`. That step calls `tests/top/run_top.py`
on the coverage model, so each run is checked as usual against the
bit-exact model and the host's reply check, and the testbench writes
`coverage.dat` into the run folder. `scripts/coverage.py report` then
merges the files with `verilator_coverage --write` and `--write-info` and
counts, for every file under `rtl/`, the lines with a count above zero.
The simulation models in `sim/ecp5/` and the testbench are left out. The
target fails when a run fails, when a coverage file is missing, when a
line of the lcov file cannot be read, when an RTL file with procedural
code has no coverage point, or when the total is below 90 %.

The set is every scenario of `tests/cases/top/` that runs on `tt_top`
(42 files). `top-standin` is left out because it runs the stand-in top
with another model. The record run came from a clean clone of c652da7:

    git clone -q <repository> clone3 && cd clone3 && git checkout -q c652da7
    make coverage BUILD=<build folder> COVERAGE_JOBS=10

It took 730 s of wall time on the shared machine with a `make test` of the
same commit running beside it. The coverage model was built once in
222 s, and the longest run, `top-cal-swap`, simulated 7,195 us in 380 s.

    [coverage] merging 42 coverage files into .../rec3/coverage/report/merged.dat
    [coverage] 47 uncovered lines listed in .../rec3/coverage/report/uncovered.txt
    [coverage] total 2733 of 2780 lines, 98.31 %, threshold 90.0 %
    [coverage] PASS

A line counts as covered when any coverage point on it was hit in any
instance. Verilator places line points only in procedural code, so the
four files that hold nothing but instances and continuous assignments have
no coverable line. The lines of a constant function count as well,
although such a function runs only at elaboration.

## Results

| file | covered | coverable | percent |
| --- | ---: | ---: | ---: |
| rtl/eth/tt_ctrl.v | 111 | 114 | 97.4 |
| rtl/eth/tt_eth.v | 0 | 0 | no procedural code |
| rtl/eth/tt_eth_bus_sync.v | 13 | 13 | 100.0 |
| rtl/eth/tt_eth_crc32.v | 4 | 4 | 100.0 |
| rtl/eth/tt_eth_dpram.v | 13 | 13 | 100.0 |
| rtl/eth/tt_eth_event_sync.v | 7 | 7 | 100.0 |
| rtl/eth/tt_eth_ring.v | 40 | 40 | 100.0 |
| rtl/eth/tt_eth_rx.v | 201 | 204 | 98.5 |
| rtl/eth/tt_eth_sync.v | 6 | 6 | 100.0 |
| rtl/eth/tt_eth_tx.v | 202 | 202 | 100.0 |
| rtl/eth/tt_eth_xreset.v | 36 | 36 | 100.0 |
| rtl/eth/tt_packer.v | 130 | 137 | 94.9 |
| rtl/eth/tt_packer_regs.v | 77 | 77 | 100.0 |
| rtl/io/tt_clocks.v | 0 | 0 | no procedural code |
| rtl/io/tt_link_capture.v | 52 | 52 | 100.0 |
| rtl/io/tt_reset_sync.v | 4 | 4 | 100.0 |
| rtl/io/tt_resets.v | 30 | 30 | 100.0 |
| rtl/io/tt_rgmii_io.v | 0 | 0 | no procedural code |
| rtl/io/tt_timebase.v | 84 | 84 | 100.0 |
| rtl/lane/tt_binner.v | 105 | 105 | 100.0 |
| rtl/lane/tt_binner_fifo.v | 27 | 27 | 100.0 |
| rtl/lane/tt_cal_histogram.v | 34 | 34 | 100.0 |
| rtl/lane/tt_cal_table.v | 14 | 14 | 100.0 |
| rtl/lane/tt_calibration.v | 302 | 303 | 99.7 |
| rtl/lane/tt_decoder_prefix.v | 6 | 6 | 100.0 |
| rtl/lane/tt_edge_decoder.v | 102 | 102 | 100.0 |
| rtl/link/tt_link_align.v | 0 | 0 | no procedural code |
| rtl/link/tt_link_fifo.v | 36 | 36 | 100.0 |
| rtl/link/tt_link_gearbox.v | 97 | 113 | 85.8 |
| rtl/link/tt_link_handshake.v | 14 | 14 | 100.0 |
| rtl/link/tt_link_hunt.v | 135 | 135 | 100.0 |
| rtl/link/tt_link_reader.v | 106 | 107 | 99.1 |
| rtl/link/tt_link_regs.v | 73 | 73 | 100.0 |
| rtl/link/tt_link_rx.v | 140 | 148 | 94.6 |
| rtl/link/tt_link_sync.v | 7 | 7 | 100.0 |
| rtl/link/tt_link_writer.v | 37 | 39 | 94.9 |
| rtl/queue/tt_queue.v | 143 | 143 | 100.0 |
| rtl/queue/tt_queue_bank.v | 79 | 79 | 100.0 |
| rtl/regs/tt_regbus.v | 57 | 63 | 90.5 |
| rtl/regs/tt_sys_regs.v | 57 | 57 | 100.0 |
| rtl/tt_drift_tracker.v | 114 | 114 | 100.0 |
| rtl/tt_top.v | 38 | 38 | 100.0 |
| total | 2,733 | 2,780 | 98.3 |

The same runs merged in smaller sets show what the CI scenarios reach.

| scenarios | covered | percent | drift tracker | tt_eth_rx.v |
| --- | ---: | ---: | ---: | ---: |
| `top-smoke`, `top-control` (CI before this work) | 2,636 | 94.8 | 89.5 | 91.7 |
| the above with `top-control-errors` and `top-drift-short` (CI now) | 2,680 | 96.4 | 100.0 | 93.6 |
| all 42 | 2,733 | 98.3 | 100.0 | 98.5 |

## Gaps closed

The two new CI scenarios close the gaps that the testbench README listed.

* `top-control-errors` sends a command frame with RX_ER on one payload
  byte and a 2,100-byte frame with a good FCS, both of which must count in
  FCS_ERRORS without a reply. It reads and writes unused offsets of the
  link and calibration blocks, which must return 0 with status OK and no
  count, and writes read-only calibration and packer counters. During a
  25 us eth_tx hold, a 31-read packet loses its reply (REPLY_DROPS 1),
  then four packets fill the command ring and a fifth packet and an ARP
  request are dropped (COMMAND_FULL 2). The host's new frame kinds
  `rx_error` and `too_long` and its action `fill_ring` make these frames.
* `top-drift-short` runs the drift tracker for 220 us with a 150 ps ramp
  and an 18.75 M hits/s peak over a due pulse on links 1 and 3. The host
  reads WITHHELD_1 and WITHHELD_3 at 1, the other two at 0, and PULSES_k
  at 2 to 4. `rates.py` then checks the reference share and that each
  pulse sent 8 frames.

Two pieces of dead logic were removed, each in its own commit:

| commit | file | lines removed | why it could never run |
| --- | --- | --- | --- |
| d30a5c3 | rtl/eth/tt_ctrl.v | the FINISH arm for an entry that is neither an ARP request nor a command (3 lines) | the receiver writes only these two kinds into the command ring |
| c652da7 | rtl/eth/tt_eth_tx.v | the `default` arm of the state case (2 lines) | the eight states fill the 3-bit encoding |

`make test` passed on a clean clone of c652da7 (47 passed, 0 failed, 545 s
beside the coverage run).

## Lines not covered

Each line left is one of three kinds: a branch that no scenario times, a
check that the front-end model cannot drive, or code that cannot run in
simulation. The files under `rtl/link/` and `tt_drift_tracker.v` are being
changed for the slip detection, so their lines are listed here and not
edited.

| file | lines | reason |
| --- | --- | --- |
| rtl/eth/tt_ctrl.v | 184 | An ARP reply is dropped only when eth_tx stops during the few cycles in which the executor finishes that request. No scenario times a hold or reset to them. |
| rtl/eth/tt_ctrl.v | 212, 213 | The FSM's recovery arm for state value 7, which it never enters. |
| rtl/eth/tt_eth_rx.v | 135, 136, 152 | A frame that ends inside its preamble, or has a byte other than 0x55 or RX_ER there. The host always sends seven preamble bytes and the SFD. |
| rtl/eth/tt_packer.v | 263 to 267 | eth_tx stops during the four cycles in which a packet's header is written. Holds and resets in the scenarios fall outside that window. |
| rtl/eth/tt_packer.v | 276, 277 | The FSM's recovery arm for state value 3, which it never enters. |
| rtl/lane/tt_calibration.v | 608 | DECODE_ERRORS counts photon words without a valid run. The front-end model sends only decodable words. `calibration-smoke` reads the counter against its reference model, but whether it makes the count move was not checked. |
| rtl/link/tt_link_gearbox.v | 134 to 152 (16 lines) | `crc_masks` is a constant function that sets `CRC_MASKS` at elaboration. |
| rtl/link/tt_link_reader.v | 228 | A clear that a locked link does not answer with a restart frame in time, or a restart frame without a clear. The chip model answers every clear and sends none unasked. |
| rtl/link/tt_link_rx.v | 72, 76, 77, 78 | A new hold request that arrives while the previous hold is being released. No scenario puts two clears or resets that close together. |
| rtl/link/tt_link_rx.v | 386, 387 | A second reference item off by the same offset as the slip before it. No scenario repeats a slip offset. |
| rtl/link/tt_link_rx.v | 424, 425 | Follow from the restart loss of `tt_link_reader.v` line 228. |
| rtl/link/tt_link_writer.v | 83, 84 | FIFO_DROPS, a link FIFO without room. The lane drains the FIFO faster than a link can fill it, which the checker requires (FIFO_DROPS 0). |
| rtl/regs/tt_regbus.v | 123 to 128 | TIMEOUT. Every block of `tt_top` answers. The testbench README names `eth-smoke` as the test of the time-out. |

Note that lines 184, 263 to 267 and the link lines can be reached in
principle. They need an event placed to within a few clock cycles, which
the scenario format cannot do.

## Self-test of the report

`make coverage-selftest` (in CI) writes made-up lcov files over the RTL and
runs the report on each. It passes only when every case ends as shown, as
it did in `make test` at c652da7.

    [coverage] 95 % covered: exit status 0, '[coverage] PASS': as expected
    [coverage] 85 % covered: exit status 1, '[coverage] FAIL: line coverage 85.03 % is below 90.0 %': as expected
    [coverage] a file left out: exit status 2, '[coverage] FAIL: rtl/queue/tt_queue.v has procedural code but no coverage point, so it was not simulated': as expected
    [coverage] an unparsed line: exit status 2, "[coverage] FAIL: .../an_unparsed_line.info:7674: unparsed line 'DA:oops'": as expected
    [coverage] no lcov file: exit status 2, '[coverage] FAIL: .../no_lcov_file.info is missing': as expected

## Planted receiver faults

To see the new frame checks fail, the RX_ER and length rules were taken
out of `tt_eth_rx.v` in a scratch clone of 6bb946b (no `had_error` set in
a frame, no `too_long`), and `top-control-errors` was run on it with
`run_top.py`. Both frames were executed and answered, and the run failed:

    [host] FAIL reply at 202.070 us with tag 0x00010009 to no command
    [host] FAIL reply at 222.126 us with tag 0x0001000b to no command
    [host] FAIL entry 10 (host[4] at 120 us, rx_error count, tag 0x0001000a): op 0 read packer.FCS_ERRORS at 0x5038: 0, expected 1
    [host] FAIL entry 12 (host[5] at 130 us, too_long count, tag 0x0001000c): op 0 read packer.FCS_ERRORS at 0x5038: 0, expected 2

A second plant in the same clone made the receiver take a ring slot
whether the ring had room or not (`have_slot` set to 1). The fifth packet
and the ARP request then overwrote a waiting slot instead of counting in
COMMAND_FULL, and the run failed:

    [host] FAIL ARP reply at 275.302 us to no request that expects one
    [host] FAIL entry 14 (host[7] at 180 us, fill 1, tag 0x0001000e): no reply
    [host] FAIL entry 20 (host[7] at 180 us, ring counts, tag 0x00010014): op 0 read packer.COMMAND_FULL at 0x504c: 0, expected 2

No fault was planted for the dropped reply.

## What was not checked

Branch, toggle and expression coverage were not measured. The figure
counts a line once any point on it was hit, so a line whose `if` was
only ever true still counts as covered. Each scenario ran with one seed.
A run that fails its own checks still adds its lines to the merged
figure, although the target then fails. An earlier record run at d30a5c3
had `top-control` failing in this way (a host frame that never reached
the pins, fixed in the testbench by 1f5a72d). Every run passed at c652da7.

## Release run at 31d98ea

`make coverage` in the release run ([release-1.0.md](release-1.0.md))
reached 2,745 of 2,794 lines, 98.25 %, with all 42 runs passing. The RTL
grew by the PHY reset count, the second flush pulse and the receiver's
start values. The 49 lines left are those listed above plus two new ones:

| file | lines | reason |
| --- | --- | --- |
| rtl/io/tt_resets.v | 93, 94 | The release of the PHY reset after 750,000 core cycles (10 ms). No scenario runs that long (the longest runs about 3 ms). `io-resets` runs the same count with 8 cycles. |

## Dead-time suppression at 03d3478

The scenario list now holds 55 scenarios, every one of `tests/cases/top/`
on `tt_top` except `top-standin` and `top-netlist-smoke`, which runs the
synthesized netlist. The eleven dead-time scenarios (`top-deadtime`,
`top-peak-deadtime`, `top-sustained-deadtime` and the eight
`top-deadtime-reset-*`) and the two later limit scenarios
(`top-trigger-wander`, `top-failover-lag-reply`) were added. The run came
from a clean clone of 03d3478 with this list:

    make coverage BUILD=<build folder> COVERAGE_JOBS=6

It took 11 minutes of wall time on the shared machine.

    [coverage] merging 55 coverage files into .../coverage/report/merged.dat
    [coverage] 49 uncovered lines listed in .../coverage/report/uncovered.txt
    [coverage] total 2864 of 2913 lines, 98.32 %, threshold 90.0 %

The figure is above the 90 % limit, but the target failed, because two
runs failed their own checks. `top-reset-core` and `top-reset-eth-rx`
stopped with

    [run_top] FAIL: host[1] starts 238122.7 ns after the core reset ends, not on the first RXC edge

Their first-cycle packet now starts at 240.155 us, 12 ns before the reset
in mid-traffic ends at 240.167 us, so it is checked against the power-up
reset. `make top-reset-core top-reset-eth-rx` on the plain model fails in
the same way at 03d3478, so the coverage build is not the cause. The
packet times in the two scenario files were placed from an earlier run and
were not moved here.

| file | covered | coverable | percent |
| --- | ---: | ---: | ---: |
| rtl/lane/tt_binner.v | 175 | 175 | 100.0 |
| rtl/regs/tt_regbus.v | 73 | 79 | 92.4 |
| rtl/regs/tt_sys_regs.v | 62 | 63 | 98.4 |
| rtl/queue/tt_queue.v | 143 | 144 | 99.3 |
| total | 2,864 | 2,913 | 98.3 |

Every line that dead-time suppression added is covered, in `tt_binner.v`
and in the group 6 decode of `tt_regbus.v`. The same runs merged without
the eleven dead-time scenarios also give 2,864 lines, because the register
sweep of `top-control` writes every DEAD_TIME and its traffic reaches every
binner line. Line coverage does not show whether a tag was suppressed,
which is left to the checks of the dead-time scenarios.

The 49 lines left differ from the release list as follows.

| file | lines | change |
| --- | --- | --- |
| rtl/lane/tt_calibration.v | 642 | the DECODE_ERRORS count of line 608, moved |
| rtl/regs/tt_regbus.v | 190 to 194, 203 | TIMEOUT, moved by the pipelined read-back, and the cancel of the block's stage at the time-out. Every block of `tt_top` answers. |
| rtl/link/tt_link_rx.v | 386, 387 | now covered, by `top-trigger-wander` |
| rtl/queue/tt_queue.v | 452 | newly uncovered: a read of the free queue offset 0x0C |
| rtl/regs/tt_sys_regs.v | 114 | newly uncovered: a write to a read-only system register |

Lines 452 and 114 are old lines that no run of this set reaches, as the
per-run counts show. Before the pipelined read-back every block decoded
the shared address of every access, so accesses to other blocks passed
through these default arms. Each block now sees only its own accesses, and
no scenario reads queue offset 0x0C or writes a read-only system register.
That cause was read from the RTL and not checked with a run.

## Release 1.1 run at 56e66cb

`make coverage` in the first release 1.1 run (clean clone of 56e66cb) gave
2,893 of 2,942 lines, 98.33 %, over the 55 scenarios, with every scenario
passing, the two reset scenarios included:

    [coverage] total 2893 of 2942 lines, 98.33 %, threshold 90.0 %
    [coverage] PASS
