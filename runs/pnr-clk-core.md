# clk_core margin: register read-back, reset copies, calibration issue logic

Release 1.0 met clk_core (75 MHz) with 79.3 to 86.3 MHz on the four seeds
([pnr-31d98ea.md](pnr-31d98ea.md)), while each unit alone keeps a third. Its
worst core paths belonged to three families, each a single cycle across
the die with most of its delay in routing:

    Info:   clk-to-q  0.46  0.46 Source regbus.reg_addr_TRELLIS_FF_Q_6.Q
    Info:      setup  0.00 11.59 Source drift.reg_rdata_TRELLIS_FF_Q_8.DI
    Info: 1.50 ns logic, 10.09 ns routing                      (seed 1)

    Info:   clk-to-q  0.46  0.46 Source core_reset_TRELLIS_FF_Q.Q
    Info:      setup  0.00 12.61 Source queue.bank[1].lane_bank.read_pointer_TRELLIS_FF_Q_12.CE
    Info: 1.71 ns logic, 10.90 ns routing                      (seed 3)

and the calibration lane's hold and issue decision (12.68 ns, 11.18 ns of
routing, in a trial at af304ae). The target was at least 82.5 MHz (10 %
over 75 MHz) on every seed, with none of the three families among the ten
worst clk_core paths of any seed.

## Changes

* The register bus gives each block its own stage with registered select,
  write, address and write data, and brings each block's acknowledge and
  read data back through registers and a registered OR of four groups, so
  a read answers in n + 5 cycles instead of n + 2 (7361fa8, dd2d295).
* Every core unit has its own registered copy of the core reset, 30 in
  all, released one edge after `core_reset`; the queue bank's write port
  follows the bank's own copy (fd89236).
* The calibration lane forms its move decision a cycle ahead from
  registers (0e1d03e).
* The run at 0e1d03e showed two more paths, both fixed in dfd7667. A queue
  bank's occupancy waited for the drain's pick on a 13-bit carry chain,
  and now only selects between two counts formed before it. The global
  clear reached the queue banks' synchronous resets through a LUT at the
  top level, and is now a register of the time base.

The PLL LOCK bit was also given a two-flop synchronizer (88c93ff), which
takes no part in these paths.

## Runs

Every run is `make pnr` on seeds 1 to 4 from a clean clone of the commit
with an empty build folder, 120 minutes allowed per seed. The worst path
is nextpnr's critical clk_core path of each seed, with its logic and
routing split.

| commit | seed 1 | seed 2 | seed 3 | seed 4 | lowest |
| --- | --- | --- | --- | --- | --- |
| 31d98ea (release 1.0) | 86.3 | 86.1 | 79.3 | 86.2 | 79.3 |
| fd89236 (bus stages, reset copies) | 86.4 | 86.7 | 86.7 | 88.5 | 86.4 |
| 0e1d03e (and the calibration decision) | 81.4 | 88.0 | 83.0 | 92.9 | 81.4, missed |
| 03d3478 (and dead-time suppression) | 90.2 | 83.3 | 88.6 | 91.7 | 83.3 |

clk_core in MHz, every other clock met on every seed of every run (eth_tx
145.7 to 185.7 MHz, link clocks 161.1 to 206.0 MHz, RGMII receive 143.8
to 179.6 MHz, each against 125 MHz), hold met on every seed, every
crossing within its bound.

