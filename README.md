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
| [doc/pinout.rst](doc/pinout.rst) | pin, bank and clock plan |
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
check, and synthesizes the whole design and packs it for the device with
the real pinout. It closes with a `N passed, N failed` line.

| command | what it does | in CI |
| --- | --- | --- |
| `make test` | every registered test | yes |
| `make pnr` | synthesis and place and route of the whole design on four seeds side by side, crossing check, placement picture with a legend, bitstream of the main seed; fails unless every seed finishes within 120 minutes and meets every clock | no |
| `make top-all` | every top-level scenario outside CI (run with `-k -j3`); the groups below are also targets | no |
| `make top-faults` | sampler and forwarded-clock stops, skewed and late links, all links lost for 3 ms | no |
| `make top-resets` | each reset alone in mid-traffic with an access in its first cycle, three clears inside peaks, eth_tx held in reset for 300 us | no |
| `make top-rates` | 75 M hits/s peak, 20 M hits/s for 1 ms, the latency budget's worst case | no |
| `make top-lanes` | calibration swaps at k = 8, a stalling lane, drift tracking on a 300 ps ramp | no |
| `make top-checks` | the loss check's clear, reset, small-k and drift-ramp scenarios | no |
| `make top-crc-burst top-clock-stop top-dark top-false-lock` | the first fault scenarios | no |
| `make model` | the two Murphi models of the drain protocol (needs the `rumur` package) and the model's own tests | no |
| `make model-report` | DNL, INL and tag precision after calibration, with and without drift tracking | no |
| `make queue-overload` | four lanes far above the link rate through a long stall (fails, see known issues) | no |
| `make link-ooc ooc-decoder ooc-binner calibration-ooc ooc-queue ooc-eth io-ooc` | units placed and routed alone, a third above their clocks | no |
| `make io-ring` | the real I/O cells placed and routed on the pinout | no |

Build outputs go to `build/`, which may be a link to a cache folder. A
stage reruns when the content of its inputs changes.

## Status

Figures come from the run records named in the last column, each of which
names its commit. The CI figures are from `.ci/run` on a clean clone of
a47f198 (38 passed, 0 failed, 6.5 minutes with a place and route running
beside it). Every top-level scenario outside CI passes at aae45f9
([runs/top-sweep.md](runs/top-sweep.md)), and the place and route figures
come from a clean clone of 5f935bf. The commits after 5f935bf change no
RTL, constraint or flow script, only the checker, documents, run records
and make targets.

