# top-smoke on the synthesized netlist

The smoke scenario ran on the netlist that `synth_ecp5 -nowidelut` makes of
`tt_top`, under the same Verilator testbench, model check and recovery
check as the RTL run. It passed with the same figures as the RTL, from
clean clones of commit e84dad0 and of commit b881ac8 (whose RTL is newer)
on the shared machine, each with

    make netlist-smoke BUILD=/var/cache/tt-build/netlist

The netlist is the flow's `$(BUILD)/flow/tt_top.json`. At e84dad0 the
stage script kept an existing one, because the RTL of the clone had the
same content as its synthesis inputs. At b881ac8 the flow synthesized it
in the run. The counts below are of e84dad0. At b881ac8 they are LUT4
32,887, TRELLIS_FF 36,651, CCU2C 5,960 and DELAYG 29, the rest unchanged.

## Netlist and models

`scripts/netlist_smoke.py` lists every cell type of the netlist with its
model and fails on a cell without one. It writes the netlist with Yosys
`read_json`, `delete t:$scopeinfo` and `write_verilog -noattr`, then builds
the testbench against it.

| cell | count | model |
| --- | --- | --- |
| LUT4 | 32,695 | Yosys `ecp5/cells_sim.v`, read from the Yosys install |
| TRELLIS_FF | 36,454 | Yosys |
| CCU2C | 5,898 | Yosys |
| TRELLIS_DPR16X4 | 474 | Yosys |
| DP16KD | 123 | `sim/netlist/DP16KD.v` |
| TRELLIS_IO | 1 (`phy_mdio`) | `sim/netlist/TRELLIS_IO.v` |
| IDDRX2F, DELAYG, IDDRX1F, ODDRX1F, CLKDIVF, ECLKSYNCB, EHXPLLL | 24, 24, 5, 14, 4, 4, 1 | `sim/ecp5/` (the models of the RTL runs) |

The DP16KD cells come in four shapes: 41 with 36-bit ports on both sides,
34 with 18-bit ports (32 of them with INITVAL and a synchronous reset of
the read data), 32 with 9-bit ports and 16 with 2-bit ports.

The two blockers that the README named were removed in the simulation
set-up, not in the design:

* The Yosys TRELLIS_IO compares T with `1'bz`, which Verilator refuses as a
  tristate at a top-level port. `sim/netlist/TRELLIS_IO.v` drives the pad
  from one continuous assignment, as `sim/ecp5/BB.v` does for the RTL.
* `sim/ecp5/DP16KD.v` stops on the 36-bit shape and ignores INITVAL.
  `sim/netlist/DP16KD.v` models widths 1 to 36, mixed widths, INITVAL and
  both reset modes. It reads the array only inside clocked processes,
  because a continuous assignment through a function did not follow a
  write in Icarus (866 wrong reads in 20,000 cycles before the change).

`netlist-models` (in CI) checks both models. Memories in the design's
shapes are mapped by `synth_ecp5 -nowidelut` and compared with the RTL
over 20,000 random cycles in Icarus and Verilator, with equal reads in
every cycle. A planted swap of output bit 0 between the ports of every
DP16KD gives 17,885 wrong reads and fails. The pad model is driven from
both sides in both simulators, and the same testbench on the Yosys
TRELLIS_IO stops in Verilator. The 36-bit pin use and the bit order
between widths follow the Yosys mapping, because the Lattice text could
not be read here.

## Build and run

The netlist is built with the testbench's flags except three, set in
`scripts/netlist_smoke.py`:

| flag | RTL runs | netlist run | reason |
| --- | --- | --- | --- |
| `--x-initial`, `--x-assign` | `unique` | `fast` | every flip-flop and memory model sets its own power-up value |
| C++ optimization | `-O2` | `-O1` | compile time |
| `--output-groups` | build jobs | 4 times the build jobs | compile parallelism |

A first build with the RTL flags, of the netlist of 0bc58fc, was stopped
after 83 minutes, when one of its 24 compilation units had taken more than
27 minutes of CPU time and was still compiling.

