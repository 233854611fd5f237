# Photon time-tag unit

FPGA image of a QKD receiver's 32-channel photon time-tag unit on an
LFE5U-85F, speed grade 7, CABGA554. Four front-end chips send hit frames
over LVDS links. The FPGA decodes each 128-bit sample word into four edges,
calibrates them by code density, tracks drift with reference pulses, bins
the tags into 4 ns timeslots, merges the four links in slot order and sends
the stream as 32-bit records over UDP on RGMII.

| document | contents |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | behaviour, sizes, rates and the latency budget |
| [doc/interface.rst](doc/interface.rst) | pins, link frame, records, packets, registers, control packets |
| [doc/microarchitecture.rst](doc/microarchitecture.rst) | streams between units and the arithmetic the RTL and model share |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/drain_protocol.rst](doc/drain_protocol.rst) | the model-checked queue and drain rules |
| [doc/pinout.rst](doc/pinout.rst) | pin and bank plan, clock plan, reset plan |
| [doc/interface_timing.rst](doc/interface_timing.rst) | timing budget of every external interface |
| [doc/crossings.rst](doc/crossings.rst) | every clock-domain crossing by instance, bound and routed figure |
| [doc/floorplan.rst](doc/floorplan.rst) | placement of the release image and the floorplans tried |
| [model/README.md](model/README.md) | bit-exact model, front-end model, scenarios |
| [tests/top/README.rst](tests/top/README.rst) | top-level Verilator testbench |
| [runs/](runs/) | run records of every run that decided something |

## Building and testing

The flow uses Yosys (`synth_ecp5 -nowidelut`), nextpnr-ecp5, ecppack,
Verilator, Icarus and Python 3 with NumPy. The test command, which CI runs
through `.ci/run` on a clean clone, is

    make test

It lints the RTL, runs the unit tests, the tests written from the
specification, the top-level testbench against the bit-exact model (with
a CRC burst, a link reset, a drain stall and register traffic in
`top-smoke`, every register in `top-control`, and counter clears of a
chip whose frames lag in `top-clear-lag-*`), the planted-fault
check, the hold and crossing checks on planted cases, the crossing list
against the synthesized netlist, the four-state run from power-up, the
netlist models, and synthesizes the whole design and packs it for the
device with the real pinout. It closes with a `N passed, N failed` line.

| command | what it does | in CI |
| --- | --- | --- |
| `make test` | every registered test | yes |
| `make release` | the release run: `.ci/run`, then `make pnr` beside `top-all`, `coverage`, `netlist-smoke`, `fourstate`, `growth-check`, `model` and every planted-fault row, with a summary in `build/release-run/` (about 60 minutes) | no |
| `make pnr` | synthesis and place and route of the whole design on four seeds side by side, hold check and the worst 20 setup paths of every clock by unit (`scripts/hold.py`), crossing check by instance (`scripts/crossings.py routed`), unit sizes against `runs/size-baseline-design.csv`, placement picture with a legend, bitstream of the main seed; fails unless every seed finishes within 120 minutes, meets every clock and hold and keeps the binner and register unit within a tenth | no |
| `make top-all` | every top-level scenario outside CI (run with `-k -j3`); the groups below are also targets | no |
| `make top-faults` | sampler and forwarded-clock stops, skewed and late links, all links lost for 3 ms | no |
| `make top-resets` | each reset alone in mid-traffic with an access in its first cycle, three clears inside peaks, eth_tx held in reset for 300 us | no |
| `make top-rates` | 75 M hits/s peak, 20 M hits/s for 1 ms, the latency budget's worst case | no |
| `make top-lanes` | calibration swaps at k = 8, a stalling lane, drift tracking on a 300 ps ramp | no |
| `make top-checks` | the loss check's clear, reset, small-k and drift-ramp scenarios | no |
| `make top-limits` | slips of 1 to 5 sampler periods, a live link 39 us behind S through the peak with a reply on the wire, failover of the link that holds C, a trigger edge on a sampler edge, a failure of the lagging link while a reply is on the wire | no |
| `make top-deadtime-all` | the 75 M hits/s peak and 20 M hits/s for 1 ms with dead times on every channel, each reset alone in mid-traffic with dead times on and a binner register access in its first cycle | no |
| `make coverage` | line coverage of the RTL over 60 top-level scenarios, fails below 90 % | no |
| `make unit-size growth-check` | the binner and the register unit synthesized and packed alone, checked against `runs/size-baseline.csv` (a tenth in LUT cells and EBR) | no |
| `make netlist-smoke` | `top-smoke` on the synthesized netlist (about 15 minutes to build) | no |
| `make crossings-routed` | the crossing check on the seeds of the last `make pnr` | no |
| `make slot-review-bound` | first reference request after a slip against the slot check's bound | no |
| `make top-crc-burst top-clock-stop top-dark top-false-lock` | the first fault scenarios | no |
| `make model` | the two Murphi models of the drain protocol and the model of the restart count (needs the `rumur` package), and the model's own tests | no |
| `make model-report` | DNL, INL and tag precision after calibration, with and without drift tracking | no |
| `make queue-overload` | four lanes far above the link rate through a long stall (fails, see known issues) | no |
| `make link-ooc ooc-decoder ooc-binner calibration-ooc ooc-queue ooc-eth io-ooc` | units placed and routed alone, a third above their clocks, each seed stopped after 120 minutes | no |
| `make io-ring` | the real I/O cells placed and routed on the pinout, each seed stopped after 120 minutes | no |