| target | state | figure | run |
| --- | --- | --- | --- |
| main path, four links, against the bit-exact model, with a CRC burst, a link reset, a drain stall and register traffic | met in CI | 6,828 tags received, 0 mismatches, 0 tags off their true time, 123 lost while a link hunted, drain stalls counted (STALLS 1,476) | `top-smoke` |
| control path at the top level | met in CI | ARP, every writable register of every block written, read back and restored, clamps, unmapped addresses, malformed and bad-FCS frames, every reply checked field by field, all tags matching | `top-control` |
| 75 M hits/s peak for 20 us inside 20 M hits/s | met | 4,493 tags, none dropped, largest latency 71.5 us (budget 81.7 us, limit 100 us), at most 1,109 tags past their hold, bank occupancy at most 383 | `top-peak`, [runs/top-rates.md](runs/top-rates.md) |
| 20 M hits/s for 1 ms with calibration swaps and drift tracking | met | 20,254 tags, 20.30 M records/s (drain capacity 29.9 M/s), 689 Mb/s on the wire (697 Mb/s at 20 M tags/s), largest latency 51.4 us | `top-sustained`, [runs/top-rates.md](runs/top-rates.md) |
| latency worst case: a 20 us skewed link fails during the peak | met | largest latency 71.3 us, the failed link relocks 13.2 us after its clock stop | `top-latency-worst`, [runs/top-rates.md](runs/top-rates.md) |
| calibration rebuilt and swapped at the top level | met | k = 8, G = 1,040: 141,468 tags exact, 3 or more rounds on all 32 channels, REBUILDS and SWAPS equal to the model, no stall, no loss; G = 8: STALL_CYCLES within the model's estimate | `top-cal-swap`, `top-cal-stall`, [runs/top-lanes.md](runs/top-lanes.md) |
| drift tracking and the reference share | met | 300 ps ramp: 39,153 tags exact, reference share 0.645 to 0.665 % per link (limit 1 %); model precision on that ramp 25.2 ps RMS tracked, 61.0 ps untracked | `top-drift`, [runs/top-lanes.md](runs/top-lanes.md), [runs/model-calibration.md](runs/model-calibration.md) |
| link faults: sampler stops of 10 us and 100 ns, forwarded-clock stop, CRC burst, 20 us skewed link, late links, all links lost for 3 ms | met | every tag at its true time, relock 6.0 to 16.1 us after the fault | `make top-faults`, [runs/top-link-faults.md](runs/top-link-faults.md) |
| each reset alone in mid-traffic, with an access in its first cycle | met | board, core, links 0 to 3, eth_tx and eth_rx: other tags exact, every loss counted or lost while hunting as specified | `make top-resets`, [runs/top-resets.md](runs/top-resets.md) |
| counter clears in mid-traffic | met | three clears inside 75 M hits/s peaks: 3,002 tags lost at the clears, FLUSHED 2,942 and the rest within the link and binner counts; epochs of 30 us pass | `top-mid-clear`, `top-clears-close`, [runs/top-clears.md](runs/top-clears.md) |
| eth_tx held in reset for 300 us | met | 4,779 tags lost, all counted (queue STALE 4,355, 415 in lost packets, packer STALE 9), no wrong slot | `top-eth-tx-hold`, [runs/top-resets.md](runs/top-resets.md) |
| unit tests written from the specification | met in CI | decoder, histogram spacings, CRC hunt from all 160 offsets, bank write, drift tracker schedule and floor, packer at a clear, MAC update, lock rules over all 16 values of coarse[19:16] | `unit-*`, `drift-smoke`, `packer-clear`, `mac-update`, `lock-rules` |
| drain protocol model-checked | met | 9.6 M and 8.1 M states, no error | [runs/murphi.md](runs/murphi.md), [doc/drain_protocol.rst](doc/drain_protocol.rst) |
| calibration figures (model) | reported | 22.2 ps RMS and 49 ps FWHM after calibration, DNL 0.085 LSB, INL 0.054 LSB at 250 ps bins | [runs/model-calibration.md](runs/model-calibration.md) |
| planted faults caught | met in CI | 10 counted rows caught, 2 rows shown equivalent and replaced | `mutations` |
| every port on its pin and I/O standard | met | 61 I/O on the pinout, checked against the Trellis database | `pinout-check`, [runs/io-ring.md](runs/io-ring.md) |
| each unit a third above its clock, alone | met | decoder 117.7 to 123.3 MHz, binner 109.5 to 112.6, calibration 116.8 to 125.4, queue 109.8 to 114.1 (memories on floorplan sites), packer 141.4 (seed 1), Ethernet TX 173.5 (seed 1), link receiver 140.7 to 154.7 (core, target 100) and 196.5 to 200.0 (link, target 166), each at the commit of its record | `runs/ooc-*.md`, [runs/top-link-faults.md](runs/top-link-faults.md) |
| whole design placed and routed, every clock constrained | met on all four seeds | clk_core 82.7 / 84.5 / 87.6 / 82.4 MHz (75), clk_eth_tx 154.6 to 176.3 (125), link clocks 152.8 to 203.6 (125), RGMII receive 151.0 to 186.5 (125), every seed finished within 52 minutes | [runs/pnr-5f935bf.md](runs/pnr-5f935bf.md) |
| utilization | within the device | 50,163 LUT/carry cells (60 %), 36,454 FF, 123 of 208 EBR, no multiplier | [runs/pnr-5f935bf.md](runs/pnr-5f935bf.md) |
| routed crossings below the shorter period | met | 1.09 to 4.26 ns against 8 ns on the four seeds | [runs/pnr-5f935bf.md](runs/pnr-5f935bf.md) |
| bitstream packs | met | ecppack on seed 1 | [runs/pnr-5f935bf.md](runs/pnr-5f935bf.md) |
| CI time | met | 6.5 minutes on 15 cores for 38 tests, at a47f198 | `.ci/run` |

## Known issues

Each entry says what is missed, not built or weak, and why.

1. **Hold time is not checked.** nextpnr-ecp5 reports no hold analysis, so
   no run shows hold on any clock.
2. **Interface timing is not budgeted.** nextpnr does not time IDDRX2F
   capture against the forwarded clock, so the 500 Mb/s link input rests on
   the ECLK_CENTERED input delay alone, and no timing budget with marked
   assumptions has been written for the links or RGMII.
3. **Crossings are bounded by the largest routed delay only.** Every
   crossing's largest routed delay is checked against the shorter clock
   period on every seed (`scripts/crossings.py`), which bounds Gray skew
   from above. No report lists the crossings by instance.
