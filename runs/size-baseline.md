# Unit size baseline before dead-time suppression

Dead-time suppression may grow the binner and the register bus and control
unit by no more than a tenth each, as the customer requirements state for
that release. The bar is checked in LUT cells and in EBR, each against a
limit of the baseline plus a tenth of it rounded down. FFs are reported
beside them and not checked. LUT cells are TRELLIS_COMB cells after
nextpnr packing, so carry cells and distributed RAM are included.

The units are counted as follows:

| unit | modules |
| --- | --- |
| binner | `tt_binner` with its three `tt_binner_fifo` instances, and the binner register block that will hold the dead-time registers |
| register bus and control | `tt_ctrl`, `tt_regbus` (with `tt_reg_stage` where present) and `tt_sys_regs`, each synthesized alone, then summed |

`make growth-check` compares a fresh out-of-context run with
`runs/size-baseline.csv` and fails if either unit is over its limit.
`make pnr` counts the same units in every routed seed and compares them
with `runs/size-baseline-design.csv`.

## Out of context at 35a83f2

Each top was synthesized alone with the whole-design settings
(`read_verilog -DSYNTHESIS` on every RTL file, `synth_ecp5 -nowidelut`) and
packed with `nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --pack-only`. The RTL was an export of commit 35a83f2
(`git archive HEAD rtl`), because the register files had uncommitted
changes at the time:

    cd <export of 35a83f2>
    scripts/unit_size.py ooc --out build/size --commit 35a83f2 \
        --unit binner=tt_binner --unit registers=tt_ctrl+tt_regbus+tt_sys_regs \
        --rtl $(find rtl -name '*.v' | sort)
    scripts/unit_size.py baseline build/size/units.json --out runs/size-baseline.csv

On a clean checkout `make size-baseline` does the same.

| unit | LUT cells | carry | distributed RAM | FFs | DPR16X4 | EBR | LUT limit | EBR limit |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| binner | 1,675 | 658 | 306 | 894 | 51 | 0 | 1,842 (+167) | 0 |
| register bus and control | 1,233 | 182 | 0 | 696 | 0 | 0 | 1,356 (+123) | 0 |
| `tt_ctrl` | 555 | 32 | 0 | 407 | 0 | 0 | | |
| `tt_regbus` | 386 | 42 | 0 | 104 | 0 | 0 | | |
| `tt_sys_regs` | 292 | 108 | 0 | 185 | 0 | 0 | | |

Distributed RAM counts the four DPRAM cells and two RAMW_BLOCK cells of
each DPR16X4. The binner's 51 DPR16X4 are its three 17-entry FIFOs. Neither
unit holds an EBR, so the EBR limit is 0 and any EBR added to either unit
fails the check. The binner's budget of 167 LUT cells is the figure that
the specification's dead-time section works to.

## Register bus and control unit at fd89236

The register read pipeline and the reset copies landed in fd89236, which
is the commit that the dead-time change starts from. `make size-baseline`
in a clean clone of fd89236 measured both units again. The binner row is
unchanged, because its RTL is that of 35a83f2, and the register unit now
holds the bus stages:

| unit | LUT cells | carry | distributed RAM | FFs | DPR16X4 | EBR | LUT limit | EBR limit |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| binner | 1,675 | 658 | 306 | 894 | 51 | 0 | 1,842 (+167) | 0 |
| register bus and control | 1,112 | 182 | 0 | 1,698 | 0 | 0 | 1,223 (+111) | 0 |
| `tt_ctrl` | 555 | 32 | 0 | 407 | 0 | 0 | | |
| `tt_regbus` | 264 | 42 | 0 | 1,104 | 0 | 0 | | |
| `tt_sys_regs` | 293 | 108 | 0 | 187 | 0 | 0 | | |

`runs/size-baseline.csv` holds these rows. The 35a83f2 table above stays
as the record of the first measurement. The binner and the register unit
are the same at 0e1d03e, the last commit before the dead-time RTL, whose
`make pnr` run gives the whole-design baseline:

    scripts/unit_size.py design build/flow/pnr/seed1/routed.json --commit 0e1d03e ...
    scripts/unit_size.py baseline ... --out runs/size-baseline-design.csv