Build outputs go to `build/`, which may be a link to a cache folder. A
stage reruns when the content of its inputs changes.

## Status: release 1.2

Release 1.2 is commit 4ff9e00. It mends the lane's count of restart
frames, which let tags of an earlier time base into the new stream when a
chip's frames lagged: four or more clears outstanding, a clear that found
a link down, hunting or relocking, and a clear shortly before a core reset
([runs/restart-count.md](runs/restart-count.md)). Every step of
`make release` passed in one clean clone of 4ff9e00 with an empty build
folder ([runs/release-1.2.md](runs/release-1.2.md)): `.ci/run`,
`make pnr` on seeds 1 to 4, `make top-all`, `make coverage`,
`make netlist-smoke`, `make fourstate`, `make growth-check`, `make model`
and every planted-fault row. The place and route is recorded in
[runs/pnr-4ff9e00.md](runs/pnr-4ff9e00.md). The commits after 4ff9e00
change only run records, documents and the `top-drift-short` scenario,
which now also reads WITHHELD_k back after a write clears it and runs in
CI; no RTL changed. Every target of the requirements
is met, with the weaknesses listed under known issues.

The figures below were read from the 4ff9e00 run, except the drift
reference share, the calibration counts and the model's DNL, INL and
precision, which come from the release 1.1 runs of the same scenarios;
those scenarios passed again in the 4ff9e00 run. The latency and rate
figures are the same as in release 1.1.

