# Release 1.2

Release 1.2 mends the lane's restart count, which let tags of an earlier
time base into the new stream when a chip's frames lagged
([restart-count.md](restart-count.md)). The run is `make release` in a
clean clone of 4ff9e00 with an empty build folder, started with `env -i`
and only PATH, HOME, PYENV_ROOT, TERM and TMPDIR set. The steps run side
by side on the 15-core machine, so each time includes the others' load.

    [release] commit 4ff9e00de1ab898bb9f020ac1a981fbd478d4b76
    [release] every step passed

| step | result | minutes |
| --- | --- | --- |
| ci | pass, 62 tests, 0 failed | 2.1 |
| top-all | pass, every scenario, the five lagging-chip clears included | 3.7 |
| coverage | pass, 2,888 of 2,937 lines, 98.33 %, over 60 scenarios | 4.3 |
| netlist-smoke | pass, 6,820 tags received, 0 mismatches | 5.6 |
| fourstate | pass | 0.2 |
| growth-check | pass, binner 1,779 LUT cells alone (+6.2 %), register unit 1,173 (+5.5 %) | 0.1 |
| model | pass, queue messages 9,608,024 states in 18 s, queue pipeline 3,460,509 in 21 s, restart count 1,860 | 0.9 |
| mutations | pass, 23 caught, 3 equivalent (M24 to M26 new) | 1.2 |
| pnr | pass, every clock and hold on four seeds ([pnr-4ff9e00.md](pnr-4ff9e00.md)) | 16.7 |

`tests/mutations/results.csv` is the one that this run regenerated.

## Against release 1.1

| figure | release 1.1 (2499893) | release 1.2 (4ff9e00) |
| --- | --- | --- |
| clk_core, seeds 1 to 4 | 89.2 / 94.5 / 84.5 / 97.0 MHz | 87.8 / 89.0 / 89.5 / 96.3 MHz |
| worst hold slack | 0.295 ns | 0.228 ns |
| largest Gray skew | 0.86 ns | 1.01 ns |
| TRELLIS_COMB | 50,777 | 51,025 |
| line coverage | 98.33 %, 55 scenarios | 98.33 %, 60 scenarios |
| CI | 55 tests, 6.5 min | 62 tests, 2.1 min on a quieter machine |

Release 1.2 is 4ff9e00.

## Not run

The link unit alone was placed and routed at 7c18092 only, before the
one-term limit fix of d0a6646 ([restart-count.md](restart-count.md)). The
figures of `top-rates` and `top-limits` were not compared one by one with
those of release 1.1; those scenarios passed in `top-all` with their
limits (100 us latency, 2 us failover, 1 ms recovery).
