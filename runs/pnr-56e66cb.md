# Full place and route at 56e66cb (first release 1.1 run)

This is the `make pnr` step of the first release 1.1 run
([release-1.1.md](release-1.1.md)), from a clean clone of 56e66cb with an
empty build folder. Against 31d98ea the RTL has the pipelined register
bus, the reset copies, the calibration decision a cycle ahead, the
registered global clear, the queue occupancy formed before the pick, the
Ethernet position decodes a byte ahead, the LOCK synchronizer and
dead-time suppression in the binners. Same options, no floorplan, 120
minutes allowed per seed:

    [pnr] every seed met every clock, hold included, in 43.5 min

## Clocks

| clock | target | seed 1 (main) | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| clk_core | 75 MHz | 89.2 | 94.5 | 84.5 | 97.0 |
| clk_eth_tx | 125 MHz | 173.1 | 166.0 | 165.3 | 148.0 |
| link 0 | 125 MHz | 197.8 | 189.9 | 200.9 | 183.7 |
| link 1 | 125 MHz | 195.0 | 198.4 | 185.9 | 185.7 |
| link 2 | 125 MHz | 200.1 | 181.8 | 186.7 | 188.4 |
| link 3 | 125 MHz | 195.1 | 172.0 | 180.4 | 152.7 |
| rgmii_rxc | 125 MHz | 183.3 | 183.4 | 144.9 | 193.0 |

clk_core keeps 12.7 to 29.3 % over 75 MHz, against 5.7 to 15.1 % at
31d98ea. The worst clk_core path of each seed:

| seed | path | ns | logic / routing |
| --- | --- | --- | --- |
| 1 | queue bank 2 memory to its head register | 11.21 | 5.67 / 5.54 |
| 2 | control unit `req_addr` to the start of bus stage 11 | 10.59 | 2.48 / 8.10 |
| 3 | queue `stage_valid` through the drain to bank 1 `head_block` | 11.84 | 1.50 / 10.34 |
| 4 | bus stage 15 `reg_addr` to binner 3's count RAM write enable | 10.31 | 3.77 / 6.54 |

    Info:   clk-to-q  0.46  0.46 Source queue.stage_valid_TRELLIS_FF_Q.Q
    Info:      setup  0.00 11.84 Source queue.bank[1].lane_bank.head_block_TRELLIS_FF_Q.DI
    Info: 1.50 ns logic, 10.34 ns routing                      (seed 3)

## The ten worst clk_core paths

From `paths.md` of each seed (OpenSTA on nextpnr's SDF, 0.000 to 0.036 ns
from nextpnr's own critical path). Seeds 1 and 3 have no path across
units among their ten worst: queue paths, and on seed 3 binner 0's release
loop. The two fastest seeds do:

* seed 2 (94.5 MHz): eight of the ten run from the control unit's request
  address register through the bus's decode into the start register of a
  bus stage (up to 10.59 ns, 8.10 ns of routing);
* seed 4 (97.0 MHz): eight of the ten run from bus stage 15's registered
  address into binner 3's count RAM write enables, 3.77 ns of decode and
  6.54 ns of routing, because the placer put the stage nearer the bus than
  the binner.

Neither is the register read-back of release 1.0 (the bus address into a
block's read data), the core reset fan-out or the calibration issue logic,
and both have 2.7 to 3.0 ns of slack. They were not cut in this release,
because each cut needs another full run (see the README's known issues).

## Hold and crossings

No hold violation on any clock with a hold endpoint, worst slack 0.295 ns
(clk_core, seed 1), nextpnr's own check clean. Every listed crossing is
within its bound on every seed: Gray skew at most 0.86 ns against 8 ns,
synchronizer, handshake and reset arrivals at most 3.48 ns against their
bounds.

## Unit sizes (every seed, against the 0e1d03e baseline)

| unit | LUT cells | limit | growth | FFs |
| --- | --- | --- | --- | --- |
| binner 0 | 1,674 to 1,776 | 1,841 | +6.1 % | 894 to 921 |
| binner 1 to 3 | 1,671 or 1,672 to 1,777 | 1,838 to 1,839 | +6.3 % | 894 to 921 |
| register unit | 997 to 1,062 | 1,096 | +6.5 % | 1,698 to 2,035 |

No unit holds an EBR before or after.

## Utilization (every seed)

| resource | used | device |
| --- | --- | --- |
| TRELLIS_COMB | 50,777 | 83,640 (60 %) |
| TRELLIS_FF | 38,281 | 83,640 (45 %) |
| TRELLIS_RAMW | 562 | 10,455 |
| DP16KD | 123 | 208 (59 %) |
| MULT18X18D | 0 | 156 |

## Placement and bitstream

[pnr-56e66cb-placement.png](pnr-56e66cb-placement.png) shows seed 1 with
its legend of units. `ecppack` packed the bitstream of seed 1 (not
committed).

## Not checked

Hold between clocks, pad paths and the global clock skew
([hold.md](hold.md)). No floorplan was used.
