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
`top-smoke`, and every register in `top-control`), the planted-fault
check, the hold and crossing checks on planted cases, the crossing list
against the synthesized netlist, the four-state run from power-up, the
netlist models, and synthesizes the whole design and packs it for the
device with the real pinout. It closes with a `N passed, N failed` line.

| command | what it does | in CI |
| --- | --- | --- |
| `make test` | every registered test | yes |
| `make release` | the release run: `.ci/run`, then `make pnr` beside `top-all`, `coverage`, `netlist-smoke`, `fourstate`, `model` and every planted-fault row, with a summary in `build/release-run/` (about 50 minutes) | no |
| `make pnr` | synthesis and place and route of the whole design on four seeds side by side, hold check (`scripts/hold.py`), crossing check by instance (`scripts/crossings.py routed`), placement picture with a legend, bitstream of the main seed; fails unless every seed finishes within 120 minutes and meets every clock and hold | no |
| `make top-all` | every top-level scenario outside CI (run with `-k -j3`); the groups below are also targets | no |
| `make top-faults` | sampler and forwarded-clock stops, skewed and late links, all links lost for 3 ms | no |
| `make top-resets` | each reset alone in mid-traffic with an access in its first cycle, three clears inside peaks, eth_tx held in reset for 300 us | no |
| `make top-rates` | 75 M hits/s peak, 20 M hits/s for 1 ms, the latency budget's worst case | no |
| `make top-lanes` | calibration swaps at k = 8, a stalling lane, drift tracking on a 300 ps ramp | no |
| `make top-checks` | the loss check's clear, reset, small-k and drift-ramp scenarios | no |
| `make top-limits` | slips of 1 to 5 sampler periods, a live link 39 us behind S through the peak with a reply on the wire, failover of the link that holds C | no |
| `make coverage` | line coverage of the RTL over 42 top-level scenarios, fails below 90 % | no |
| `make netlist-smoke` | `top-smoke` on the synthesized netlist (about 15 minutes to build) | no |
| `make crossings-routed` | the crossing check on the seeds of the last `make pnr` | no |
| `make slot-review-bound` | first reference request after a slip against the slot check's bound | no |
| `make top-crc-burst top-clock-stop top-dark top-false-lock` | the first fault scenarios | no |
| `make model` | the two Murphi models of the drain protocol (needs the `rumur` package) and the model's own tests | no |
| `make model-report` | DNL, INL and tag precision after calibration, with and without drift tracking | no |
| `make queue-overload` | four lanes far above the link rate through a long stall (fails, see known issues) | no |
| `make link-ooc ooc-decoder ooc-binner calibration-ooc ooc-queue ooc-eth io-ooc` | units placed and routed alone, a third above their clocks, each seed stopped after 120 minutes | no |
| `make io-ring` | the real I/O cells placed and routed on the pinout, each seed stopped after 120 minutes | no |

Build outputs go to `build/`, which may be a link to a cache folder. A
stage reruns when the content of its inputs changes.

## Status: release 1.0

Release 1.0 is commit 31d98ea. Every run below comes from one clean clone
of that commit with an empty build folder, through `make release`
([runs/release-1.0.md](runs/release-1.0.md)): `.ci/run`, `make pnr` on
seeds 1 to 4, `make top-all`, `make coverage`, `make netlist-smoke`,
`make fourstate`, `make model` and every planted-fault row. Every step
passed. The commits after 31d98ea change only run records, documents and
the regenerated planted-fault table, not the RTL, constraints, flow
scripts or tests. Every target of the requirements is met, with the
weaknesses listed under known issues.