| target | state | figure | run |
| --- | --- | --- | --- |
| main path, four links, against the bit-exact model, with a CRC burst, a link reset, a drain stall and register traffic | met in CI | 6,820 tags received, 0 mismatches, 124 optional tags lost while a link hunted | `top-smoke` |
| control path at the top level | met in CI | ARP, every writable register written, read back and restored (the binner blocks included), clamps, unmapped addresses, malformed, bad-FCS, RX_ER and over-long frames, a full command ring, every reply checked field by field | `top-control`, `top-control-errors` |
| 75 M hits/s peak for 20 us inside 20 M hits/s | met | 4,493 tags, none dropped, largest latency 71.35 us (limit 100 us); with dead times on every channel 4,296 tags, 65.57 us | `top-peak`, `top-peak-deadtime`, [runs/top-rates.md](runs/top-rates.md) |
| 20 M hits/s for 1 ms with calibration swaps and drift tracking | met | largest latency 51.24 us; with dead times on every channel 19,988 tags, 20.06 M records/s, 51.44 us | `top-sustained`, `top-sustained-deadtime` |
| tags on the wire within 100 us | met | 71.35 us at the peak, 91.45 us with a live link 39 us behind S through the peak and a 32-register reply on the wire, 91.45 us when that link fails with a reply on the wire | `top-peak`, `top-latency-limit`, `top-failover-lag-reply`, [runs/top-limits.md](runs/top-limits.md) |
| the drain advances within 2 us of a link failure | met | 0.17 us for the link that holds C, under 0.05 us (the logging step) in every other fault scenario | `top-failover-lag`, `failover.py` in every fault run |
| a failed link drops only its own channels and realigns within 1 ms | met | sampler and forwarded-clock stops, CRC burst, skewed and late links, all links lost for 3 ms: every tag at its true time | `make top-faults`, [runs/top-link-faults.md](runs/top-link-faults.md) |
| count slips of 1 to 5 slots | met with drift tracking on | taken down by the slot check or the clock check; a trigger edge on a sampler edge gives the take-downs the specification states | `top-chip-slip`, `top-trigger-wander`, `unit-ref-slip`, [runs/slot-check.md](runs/slot-check.md) |
| calibration rebuilt by code density and swapped without losing a tag | met | REBUILDS and SWAPS equal to the model, no loss | `top-cal-swap`, `top-cal-stall`, [runs/top-lanes.md](runs/top-lanes.md) |
| drift tracking under 1 % of live time | met | reference share 0.644 to 0.664 % per link at 64 us | `top-drift`, `top-drift-short` (CI), [runs/top-lanes.md](runs/top-lanes.md) |
| DNL, INL and tag precision after calibration (model) | reported | 22.2 ps RMS and 49 ps FWHM, DNL 0.085 LSB, INL 0.054 LSB at 250 ps bins | [runs/model-calibration.md](runs/model-calibration.md) |
| per-channel dead-time suppression with counts of suppressed hits | met | rule, clamps, counts, clears, age and access timing against a full-width reference; at the top level 32 different dead times, writes and clears in mid-traffic, a counter clear and a link reset inside a dead time: 4,286 tags and every SUPPRESSED count against the model | `binner-deadtime`, `top-deadtime` (CI), `make top-deadtime-all`, [runs/dead-time-tests.md](runs/dead-time-tests.md) |
| dead-time change grows the binner and the register map by no more than a tenth | met | binner 1,675 to 1,779 LUT cells alone (+6.2 %), 1,671 to 1,779 in the whole design (+6.1 to +6.5 %); register bus and control 1,112 to 1,173 alone (+5.5 %), 997 to 1,066 in the whole design (+6.9 %); no EBR | `growth-check`, `make pnr`, [runs/size-baseline.md](runs/size-baseline.md), [runs/pnr-4ff9e00.md](runs/pnr-4ff9e00.md) |
| closed again on the same pins | met | `constraints/tt.lpf` unchanged since release 1.0 | `pinout-check`, [runs/release-1.2.md](runs/release-1.2.md) |
| each reset alone in mid-traffic, with an access in its first cycle | met | board, core, links 0 to 3, eth_tx and eth_rx, with dead times off and on | `make top-resets`, `make top-deadtime-all`, [runs/top-resets.md](runs/top-resets.md) |
| counter clears in mid-traffic | met | three clears inside peaks, every loss counted or bounded; with a chip lagging up to 20 us, four clears outstanding, four in one packet, a clear that finds the link unlocked and one before a core reset leave no old tag in the new stream and take no link down | `top-mid-clear`, `top-clears-close`, `top-clear-lag-four`, `-packet`, `-relock`, `-core`, `-hunt` (CI), `link-restart-count` (CI), [runs/top-clears.md](runs/top-clears.md), [runs/restart-count.md](runs/restart-count.md) |
| drain protocol and restart count model-checked, each model within 5 minutes | met | 9.6 M states in 18 s and 3.5 M states in 21 s for the drain, 1,860 states for the restart count, no error; every rule turned off fails | `make model`, `make murphi-mutants`, [runs/murphi.md](runs/murphi.md) |
| every clock met on the committed seed and the others | met on all four seeds | clk_core 87.8 / 89.0 / 89.5 / 96.3 MHz (75; release 1.1 89.2 / 94.5 / 84.5 / 97.0); clk_eth_tx 146.2 to 200.6, link clocks 165.3 to 197.5, RGMII receive 158.0 to 185.6 (125); no allow-fail option | `make pnr`, [runs/pnr-4ff9e00.md](runs/pnr-4ff9e00.md), [runs/pnr-clk-core.md](runs/pnr-clk-core.md) |
| hold met on every clock | met on all four seeds | no violation, worst slack 0.228 ns (link 0 clock, seed 3), 0.394 ns on clk_core; nextpnr's own check clean | `make pnr` (`scripts/hold.py`), `hold-planted` (CI), [runs/hold.md](runs/hold.md) |
| every clock crossing listed, synchronized and bounded in the routed delays | met on all four seeds | 87 crossings by instance, the PLL LOCK bit now through a two-flop synchronizer, Gray skew at most 1.01 ns against 8 ns | `crossings-netlist`, `crossings-planted` (CI), `make pnr`, [doc/crossings.rst](doc/crossings.rst) |
| each external interface has a timing budget with its assumed figures marked | met as hand budgets | link capture, RGMII both ways, trigger; FPGA pin figures assumed | [doc/interface_timing.rst](doc/interface_timing.rst) |
| every port on its pin and I/O standard | met | 61 I/O on the pinout, checked against the Trellis database | `pinout-check`, [doc/pinout.rst](doc/pinout.rst) |
| 90 % of the RTL's lines covered by the testbench | met | 98.33 % (2,888 of 2,937 lines) over 60 scenarios, every dead-time line covered | `make coverage`, [runs/coverage.md](runs/coverage.md) |
| smoke test on the synthesized netlist | met | `top-smoke` on the `synth_ecp5 -nowidelut` netlist: 6,820 tags, 0 mismatches | `make netlist-smoke`, `netlist-models` and `netlist-cells` (CI), [runs/netlist-smoke.md](runs/netlist-smoke.md) |
| no unknown control output after reset (four-state, Icarus) | met in CI | no X or Z on any output after its domain's release, every packer and binner register read back without X; planted missing resets fail | `fourstate`, `fourstate-planted`, `fourstate-counters`, [runs/fourstate.md](runs/fourstate.md) |
| bitstream packs | met | ecppack on seed 1 | `make pnr` |
| planted faults caught | met in CI | 23 counted rows caught, ten of them on the dead-time lines and three on the restart count; M10, M11 and M15 shown equivalent and replaced | `mutations`, `tests/mutations/results.csv` |
| floorplan | free placement kept | three region floorplans never got through placement; the free placement meets every clock | [doc/floorplan.rst](doc/floorplan.rst) |
| utilization | within the device | 51,025 LUT/carry cells (61 %), 38,309 FF, 123 of 208 EBR, no multiplier | [runs/pnr-4ff9e00.md](runs/pnr-4ff9e00.md) |
| CI time | met | 2.1 minutes on 15 cores for 62 tests (6.5 minutes for 55 under more load in release 1.1) | `.ci/run` in the release run |

