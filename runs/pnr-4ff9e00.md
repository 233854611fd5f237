# Full place and route at 4ff9e00 (release 1.2)

This is the `make pnr` step of the release 1.2 run
([release-1.2.md](release-1.2.md)), from a clean clone of 4ff9e00 with an
empty build folder. Against 56e66cb (release 1.1) the RTL changes only the
restart count of the link reader and the hold of global clears in the
clear arbiter ([restart-count.md](restart-count.md)). Same options, no
floorplan, 120 minutes allowed per seed:

    [pnr] every seed met every clock, hold included, in 14.5 min

The machine was less loaded than in the release 1.1 run (43.5 minutes).

## Clocks

| clock | target | seed 1 (main) | seed 2 | seed 3 | seed 4 | release 1.1 (56e66cb) |
| --- | --- | --- | --- | --- | --- | --- |
| clk_core | 75 MHz | 87.8 | 89.0 | 89.5 | 96.3 | 89.2 / 94.5 / 84.5 / 97.0 |
| clk_eth_tx | 125 MHz | 177.6 | 200.6 | 192.0 | 146.2 | 173.1 / 166.0 / 165.3 / 148.0 |
| link 0 | 125 MHz | 168.7 | 192.8 | 182.5 | 178.9 | 197.8 / 189.9 / 200.9 / 183.7 |
| link 1 | 125 MHz | 196.7 | 181.2 | 192.0 | 186.2 | 195.0 / 198.4 / 185.9 / 185.7 |
| link 2 | 125 MHz | 192.9 | 165.3 | 197.5 | 196.0 | 200.1 / 181.8 / 186.7 / 188.4 |
| link 3 | 125 MHz | 175.3 | 177.7 | 194.6 | 178.6 | 195.1 / 172.0 / 180.4 / 152.7 |
| rgmii_rxc | 125 MHz | 158.0 | 171.4 | 174.2 | 185.6 | 183.3 / 183.4 / 144.9 / 193.0 |

clk_core keeps 17.1 to 28.4 % over 75 MHz (12.7 to 29.3 % in release 1.1).
The seeds move by the usual spread, and no path of the link reader is
among the ten worst of any seed. The worst clk_core path of each seed:

| seed | path | slack ns | logic / routing ns |
| --- | --- | --- | --- |
| 1 | lane 0 decoder `part0` into its output queue RAM | 1.94 | 2.86 / 8.53 |
| 2 | queue `stage_valid` to bank 3 `head_block` | 2.10 | 1.50 / 9.73 |
| 3 | queue bank 1 memory to its head register | 2.16 | 5.67 / 5.50 |
| 4 | bus stage 12 `reg_addr` to lane 0 binner's SUPPRESSED RAM write enable | 2.95 | 3.31 / 6.75 |

Seeds 1 to 3 have only queue and decoder paths among their ten worst. On
seed 4, seven of the ten run from a bus stage's address into lane 0
binner's count RAM write enables, as bus stage 15 into binner 3 did on
seed 4 of release 1.1.

## Hold and crossings

No hold violation on any clock with a hold endpoint, worst slack 0.228 ns
(link 0 clock, seed 3) and 0.394 ns on clk_core, nextpnr's own check
clean on every seed. All 87 crossings are within their bounds on every
seed: Gray skew at most 1.01 ns against 8 ns, synchronizer, handshake and
reset arrivals at most 3.83 ns against 8 ns, clock start-up control 3.44
ns against 106.67 ns.

## Unit sizes (every seed, against the 0e1d03e baseline)

| unit | LUT cells | limit | growth | FFs |
| --- | --- | --- | --- | --- |
| binner 0 to 3 | 1,671 to 1,674 -> 1,774 to 1,779 | 1,838 to 1,841 | +6.1 to +6.5 % | 894 -> 921 |
| register unit | 997 -> 1,066 | 1,096 | +6.9 % | 2,035 |

## Utilization (every seed)

| resource | used | device | release 1.1 |
| --- | --- | --- | --- |
| TRELLIS_COMB | 51,025 | 83,640 (61 %) | 50,777 |
| TRELLIS_FF | 38,309 | 83,640 (46 %) | 38,281 |
| TRELLIS_RAMW | 562 | 10,455 | 562 |
| DP16KD | 123 | 208 (59 %) | 123 |
| MULT18X18D | 0 | 156 | 0 |

## Placement and bitstream

[pnr-4ff9e00-placement.png](pnr-4ff9e00-placement.png) shows seed 1 with
its legend of units. `ecppack` packed the bitstream of seed 1 (not
committed). `constraints/tt.lpf` is unchanged since release 1.0.

## Not checked

Hold between clocks, pad paths and the global clock skew
([hold.md](hold.md)). No floorplan was used.