| target | state | figure | run |
| --- | --- | --- | --- |
| main path, four links, against the bit-exact model, with a CRC burst, a link reset, a drain stall and register traffic | met in CI | 6,828 tags received, 0 mismatches, 0 tags off their true time, 123 lost while a link hunted, STALLS 1,476 | `top-smoke` |
| control path at the top level | met in CI | ARP, every writable register written, read back and restored, clamps, unmapped addresses, malformed, bad-FCS, RX_ER and over-long frames, a full command ring, every reply checked field by field | `top-control`, `top-control-errors` |
| 75 M hits/s peak for 20 us inside 20 M hits/s | met | 4,493 tags, none dropped, largest latency 71.4 us (budget 81.7 us, limit 100 us) | `top-peak`, [runs/top-rates.md](runs/top-rates.md) |
| 20 M hits/s for 1 ms with calibration swaps and drift tracking | met | 20,254 tags, 20.30 M records/s (drain capacity 29.9 M/s), 689 Mb/s on the wire, largest latency 51.2 us | `top-sustained`, [runs/top-rates.md](runs/top-rates.md) |
| tags on the wire within 100 us | met | 71.4 us at the peak, 71.1 us when a 20 us skewed link fails in the peak, 91.4 us with a live link 39 us behind S through the peak and a 32-register reply on the wire | `top-peak`, `top-latency-worst`, `top-latency-limit`, [runs/top-limits.md](runs/top-limits.md) |
| the drain advances within 2 us of a link failure | met | 0.16 us for the link that holds C, under 0.05 us (the logging step) in every other fault scenario | `top-failover-lag`, `failover.py` in every fault run, [runs/top-limits.md](runs/top-limits.md) |
| a failed link drops only its own channels and realigns within 1 ms | met | sampler stops of 10 us and 100 ns, forwarded-clock stop, CRC burst, 20 us skewed link, late links, all links lost for 3 ms: every tag at its true time, relock 6.0 to 16.1 us after the fault (30.8 us for a link 39 us behind S) | `make top-faults`, [runs/top-link-faults.md](runs/top-link-faults.md) |
| count slips of 1 to 5 slots | met with drift tracking on | 1- and 2-slot slips taken down by the slot check 3.2 and 23.4 us after the stop (bound 74 us), 3 to 5 slots by the clock check within 0.08 us, every later tag at its true time | `top-chip-slip`, `unit-ref-slip`, [runs/top-limits.md](runs/top-limits.md), [runs/slot-check.md](runs/slot-check.md) |
| calibration rebuilt by code density and swapped without losing a tag | met | k = 8, G = 1,040: 141,468 tags exact, REBUILDS and SWAPS equal to the model, no loss; G = 8: STALL_CYCLES within the model's estimate | `top-cal-swap`, `top-cal-stall`, [runs/top-lanes.md](runs/top-lanes.md) |
| drift tracking under 1 % of live time | met | 300 ps ramp: 39,153 tags exact, reference share 0.644 to 0.664 % per link at 64 us; model precision on that ramp 25.2 ps RMS tracked, 61.0 ps untracked | `top-drift`, `top-drift-short` (CI), [runs/top-lanes.md](runs/top-lanes.md), [runs/model-calibration.md](runs/model-calibration.md) |
| DNL, INL and tag precision after calibration (model) | reported | 22.2 ps RMS and 49 ps FWHM, DNL 0.085 LSB, INL 0.054 LSB at 250 ps bins | [runs/model-calibration.md](runs/model-calibration.md) |
| each reset alone in mid-traffic, with an access in its first cycle | met | board, core, links 0 to 3, eth_tx and eth_rx: other tags exact, every loss counted or lost while hunting as specified; eth_tx held 300 us: 4,779 tags lost, all counted | `make top-resets`, [runs/top-resets.md](runs/top-resets.md) |
| counter clears in mid-traffic | met | three clears inside peaks: 3,002 tags lost, all counted or bounded | `top-mid-clear`, `top-clears-close`, [runs/top-clears.md](runs/top-clears.md) |
| drain protocol model-checked, each model within 5 minutes | met | 9.6 M states in 33 s and 3.5 M states in 31 s, no error; the cut pipeline model leaves out what [doc/drain_protocol.rst](doc/drain_protocol.rst) lists | `make model`, [runs/murphi.md](runs/murphi.md) |
| every clock met on the committed seed and the others | met on all four seeds | clk_core 86.3 / 86.1 / 79.3 / 86.2 MHz (75), clk_eth_tx 176.1 to 191.2 (125), link clocks 171.3 to 196.7 (125), RGMII receive 158.5 to 178.8 (125), no allow-fail option | `make pnr`, [runs/pnr-31d98ea.md](runs/pnr-31d98ea.md) |
| hold met on every clock | met on all four seeds | no violation on any clock with a hold endpoint, worst slack 0.228 ns (link 3 clock, seed 1, a DP16KD input) and 0.363 ns on clk_core; nextpnr's own check clean; planted pair caught | `make pnr` (`scripts/hold.py`), `hold-planted` (CI), [runs/hold.md](runs/hold.md) |
| every clock crossing listed, synchronized and bounded in the routed delays | met on all four seeds | 87 crossings by instance (572 first-stage registers, 27 dual-clock EBR), Gray skew at most 0.89 ns against 8 ns, synchronizer, handshake and reset arrivals at most 2.28 ns against 8 ns | `crossings-netlist`, `crossings-planted` (CI), `make pnr`, [doc/crossings.rst](doc/crossings.rst), [runs/crossings.md](runs/crossings.md) |
| each external interface has a timing budget with its assumed figures marked | met as hand budgets | link capture 0.33 ns each side, RGMII transmit 0.25 ns and receive 0.50 ns (with the receive data delay), trigger 15 ns; FPGA pin figures assumed | [doc/interface_timing.rst](doc/interface_timing.rst) |
| every port on its pin and I/O standard | met | 61 I/O on the pinout, checked against the Trellis database | `pinout-check`, [doc/pinout.rst](doc/pinout.rst) |
| 90 % of the RTL's lines covered by the testbench | met | 98.25 % (2,745 of 2,794 lines) over 42 scenarios, 49 lines left, each with its reason (96.4 % by the CI scenarios alone at c652da7) | `make coverage`, [runs/coverage.md](runs/coverage.md) |
| smoke test on the synthesized netlist | met | `top-smoke` on the `synth_ecp5 -nowidelut` netlist: 6,828 tags, 0 mismatches, the same figures as the RTL; a planted LUT fault is caught | `make netlist-smoke`, `netlist-models` and `netlist-cells` (CI), [runs/netlist-smoke.md](runs/netlist-smoke.md) |
| no unknown control output after reset (four-state, Icarus) | met in CI | no X or Z on any output after its domain's release, IDENTITY and every packer register read back without X; a planted missing reset fails | `fourstate`, `fourstate-planted`, `fourstate-counters`, [runs/fourstate.md](runs/fourstate.md) |
| bitstream packs | met | ecppack on seed 1 | `make pnr` |
| planted faults caught | met in CI | 10 counted rows caught at 31d98ea, 2 rows shown equivalent and replaced | `mutations`, `tests/mutations/results.csv` |
| floorplan | free placement kept | three region floorplans never got through placement, so no seed could be compared; the free placement meets every clock | [doc/floorplan.rst](doc/floorplan.rst), [runs/pnr-floorplan-regions.md](runs/pnr-floorplan-regions.md) |
| utilization | within the device | 50,531 LUT/carry cells (60 %), 36,651 FF, 123 of 208 EBR, no multiplier | [runs/pnr-31d98ea.md](runs/pnr-31d98ea.md) |
| CI time | met | 5.5 minutes on 15 cores for 50 tests | `.ci/run` in the release run |

