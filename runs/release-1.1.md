# Release 1.1

Release 1.1 adds per-channel dead-time suppression to the binners and the
register map (binner blocks at 0x6000) and wins back the clk_core margin of
release 1.0 (pipelined register read-back, reset copies, the calibration
decision a cycle ahead, [pnr-clk-core.md](pnr-clk-core.md)). Each release
run is `make release` in a clean clone of one commit with an empty build
folder, started with `env -i` and only PATH, HOME, PYENV_ROOT, TERM and
TMPDIR set.

## First run at 56e66cb

| step | result | minutes |
| --- | --- | --- |
| ci | pass, 55 tests | 6.3 |
| top-all | FAIL (exit 2) | 7.7 |
| coverage | pass, 98.33 % | 8.9 |
| netlist-smoke | pass | 13.2 |
| fourstate | pass | 0.6 |
| growth-check | pass | 0.2 |
| model | pass | 1.3 |
| mutations | pass, 20 caught, 3 equivalent | 2.4 |
| pnr | pass, every clock and hold on four seeds | 47.2 |

`top-all` failed on one scenario, `top-failover-lag-reply`, as written:

    [rates] FAIL: link 3 crc_burst at 118.21 us: no frame other than a data packet was on the wire when the link went down

The pipelined bus answers each of the 32 register reads three core cycles
later, so the reply went out after packet 4 (130.01 to 132.49 us) instead
of before it, and the burst no longer met it. 2499893 moves the burst to
130.5 us. Every other scenario of `top-all` passed, among them the
dead-time runs below, and the place and route is recorded in
[pnr-56e66cb.md](pnr-56e66cb.md).

## Second run at 2499893

The RTL, constraints and flow of 2499893 are those of 56e66cb. The
commits between them retime `top-failover-lag-reply`, add three cases to
`binner-deadtime` and add records and review rows.

    [release] commit 24998935de6d2f60712ddf85cfa7d1869f5bd507
    [release] every step passed

| step | result | minutes |
| --- | --- | --- |
| ci | pass, 55 tests | 6.5 |
| top-all | pass, every scenario | 6.9 |
| coverage | pass, 2,893 of 2,942 lines, 98.33 % | 6.9 |
| netlist-smoke | pass, 6,820 tags, 0 mismatches | 15.6 |
| fourstate | pass | 0.7 |
| growth-check | pass, binner +6.2 %, register unit +5.5 % | 0.2 |
| model | pass, both Murphi models within 5 minutes | 1.3 |
| mutations | pass, 20 caught, 3 equivalent | 2.8 |
| pnr | pass, every clock and hold on four seeds | 44.1 |

Place and route gave the same figures as at 56e66cb, seed for seed
(clk_core 89.2, 94.5, 84.5 and 97.0 MHz, worst hold 0.295 ns, every
crossing within its bound, every unit within a tenth), and the same
placement picture, as the netlist is the same
([pnr-56e66cb.md](pnr-56e66cb.md)). `tests/mutations/results.csv` is the
one that this run regenerated.

Release 1.1 is 2499893.

## Dead-time figures

From the runs of `top-all` and CI at 56e66cb:

| scenario | figure |
| --- | --- |
| `top-deadtime` (CI) | 32 dead times, bursts, writes and clears in mid-traffic, a counter clear and a link reset inside a dead time: 4,286 tags received, 0 mismatches, every SUPPRESSED count inside the model's range |
| `top-peak-deadtime` | 75 M hits/s peak with dead times of tens of ns: 4,296 tags, largest latency 65.57 us, no FIFO drop, SUPPRESSED 26, 35, 25, 36 by link |
| `top-sustained-deadtime` | 20 M hits/s for 1 ms: 19,988 tags, 20.06 M records/s, largest latency 51.44 us, no FIFO drop, SUPPRESSED 79, 77, 88, 83 by link |
| each reset alone with dead times on | board, core, links 0 to 3, eth_tx, eth_rx: pass, with a binner register access in the first cycle after each reset |
| release 1.0 scenarios at dead time 0 | every one passes; the largest latencies read 71.35 us in `top-peak` (71.4 at 1.0), 51.24 us in `top-sustained` (51.2) and 91.45 us in `top-latency-limit` (91.43), moved by the bus's extra cycles; the other figures of the README were not compared one by one |

## Growth against the baseline

| unit | baseline | release 1.1 | limit | growth | where |
| --- | --- | --- | --- | --- | --- |
| binner, alone | 1,675 LUT cells | 1,779 | 1,842 | +6.2 % | `growth-check` |
| register bus and control, alone | 1,112 | 1,173 | 1,223 | +5.5 % | `growth-check` |
| binner, whole design | 1,671 to 1,674 | 1,776 to 1,777 | 1,838 to 1,841 | +6.1 to +6.3 % | `make pnr` |
| register bus and control, whole design | 997 | 1,062 | 1,096 | +6.5 % | `make pnr` |

No unit held or holds an EBR. FFs grow from 894 to 921 per binner and from
1,698 to 2,035 in the register unit. The baselines are in
[size-baseline.md](size-baseline.md).

## Same pins

`git diff 31d98ea 56e66cb -- constraints/tt.lpf` is empty, so every pin,
bank and I/O standard line is that of release 1.0, and `pinout-check`
passes in CI.

## Not run

The full-design floorplan was not tried again. Hold between clocks, pad
paths and the global clock skew are not timed ([hold.md](hold.md)).