| commit | seed | worst clk_core path | ns | logic / routing |
| --- | --- | --- | --- | --- |
| 31d98ea | 1 | `regbus.reg_addr` to `drift.reg_rdata` | 11.59 | 1.50 / 10.09 |
| 31d98ea | 2 | `regbus.reg_addr` to link 3 `reg_rdata` | 11.62 | 2.86 / 8.75 |
| 31d98ea | 3 | `core_reset` to queue bank 1 read pointer enable | 12.61 | 1.71 / 10.90 |
| 31d98ea | 4 | `regbus.reg_addr` to link 2 `reg_rdata` | 11.60 | 2.86 / 8.74 |
| fd89236 | 1 | queue bank 1 memory to its head register | 11.57 | 5.67 / 5.90 |
| fd89236 | 2 | queue bank 3 `head_ready` to `head_block` | 11.53 | 1.92 / 9.62 |
| fd89236 | 3 | calibration 3 `issue_valid` to `round_state` | 11.53 | 1.92 / 9.62 |
| fd89236 | 4 | calibration 2 `hold_channel` to `issue_final` enable | 11.31 | 1.50 / 9.81 |
| 0e1d03e | 1 | queue bank 0 `head_ready` through the drain to `occupancy` | 12.28 | 2.60 / 9.68 |
| 0e1d03e | 2 | queue `stage_valid` through the drain to bank 1 `occupancy` | 11.36 | 2.39 / 8.97 |
| 0e1d03e | 3 | decoder 0 `part0` to its output queue RAM | 12.04 | 2.93 / 9.11 |
| 0e1d03e | 4 | queue bank 2 memory to its head register | 10.76 | 5.67 / 5.09 |
| 03d3478 | 1 | decoder 2 `part0` to its output queue RAM | 11.08 | 2.93 / 8.15 |
| 03d3478 | 2 | queue `stage_valid` through the drain to bank 1 `occupancy` | 12.00 | 2.39 / 9.61 |
| 03d3478 | 3 | receiver 2 `pace_seen` to `clock_lost` enable | 11.29 | 2.12 / 9.16 |
| 03d3478 | 4 | queue bank 2 memory to its head register | 10.91 | 5.67 / 5.24 |

## The ten worst paths

`scripts/hold.py` now lists the worst 20 setup paths of every clock per
seed with their units (`paths.md` in each seed folder), checked against
nextpnr's critical path (0.000 to 0.036 ns apart). The register read-back
and the core reset left the ten worst clk_core paths at fd89236, where the
calibration issue logic still held ranks 1 to 10 on seed 3 and most of them
on seeds 2 and 4. From 0e1d03e on, none of the three families is among the
ten worst on any seed. At 0e1d03e they are queue paths (bank occupancy
through the drain's pick, bank memory to the head registers), the decoder's
output queue and, on seed 3, the global clear into the queue banks'
synchronous resets (ranks 2 to 10, 11.07 ns, 1.29 / 9.63 ns), the one path
among them that crossed between units. dfd7667 cuts both the occupancy
and the clear paths. At 03d3478 the ten worst are inside the queue, the
binners, decoder 2 and receiver 2, none crossing between units.

## What failed

0e1d03e missed 82.5 MHz on seed 1 (81.4 MHz) on the bank occupancy:

    Info:   clk-to-q  0.46  0.46 Source queue.bank[0].lane_bank.head_ready_TRELLIS_FF_Q.Q
    Info:      logic  0.21  6.77 Source queue.drain_reset_LUT4_A_2.F
    Info:      setup  0.00 12.28 Source queue.bank[0].lane_bank.occupancy_TRELLIS_FF_Q.DI
    Info: 2.60 ns logic, 9.68 ns routing

The pick of the drain comes late in the cycle and then ran through the
13-bit occupancy adder. dfd7667 forms the count with and without the pop
ahead of it. 03d3478 does not yet hold that fix and still has the path
worst on seed 2 (83.3 MHz). The release run of the final commit is recorded
in [release-1.1.md](release-1.1.md).

## Placement

[pnr-fd89236-placement.png](pnr-fd89236-placement.png),
[pnr-0e1d03e-placement.png](pnr-0e1d03e-placement.png) and
[pnr-03d3478-placement.png](pnr-03d3478-placement.png) show seed 1 of each
run with its legend of units.

## Units alone

Each changed unit was placed and routed alone again. The register bus
reaches 165.8 MHz at 100 MHz (`ooc-eth`, seed 1), the calibration lane
123.9 to 127.4 MHz on seeds 1 to 4 ([ooc-calibration.md](ooc-calibration.md)),
the queue 105.5 to 112.7 MHz at 0e1d03e and 108.8 to 111.3 MHz at 56e66cb with the occupancy change (`ooc-queue`, seeds 1 to 4), the time base 160.6 MHz ([io-ooc.md](io-ooc.md)), the binner 104.3 to 106.4 MHz with
dead-time suppression ([ooc-binner.md](ooc-binner.md)). `tt_eth` lost its
eth_tx and eth_rx margin on all three seeds after the reset copies, in
logic that had not changed, and passes again after 5f7475a
([ooc-eth.md](ooc-eth.md)).

## Not checked

Hold between clocks, pad paths and the global clock skew, as in
[hold.md](hold.md). No floorplan was used.