## Known issues

Each entry says what is missed, not built or weak, and why.

1. **clk_core margin rests on routing inside the queue and the lanes.**
   At 4ff9e00 clk_core keeps 87.8, 89.0, 89.5 and 96.3 MHz on the four
   seeds (17.1 to 28.4 %), at least the 10 % asked for. The register
   read-back, the core reset fan-out and the calibration issue logic are
   not among the ten worst paths of any seed
   ([runs/pnr-clk-core.md](runs/pnr-clk-core.md)). The worst paths lie
   inside the queue (the drain's pick into a bank, a bank's memory into its
   head registers) and a decoder's output queue, with most of their delay
   in routing. One seed of the run at 0e1d03e fell to 81.4 MHz on the bank
   occupancy before that path was cut. On seed 4 seven of the ten worst
   run from bus stage 12's address into lane 0 binner's count RAM write
   enables (2.95 ns of slack), because the placer put the stage nearer the
   bus than the binner; seed 4 of release 1.1 had the same kind of path
   into binner 3. Cutting it needs another full run and was left. The
   calibration lane's decision registers take the decoder's `in_valid`
   and `in_channel` through about five LUT levels, which no run has shown
   near the top. The free placement is kept
   ([doc/floorplan.rst](doc/floorplan.rst)).
2. **Hold is timed inside each clock only.** `scripts/hold.py` times every
   register hold path of each clock with OpenSTA from nextpnr's SDF. The
   skew of the global clock network is taken as zero, because no delay
   data exists for it, so it must fit in the worst slack. Pad paths, the
   IDDRX2F edge clock and paths between clocks are not timed, and the
   IOLOGIC cells carry nextpnr's fixed values. nextpnr's own hold check
   misses most of a clock delayed in the fabric ([runs/hold.md](runs/hold.md)).
3. **Interface budgets rest on assumed figures.** The ECP5 data sheet's
   DDR and sysIO tables could not be read here, so the FPGA pin figures
   are assumed or taken from a technical note's example, and no tool
   times the pins. The board must hold the skew limits of
   [doc/interface_timing.rst](doc/interface_timing.rst) and keep each
   reference request 0.60 to 2.00 ns from the chip's sampler edges, which
   no tool checks. MDC is held low and MDIO is never driven, because the
   design has no management block.