| unit | LUT cells | carry | distributed RAM | FFs | EBR | LUT limit |
| --- | --- | --- | --- | --- | --- | --- |
| binner, lanes 0 to 3 | 1,674 / 1,672 / 1,672 / 1,671 | 658 | 306 | 894 | 0 | 1,841 / 1,839 / 1,839 / 1,838 |
| register bus and control | 997 | 182 | 0 | 1,698 | 0 | 1,096 |

The four seeds give the same table. The 31d98ea table below is the first
whole-design measurement.

## Whole design at 31d98ea

The last full place and route is the release run of 31d98ea, whose RTL is
identical to that of 35a83f2 (`git diff 31d98ea 35a83f2 -- rtl` is empty).
Its routed netlists were counted with

    scripts/unit_size.py design build/release/31d98ea/build/flow/pnr/seed1/routed.json \
        --out build/h-size/design-31d98ea-seed1.json --commit 31d98ea

and the same on seeds 2 to 4, which gave exactly the same table. Seed 1
became `runs/size-baseline-design.csv`.

| unit | LUT cells | carry | distributed RAM | FFs | DPR16X4 | EBR | LUT limit |
| --- | --- | --- | --- | --- | --- | --- | --- |
| binner, lanes 0, 1 and 2 | 1,672 | 658 | 306 | 893, 893, 894 | 51 | 0 | 1,839 |
| binner, lane 3 | 1,673 | 658 | 306 | 893 | 51 | 0 | 1,840 |
| register bus and control | 1,146 | 182 | 0 | 691 | 0 | 0 | 1,260 |
| `tt_ctrl` (`eth.control`) | 142 | 20 | 0 | 407 | 0 | 0 | |
| `tt_regbus` (`regbus`) | 714 | 54 | 0 | 99 | 0 | 0 | |
| `tt_sys_regs` (`sys_regs`) | 290 | 108 | 0 | 185 | 0 | 0 | |
| unassigned | 244 | 116 | 0 | 49 | 0 | 0 | |

The binners agree with the out-of-context run to within 3 LUT cells. The
parts of the register unit do not: in the whole design synthesis merges
logic across their boundaries, and most of the control unit's reply path
lands in cells named after the register bus (142 and 714 LUT cells
against 555 and 386 alone). Only the unit's sum is compared, which is 7 %
below the out-of-context figure.

A cell counts in a unit when its name carries the unit's instance path.
Carry cells that nextpnr adds ($nextpnr_CCU2C) take the unit of their
chain, which moved 96 cells into each binner and 36 into the register
unit. The 244 unassigned LUT cells lie at the top level, in `eth` or in a
lane and carry no unit prefix. None of them has a source attribute from
the binner or register files, and one unassigned FF has (`eth.reg_sel`,
from `tt_regbus.v`), so the unit rows miss little that the netlist can
show.

## Checks of the check

`growth-planted` (CI) passes sizes at exactly the limit and fails a binner
one LUT cell over it and a register unit with one EBR:

    | binner | 1,000 -> 1,101 | 1,100 | +10.1 % | 0 -> 0 | 0 | 500 -> 500 | OVER in LUT cells |
    [unit_size] FAILED: binner grew by more than a tenth

It also shows that a missing unit, a baseline without its header, an
unparsed, missing or disagreeing utilisation line, a missing utilisation
section, a baseline of the other mode and an unknown cell type each stop
the script with an error, and that a hand-written netlist is counted
exactly as expected, unassigned cells included.

## Not run

`make pnr` was not run with the new size step. The step's function in
`scripts/pnr.py` was run alone on seed 1 of the release: it passed with
the full-design baseline, failed with a missing one, with an out-of-context
one and with a planted register unit of 1,000 LUT cells. The
whole-design figures depend on the names that Yosys gives, so a change
that renames cells can move a few of them in or out of a unit, and the
register unit's parts there are not comparable one by one.
`growth-check` is not part of `make test`.