| step | e84dad0, 12 jobs, load 30 to 60 on 15 cores | b881ac8, 8 jobs, load 7 to 20 |
| --- | --- | --- |
| Verilator and C++ build | 1,159 s | 848 s |
| simulation of 535.8 us | 87.2 s (0.163 s per us) | 85.0 s (0.159 s per us) |
| whole run with stimulus and checks, after synthesis | 1,249 s | 935 s |

On the same machine an hour earlier, the RTL model of
`top-netlist-smoke.json` simulated at 0.152 s per us, so the netlist is
not the slow part of the run.

## Result

| check | netlist at e84dad0 and at b881ac8 (equal) |
| --- | --- |
| tags received | 6,828 in 55 packets, 0 FCS errors |
| tag check | 6,806 expected, 135 optional of which 113 missing, 0 mismatches |
| tags lost while a link hunted | 123 (75 on link 1 after its reset, 48 on link 2 after the CRC burst) |
| tags off their hit's true time | 0 |
| link 2 after the CRC burst | down 0.3 us into the burst, locked 6.0 us after it, first tag 34.9 us after it |
| drain stalls in the short-packet phase | packer STALLS 1,476 |
| host | 23 frames, 23 replies, 190 registers read, 0 failures |
| largest latency | 78.7 us |

The README gives the same figures for the RTL run of `top-smoke` (6,828
tags, 123 lost while a link hunted, STALLS 1,476, 78.7 us in the
short-packet phase).

## Planted fault

`make netlist-smoke-planted` inverts the LUT4 in front of bit 0 of
`lanes[2].binner.bank_fine` in a copy of the netlist and runs
`top-netlist-smoke.json` on it. It passes only when the tag check fails
and every tag that it lists is on lane 2.

It ran from a clean clone of d944519, whose RTL had moved on from e84dad0,
so the flow synthesized again (LUT4 32,852, TRELLIS_FF 36,630, CCU2C
5,950, DELAYG 29). The same netlist without the fault was run as well,
with `scripts/netlist_smoke.py` called directly and `tests/top/recovery.py`
after it. Its build took 960 s.

| run at d944519 | tags expected / optional / missing / received | mismatches | result |
| --- | --- | --- | --- |
| `top-netlist-smoke.json` | 3,911 / 73 / 52 / 3,932 | 0 | pass, 0 tags off their true time, host 22 replies and 0 failures |
| the same with the planted LUT | 3,911 / 73 / 60 / 3,932 | 1,812 | the tag check fails and the 20 tags it lists are all on channels 16 to 23 |

The first judgment of the planted run looked for unexpected tags only.
The tag check lists the missing tags first and stops at 20, so the script
failed although the fault was caught. The rule now takes both kinds
(c7f74de), and the cached model of d944519 was run again with it and
passed. Only the 20 listed tags are checked for their lane, not all 1,812.

## What the run leaves out

* Timing. The netlist is simulated with zero delays before placement, so
  nextpnr's packing, the I/O cells it adds and every routed delay are not
  covered.
* The I/O and clock primitives use the same models as the RTL runs, so
  their behaviour is not checked again here (known issue 14).
* The domain-reset probes of `tests/top/tb_top.vlt` name RTL signals. The
  netlist build has none, so scenarios with `first_cycle` or `holds`
  cannot run on it. `top-smoke` uses neither.
* Power-up values come from the cell models (TRELLIS_FF REGSET and the
  memory INITVAL), so the randomized initial values of the RTL runs are
  not exercised. No GSR pulse is applied.
* The run is not in CI, because its build alone takes about 20 minutes.
  CI runs `netlist-models` and `netlist-cells`, which checks that every
  cell of the netlist from `synth-pack` has a model and is seen to fail on
  a planted MULT18X18D. `make test` on a clean clone of 747e281 gave 49
  passed, 0 failed in 5.3 minutes, with `netlist-models` at 88 s and
  `netlist-cells` at 5 s.
* The planted run was judged at d944519 and c7f74de, not at b881ac8.

## Release 1.1 run at 56e66cb

`make netlist-smoke` in the first release 1.1 run passed in 13.2 minutes
on the netlist with dead-time suppression, the bus stages and the reset
copies:

    [check] 6798 tags expected, 146 optional of which 124 missing, 6820 received, 0 mismatches
    [check] PASS
