# Dead-time suppression: unit test and top-level runs

The tests of dead-time suppression were written from the specification
(Timeslot binner, Dead-time suppression) and the binner registers, and run
on the dead-time RTL as it stood before its commit, on top of de8a6fa, with

    make -k -j4 binner-deadtime top-deadtime top-deadtime-all BUILD=build/h-tests/final

Every run passed. `binner-deadtime` took 12 s and `top-deadtime` 202 s,
of which about 20 s were simulation and the rest the build of the
Verilator model, which CI shares with the other top-level tests.

## Unit test

`binner-deadtime` runs `tests/unit/binner_deadtime/` on two seeds of its
random traffic. Both passed with every tag and every count exact.

    [binner-deadtime] photons 25880, kept 8335, suppressed 17545, restart drops 8 (1 were due)
    [binner-deadtime] at D 201, at D - 1 146, before L 2137, aliased by 2^20 units 265, refs inside 1327
    [binner-deadtime] accesses 1474, reads checked 844, clamped writes 23, input stopped 4838 cycles

The six errors that the run script plants into the reference were each
caught against the RTL, and 16 faults planted once into copies of the RTL
were all caught. Both lists are in the test's README.

## Top level

`top-deadtime` (CI) sets a different dead time on each of the 32 channels,
from 0 to 65,535 units. Bursts of hits 8 ns apart fall inside a 40 ns dead
time, bursts 12, 16 and 40 ns apart meet dead times of exactly 12, 16 and
40 ns, DEAD_TIME_22 changes from 80 to 200 units at 150 us and
SUPPRESSED_20 is cleared at 215 us. The counter clear at 118 us falls
inside the 5 us dead time of channel 26, and the reset of link 1 at
198 us inside the 16.4 us dead time of channel 9, whose next burst after
the relock is kept only because the relock cleared the state.

| scenario | tags required / optional / missing / received | SUPPRESSED, all channels | largest latency |
| --- | --- | --- | --- |
| top-deadtime | 3,042 / 1,692 / 448 / 4,286 | 668 | 49.8 us |
| top-peak-deadtime | 4,296 / 0 / 0 / 4,296 | 122 | 65.7 us |
| top-sustained-deadtime | 19,988 / 0 / 0 / 19,988 | 327 | 51.5 us |
| top-deadtime-reset-board | 3,106 / 1,973 / 932 / 4,147 | 20 | 51.6 us |
| top-deadtime-reset-core | 3,022 / 2,020 / 919 / 4,123 | 20 | 51.5 us |
| top-deadtime-reset-link0 | 5,622 / 68 / 54 / 5,636 | 852 | 51.6 us |
| top-deadtime-reset-link1 | 5,518 / 68 / 61 / 5,525 | 851 | 51.5 us |
| top-deadtime-reset-link2 | 5,389 / 125 / 109 / 5,405 | 855 | 51.4 us |
| top-deadtime-reset-link3 | 5,566 / 85 / 74 / 5,577 | 879 | 51.6 us |
| top-deadtime-reset-eth-tx | 2,816 / 2,683 / 436 / 5,063 | 861 | 51.5 us |
| top-deadtime-reset-eth-rx | 5,601 / 0 / 0 / 5,601 | 870 | 51.4 us |

No run had a mismatch, and every SUPPRESSED_n lay in the checker's range.
The two runs at the stated rates set dead times of 20 to 80 ns on every
channel. Their link and queue drop counters stayed at 0, and `rates.py`
reported

    [rates] largest latency from frame arrival: 65.57 us, from the hit slot: 65.67 us
    [rates] binner.SUPPRESSED by link or bank: 26, 35, 25, 36
    [rates] wire from 100.0 to 1050.0 us after the clear: 20.06 M records/s, 19.52 M tags/s, 681 Mb/s with headers, 326.0 words per packet over 58 packets
    [rates] binner.SUPPRESSED by link or bank: 79, 77, 88, 83

A core or board reset sets every dead time to 0, so only the two quiet
channels that the host writes after it suppress again (10 each). In the
core, board, eth_rx and eth_tx scenarios the packet that writes
DEAD_TIME_7 and DEAD_TIME_22 and reads DEAD_TIME_3 and SUPPRESSED_3 is
sampled on the first RXC edge after the reset ends: 5.3 ns after the core
reset (core and board), 8.0 ns after the eth_rx and the eth_tx reset. The
times of these packets were placed from the logs of a first run, as in
`runs/top-resets.md`, so a change of the reset timing makes the check
fail.

## Planted faults at the top level

`top-deadtime` was run once on a copy of the tree with the RTL's boundary
changed to suppress at t - L = D, and once with the model's boundary
changed the same way. Both failed.

    RTL:   [check] problem: binner.SUPPRESSED_13 = 40, the model suppresses 0..0
    model: [check] unexpected: slot 10010 channel 3 fine 93440 in epoch 0
    model: [check] problem: binner.SUPPRESSED_13 = 0, the model suppresses 40..40

## Clear deadline of the testbench

The first runs of `top-deadtime` stopped at 100 us with `no counter clear
on every chip`. The setup now reads the 64 binner registers at their reset
values and writes the scenario's dead times, so the host's traffic clear
left at 110 us, and the testbench gave up on the chips' clear at a fixed
100 us. Any scenario with more than about a dozen registers in its setup
stopped the same way. `run_top.py` now sets the deadline to 100 us plus
15 us for every setup frame.

| run | traffic clear | before | after |
| --- | --- | --- | --- |
| 24 setup writes, no binner register | 99.5 us | stopped at 100 us, every reply missing | pass |
| top-deadtime, 32 setup writes | 110.2 us | stopped at 100 us | pass |

## Not covered

* A link reset does not reset the binner, and no access is timed to the
  first cycle after it. The link scenarios read the binner registers right
  behind the reset command and write two dead times 2 us later.
* The register accesses of a first-cycle packet are made once the packet
  has been received. The block's own first cycle after a core reset is
  covered by the unit test.
* The checker cannot judge a photon within 100 us of a write that changes
  its channel's dead time, so the top level writes DEAD_TIME only for
  channels that are quiet then. A write into the hits of a busy channel is
  covered by the unit test alone.
* The reset scenarios leave out the commands dropped by a second core or
  eth_rx reset, which `top-reset-core` and `top-reset-eth-rx` carry and
  which fail on COMMAND_DROPS.
* With the chips' own dead time of 20 ns, the peak run suppressed only 122
  of its hits.
* `make coverage` and `netlist-smoke` were not run, and the new scenarios
  are not in the coverage list.