## Known issues

Each entry says what is missed, not built or weak, and why.

1. **Thin clk_core margin.** At 31d98ea clk_core keeps 5.7 to 15.1 % over 75
   MHz on the four seeds (79.3 to 86.3 MHz), where each unit alone keeps a
   third. The worst core paths are the register read-back, the core reset into a
   queue bank's read pointer enable and the calibration lane's issue
   logic, and they spend most of their delay in routing (on seed 3, 10.9
   of 12.6 ns). Four floorplans
   were tried to shorten them: memories fixed on sites, which moved
   clk_core by no more than the seeds differ, then tight regions and side
   regions with the static placer and tight regions with the HeAP placer,
   none of which got through placement. The release keeps the free
   placement ([doc/floorplan.rst](doc/floorplan.rst)). Each unit alone
   still keeps a third, so the margin is lost in the routes between units
   across the die.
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
   is updated.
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
   edge gets false take-downs, which SLIPS shows. At the top level only
   1- and 2-slot slips reach the slot check, because the clock check
   catches the 3- to 5-slot stops first, so the slot check for 3 to 5
   slots is seen in `unit-ref-slip` only. A reference frame that passes
   the CRC by chance with a wrong count costs one take-down.
7. **A lane more than 23 us late after a clear never joins C.** Its mark
   stays more than 5,750 slots below S, so its tags are dropped as late.
   The specification's skew allowance is 20 us, and no scenario lags more.
   A chip that lags by more than its own relock time can also leave two
   restart frames in flight that the lane cannot tell apart.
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
    it stays joined; 40 us would add about 1 us. A failure of the lagging
    link together with a reply frame on the wire was not run. Failovers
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
    After a link clear the chip model picks its reference words by its own
    count, which matters only with path drift and link clears together.
13. **Netlist and four-state runs are narrow.** The netlist run is
    zero-delay and before placement, is built with `--x-initial fast` and
    `-O1` (the RTL flags did not finish compiling in 83 minutes), has no
    reset probes and stays outside CI, because its build takes about 15
    minutes. In the four-state run an `if` or `case` on X takes a known
    branch in Icarus, 235 data-path registers are still X at the end
    because no hit flows, and the chip model answers no reference request.
14. **Primitive details taken from tool behaviour.** The IDDRX2F bit order,
    the ECLKSYNCB and CLKDIVF start-up sequence and the DP16KD pin use for
    the 2-bit, 18-bit and 36-bit shapes (also in the netlist model of
    DP16KD) follow Yosys's and nextpnr's handling and public ECP5 code; the
    Lattice documents' own text could not be read here.
15. **Sizes over the plan's estimates.** One binner packs to about 1,700
    LUTs against about 600, one calibration lane to about 2,800 against
    2,200 and one link receiver to 1,560 against 1,100. The whole design
    fits (see utilization).
16. **Smaller weaknesses.** A link realigns in at most 173 us (hunt bound
    77 us against the plan's 68 us), inside 1 ms. Unmapped offsets inside
    the link block are not counted. The pipeline Murphi model leaves out a
    lane event in the cycle of a step of S or a packer stall, and keeps its
    stale drops off, because with them on at STALE 1 a copy without the
    block passes too. The binner assumes at most 8 photons with one coarse
    count per lane and drops and counts beyond. A calibration CONTROL
    write also sets freeze from bit 0, so you write 0x3 to clear the
    counters of a frozen lane. Frames of up to 2,047 bytes are accepted.
    HIST_DATA and TABLE_DATA have no reset. The link hold asserted again
    from HOLD_RELEASE (review row 46) has no directed test. `ooc-queue`
    now waits up to 120 minutes for a seed. The PHY reset lasts 10 ms,
    which the PHY's data sheet must confirm.
17. **Planted faults shown equivalent.** M10 (decoder admission limit) and
    M11 (handshake reset value) change nothing that the specification
    fixes; both stay listed in `tests/mutations/equivalent.csv` with their
    replacements.