4. **Crossing list limits.** The EBR write-to-read timing across clocks
   and the spacing of toggle events are not timed. The list matches Yosys
   net names, so an RTL change can fail `crossings-netlist` until the list
   is updated. The reset copies release on their asynchronous set input
   one edge after `core_reset`, and no run shows that nextpnr times that
   release (recovery) path.
5. **Pinout differs from the plan.** Both links of a side share one bank
   (links 0 and 1 on bank 6, links 2 and 3 on bank 3) instead of one bank
   per chip on banks 7, 6, 2 and 3, because nextpnr-ecp5 0.11 gives the
   first edge clock of every bank ECLK0 and then needs CLKDIVF L0 or R0 for
   both banks of a side ([runs/io-ring.md](runs/io-ring.md)). Two chips per
   side on 2.5 V LVDS still holds.
6. **Count slips that the slot check cannot see.** With drift tracking off
   nothing catches a slip of 1 to 5 slots. With it on, a slip before the
   first reference after a core reset or global clear is learned into the
   gap, two equal slips inside one relock window are taken for a wrongly
   learned gap, and a board whose trigger edge wanders across a sampler
   edge gets false take-downs, which SLIPS shows (`top-trigger-wander`:
   14 requests, 7 changes of the gap read, 5 take-downs, SLIPS 5, the
   other links exact). At the top level only
   1- and 2-slot slips reach the slot check, because the clock check
   catches the 3- to 5-slot stops first, so the slot check for 3 to 5
   slots is seen in `unit-ref-slip` only. A reference frame that passes
   the CRC by chance with a wrong count costs one take-down.
7. **A lane more than 23 us late after a clear never joins C.** Its mark
   stays more than 5,750 slots below S, so its tags are dropped as late.
   The specification's skew allowance is 20 us, and no scenario lags more.
   Restart frames still in flight are told apart by the lane's count of
   every clear of its chip, for any number of clears inside the 42 us
   restart limit (specification, Counter clears; item 19).
8. **Start-up takes about 73 us.** The power-up clear finds no link
   locked, so every first link clear waits the 42 us restart limit before
   it goes out, and the host's traffic clear follows at about 73 us.
9. **`queue-overload` fails as written.** Its 6,000-cycle quiet end is
   shorter than the 25,000 slots that the rules let an entry wait at 2.4
   times the link rate, so entries are still held when it reads the
   counters. No wrong slot leaves. `queue-window` runs the same overload
   with a long quiet end and passes ([doc/drain_protocol.rst](doc/drain_protocol.rst)).
10. **Latency limit run at a 39 us lag.** `top-latency-limit` holds the
    lagging link at 39.0 us, just inside the 40 us liveness limit, so that
    it stays joined; 40 us would add about 1 us. The failure of the
    lagging link with a reply on the wire (`top-failover-lag-reply`) meets
    the reply after the worst tag has left, because a reply only goes out
    between data packets (91.45 us, failover under 0.05 us). Failovers
    under 50 ns are given as a bound, not a figure.
11. **Checker slack.** `link.DROPS` counts items of every kind (71 to 88
    per link in a run that loses nothing), so the losses ahead of the lane
    are bounded, not counted exactly. Frames lost while a link hunts are
    not counted, as the specification allows. The stall estimate of the
    checker is approximate (16 cycles per swap of tolerance). With drift
    tracking on, the true-time check allows 1 ns, so it catches slot
    errors but leaves fine time to the model check. The checker fails a
    scenario with both an eth_tx hold and an eth_tx reset, and a packet
    lost at the start of a stream, so no scenario has them.
12. **Top-level coverage gaps.** Branch and toggle coverage are not
    measured, and each scenario runs with one seed. No frame carries RX_ER
    or a bad byte in its preamble. The first-cycle checks of the reset
    scenarios use measured times and Verilator's internal reset names, and
    the 300 us eth_tx hold is made by forcing the reset in the testbench.
    The first-cycle times of `top-reset-core` and `top-reset-eth-rx` had
    to be moved when the bus and the reset copies added cycles, and they
    are measured from `core_reset`, one edge before the units leave reset.
    After a link clear the chip model picks its reference words by its own
    count, which matters only with path drift and link clears together.