4. **Pinout differs from the plan.** Both links of a side share one bank
   (links 0 and 1 on bank 6, links 2 and 3 on bank 3) instead of one bank
   per chip on banks 7, 6, 2 and 3, because nextpnr-ecp5 0.11 gives the
   first edge clock of every bank ECLK0 and then needs CLKDIVF L0 or R0 for
   both banks of a side ([runs/io-ring.md](runs/io-ring.md)). Two chips per
   side on 2.5 V LVDS still holds.
5. **Thin clk_core margin.** At 5f935bf clk_core keeps 10 to 17 % over 75
   MHz on the four seeds (82.4 to 87.6 MHz), where each unit alone keeps
   a third. The worst core paths (register read-back, the calibration
   lane's issue logic, a queue bank's EBR read) spend most of their
   delay in routing. A memory floorplan (`make pnr
   FLOORPLAN=scripts/floorplan.py`) cuts the placed wire length by a
   third and the routing time, but moved clk_core by no more than the
   seeds differ, and the release run does not use it
   ([runs/pnr-floorplan.md](runs/pnr-floorplan.md)).
6. **Count slips of up to 5 slots pass.** The clock check catches every
   sampler stop of 24 ns or more. A stop of 1 to 5 sampler periods cannot
   be told from the uncertainty of one synchronized reading, and the
   link's later tags are then early by up to 20 ns.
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
10. **Latency margin at the limits of the budget.** The budget is 81.7 us
    with a 20 us skewed link. A live link lagging the full 40 us gives
    98.7 us, so one reply frame sent during such a peak (2.6 us) would
    break 100 us; that case has not been run. `top-smoke`'s short-packet
    phase (FLUSH_TIME 16, not an operating point of the specification)
    reached 78.7 us. That the drain keeps advancing within 2 us of a link
    failure cannot be seen from the stream, only that the link leaves the
    live set within 0.2 us.
11. **Checker slack.** `link.DROPS` counts items of every kind (71 to 88
    per link in a run that loses nothing), so the losses ahead of the lane
    are bounded, not counted exactly. Frames lost while a link hunts are
    not counted, as the specification allows. The stall estimate of the
    checker is approximate (16 cycles per swap of tolerance). A corrupted
    frame that passes the CRC by chance would break the comparison.
12. **Top-level coverage gaps.** No CI top-level scenario runs the drift
    tracker (`tests/top/recovery.py` cannot compute true tags with drift
    on). No top-level run sends RX_ER or over-long frames or fills the
    command ring. The first-cycle checks of the reset scenarios use
    measured times and Verilator's internal reset names, and the 300 us
    eth_tx hold is made by forcing the reset in the testbench, because the
    executor waits for the reply ring. After a link clear the chip model
    picks its reference words by its own count, which matters only with
    path drift and link clears together.
13. **No netlist simulation, coverage or four-state top run.** Verilator
    stops on the tristate MDIO pin of the netlist and the DP16KD model has
    no 36-bit shape. Line coverage has not been measured, and the
    four-state Icarus run from reset exists only for units.
14. **Primitive details taken from tool behaviour.** The IDDRX2F bit order,
    the ECLKSYNCB and CLKDIVF start-up sequence and the DP16KD pin use for
    the 2-bit and 18-bit shapes follow Yosys's and nextpnr's handling and
    public ECP5 code; the Lattice documents' own text could not be read
    here.
15. **Sizes over the plan's estimates.** One binner packs to about 1,700
    LUTs against about 600, one calibration lane to about 2,800 against
    2,200 and one link receiver to 1,536 against 1,100. The whole design
    fits (see utilization).
16. **Smaller weaknesses.** A link realigns in at most 173 us (hunt bound
    77 us against the plan's 68 us), inside 1 ms. Unmapped offsets inside
    the link block are not counted. A full command ring makes a command
    packet wait rather than drop its reply. The pipeline Murphi model took
    413 s under load against its 300 s limit. The binner assumes at most 8
    photons with one coarse count per lane and drops and counts beyond.
    Yosys warns about a loop variable shared by several processes in
    `tt_queue.v`, which has no effect on the logic. The out-of-context
    targets other than `ooc-queue` have no time limit per seed, so a
    placer that does not converge would hang them.
17. **Planted faults shown equivalent.** M10 (decoder admission limit) and
    M11 (handshake reset value) change nothing that the specification
    fixes; both stay listed in `tests/mutations/equivalent.csv` with their
    replacements.