13. **Netlist and four-state runs are narrow.** The netlist run is
    zero-delay and before placement, is built with `--x-initial fast` and
    `-O1` (the RTL flags did not finish compiling in 83 minutes), has no
    reset probes and stays outside CI, because its build takes about 15
    minutes. In the four-state run an `if` or `case` on X takes a known
    branch in Icarus, 235 data-path registers are still X at the end
    because no hit flows, and the chip model answers no reference request.
    It sends no photon to the binners, so the dead-time rule never judges
    a tag there, and two more calibration registers per lane stay X until
    the first hit.
14. **Primitive details taken from tool behaviour.** The IDDRX2F bit order,
    the ECLKSYNCB and CLKDIVF start-up sequence and the DP16KD pin use for
    the 2-bit, 18-bit and 36-bit shapes (also in the netlist model of
    DP16KD) follow Yosys's and nextpnr's handling and public ECP5 code; the
    Lattice documents' own text could not be read here.
15. **Sizes over the plan's estimates.** One binner packs to 1,779 LUT
    cells with dead-time suppression against the plan's 600 LUTs, one
    calibration lane to about 2,800 against 2,200 and one link receiver to
    1,560 against 1,100. The register bus stages add about 1,300 FFs. The
    whole design fits (see utilization). The unit sizes of the whole
    design depend on Yosys's cell names, so a change can move a few cells
    between units (the control unit's part moved by 12 with no change).
16. **Smaller weaknesses.** A link realigns in at most 173 us (hunt bound
    77 us against the plan's 68 us), inside 1 ms. Unmapped offsets inside
    the link block are not counted. The pipeline Murphi model leaves out a
    lane event in the cycle of a step of S or a packer stall, and keeps its
    stale drops off, because with them on at STALE 1 a copy without the
    block passes too. The binner assumes at most 8 photons with one coarse
    count per lane and drops and counts beyond. A calibration CONTROL
    write also sets freeze from bit 0, so you write 0x3 to clear the
    counters of a frozen lane. Frames of up to 2,047 bytes are accepted.
    HIST_DATA and TABLE_DATA have no reset. `ooc-queue`
    now waits up to 120 minutes for a seed. The PHY reset lasts 10 ms,
    which the PHY's data sheet must confirm.
17. **Planted faults shown equivalent.** M10 (decoder admission limit),
    M11 (handshake reset value) and M15 (the reset value of the binner's
    age mark) change nothing that the specification fixes; they stay
    listed in `tests/mutations/equivalent.csv` with their replacements.
18. **Dead-time limits.** The rule follows lane order, so a tag that
    reaches the binner before an earlier hit of its channel can move the
    end of the dead time by up to 47 units (11.75 ns). The range ends at
    16.38 us, which some free-running InGaAs detectors exceed. The
    top-level checker cannot judge a photon within 100 us of a DEAD_TIME
    change on its channel, so a write under traffic is tested in
    `binner-deadtime` only. SUPPRESSED has no read-and-clear alias, so you
    take differences between reads. The drift and count clears rely on
    distributed RAM entries set at configuration and never written, which
    an upset would not repair. `top-peak-deadtime` suppresses few hits
    (122), because the chip model spaces each channel's hits at least 20 ns
    apart.
19. **Restart frames lost in a hunt cost time.** The lane counts every
    clear of its chip, so a restart frame lost while the link is down or
    hunting keeps the count one too high. The relocked lane then joins only
    through its link clear after the restart limit of the latest clear,
    and it holds global clears until that limit: up to 42 us late, 27.8 us
    in `top-clear-lag-hunt`. Two counter clear requests inside one hold
    give one clear. After a core reset no lane ends its wait before the
    limit of the reset's global clear, which start-up already waited for
    (issue 8). The top-level checker counts the restart frames due at the
    pins from the frame log and the lock LED, not the reader's own reads,
    and the restart count model has one link, so the holds of other lanes
    and the register delays of `exact` and `clear_hold` are left out
    ([runs/restart-count.md](runs/restart-count.md)).
20. **No test shows a write clearing PULSES_k.** With the statement that
    clears PULSES_k on a write deleted from the drift tracker,
    `drift-smoke`, `top-drift-short`, `top-control` and `top-smoke` all
    pass (a probe on ad76bef). The counts are read only before any write,
    or by the read in the write's own packet, which accepts 0 to 64.
    WITHHELD_k is read as 0 after its clear in `top-drift-short`.
