#!/usr/bin/env python3
"""Unit sizes after packing and their growth against a baseline.

Sizes are counted from nextpnr-ecp5's packed or routed netlist. LUT cells
are TRELLIS_COMB cells of every mode, so carry cells (CCU2) and
distributed RAM (DPRAM cells and the RAMW_BLOCK cells in the slice of each
write port) are included and also given on their own. FFs are TRELLIS_FF,
DPR16X4 is the number of TRELLIS_RAMW write ports and EBR is DP16KD.

In out-of-context mode (ooc) each top is synthesized alone and packed with
--out-of-context --pack-only. The counts from the netlist must equal the
utilisation lines of the pack log.

In design mode the cells of a full-design netlist are given to units by
their hierarchical names (lanes[k].binner., regbus., sys_regs.,
eth.control.). Synthesis names a cell after the net it drives, so a cell
that drives a unit's output can take the name of the parent's net and lose
the unit prefix, and nextpnr names the carry cells that it adds
$nextpnr_CCU2C_N. Such cells are handled as follows:

- A carry chain is one adder or comparator of one module. A carry cell
  without a unit prefix takes the unit of the named cells of its chain
  when those name exactly one unit.
- Every other cell whose scope is the top level, a lane (lanes[k]) or eth,
  or that nextpnr made, is reported as unassigned and counted in no unit.
  The report says how many of them carry a source attribute from one of the
  measured units' files, as a hint of what the unit rows may miss.
- Cells under any other instance belong to units that are not measured.

The unit rows, unassigned and other units must add up to the netlist's
totals. Any unparsed line, missing section or unknown cell type or mode is
an error (exit status 2), never a zero. A check over budget exits with 1.
"""
import argparse
import csv
import io
import json
import pathlib
import re
import subprocess
import sys

DEVICE_ARGS = ["--85k", "--package", "CABGA554", "--speed", "7"]
FIELDS = ["lut_cells", "carry", "dram", "ff", "dpr16x4", "ebr"]
HEADINGS = {"lut_cells": "LUT cells", "carry": "carry", "dram": "dist. RAM", "ff": "FFs",
            "dpr16x4": "DPR16X4", "ebr": "EBR"}
CHECKED = ["lut_cells", "ebr"]

# Cell types that are placed but not counted in any column
UNCOUNTED = {"TRELLIS_IO", "DCCA", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "ECLKSYNCB", "CLKDIVF",
             "TRELLIS_ECLKBUF", "GSR"}
UTILISATION = {"TRELLIS_COMB": "lut_cells", "TRELLIS_FF": "ff", "TRELLIS_RAMW": "dpr16x4",
               "DP16KD": "ebr"}

# Units of the full design, by instance path
DESIGN_PARTS = [(f"binner[{lane}]", f"binner[{lane}]", f"lanes[{lane}].binner.") for lane in range(4)] + [
    ("tt_ctrl", "registers", "eth.control."),
    ("tt_regbus", "registers", "regbus."),
    ("tt_sys_regs", "registers", "sys_regs."),
]
DESIGN_SCOPES = {"", "eth"} | {f"lanes[{lane}]" for lane in range(4)}
UNIT_FILES = {
    "binner": ["tt_binner.v", "tt_binner_fifo.v"],
    "registers": ["tt_ctrl.v", "tt_regbus.v", "tt_reg_stage.v", "tt_sys_regs.v"],
}


class SizeError(Exception):
    pass


def log(text):
    print(f"[unit_size] {text}", flush=True)


def zero():
    return dict.fromkeys(FIELDS, 0)


def add(total, counts):
    for field in FIELDS:
        total[field] += counts[field]


def count_cell(counts, name, cell):
    kind = cell.get("type")
    if kind == "TRELLIS_COMB":
        counts["lut_cells"] += 1
        mode = cell.get("parameters", {}).get("MODE", "LOGIC")
        if mode == "CCU2":
            counts["carry"] += 1
        elif mode in ("DPRAM", "RAMW_BLOCK"):
            counts["dram"] += 1
        elif mode != "LOGIC":
            raise SizeError(f"TRELLIS_COMB {name} has mode {mode}, which is not counted")
    elif kind == "TRELLIS_FF":
        counts["ff"] += 1
    elif kind == "TRELLIS_RAMW":
        counts["dpr16x4"] += 1
    elif kind == "DP16KD":
        counts["ebr"] += 1
    elif kind not in UNCOUNTED:
        raise SizeError(f"cell {name} has type {kind}, which is not counted")


def load_netlist(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise SizeError(f"cannot read {path}: {error}")
    modules = design.get("modules")
    if not isinstance(modules, dict) or len(modules) != 1:
        raise SizeError(f"{path} must hold exactly one module, as nextpnr writes it")
    module = next(iter(modules.values()))
    if not module.get("cells"):
        raise SizeError(f"{path} has no cells")
    return module["cells"]


def parse_utilisation(path):
    """Read the device utilisation section of a nextpnr log."""
    try:
        lines = pathlib.Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise SizeError(f"cannot read {path}: {error}")
    errors = [line for line in lines if line.startswith("ERROR")]
    if errors:
        raise SizeError(f"{path}: {errors[-1]}")
    starts = [i for i, line in enumerate(lines) if line.strip() == "Info: Device utilisation:"]
    if not starts:
        raise SizeError(f"{path} has no device utilisation section")
    used = {}
    for line in lines[starts[-1] + 1:]:
        if not line.strip() or line.strip() == "Info:":
            break
        match = re.fullmatch(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%", line)
        if not match:
            raise SizeError(f"{path}: unparsed utilisation line '{line}'")
        used[match.group(1)] = int(match.group(2))
    missing = [name for name in UTILISATION if name not in used]
    if missing:
        raise SizeError(f"{path}: utilisation section has no line for {', '.join(missing)}")
    extra = [name for name, count in used.items()
             if count and name not in UTILISATION and name not in UNCOUNTED]
    if extra:
        raise SizeError(f"{path}: {', '.join(extra)} used but not counted")
    return used


# Out-of-context sizes

def synthesize(top, rtl, folder):
    """Start Yosys on one top with the whole-design settings."""
    folder.mkdir(parents=True, exist_ok=True)
    for old in ("synth.json", "synth.log", "packed.json", "pack.log"):
        (folder / old).unlink(missing_ok=True)
    script = "".join(f"read_verilog -DSYNTHESIS {file}; " for file in rtl)
    script += f"synth_ecp5 -nowidelut -top {top}; write_json {folder / 'synth.json'}"
    command = ["yosys", "-q", "-l", str(folder / "synth.log"), "-p", script]
    return subprocess.Popen(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)


def pack(folder):
    command = ["nextpnr-ecp5", *DEVICE_ARGS, "--out-of-context", "--pack-only",
               "--json", str(folder / "synth.json"), "--write", str(folder / "packed.json"),
               "-l", str(folder / "pack.log")]
    (folder / "command.txt").write_text(" ".join(command) + "\n")
    return subprocess.Popen(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)


def ooc_counts(folder):
    used = parse_utilisation(folder / "pack.log")
    counts = zero()
    for name, cell in load_netlist(folder / "packed.json").items():
        count_cell(counts, name, cell)
    for kind, field in UTILISATION.items():
        if counts[field] != used[kind]:
            raise SizeError(f"{folder}: {kind} is {used[kind]} in pack.log but {counts[field]} in packed.json")
    return counts


def run_ooc(args):
    out = pathlib.Path(args.out)
    units = []
    for text in args.unit:
        name, _, tops = text.partition("=")
        if not name or not tops:
            raise SizeError(f"unit '{text}' is not NAME=TOP[+TOP...]")
        units.append((name, tops.split("+")))
    rtl = args.rtl or []
    if not rtl and not args.recount:
        raise SizeError("no RTL files given")

    # Synthesize every top alone, side by side
    tops = sorted({top for _, parts in units for top in parts})
    if args.recount:
        log(f"counting the earlier runs of {' '.join(tops)} again")
    else:
        log(f"synthesizing {' '.join(tops)} out of context")
        jobs = {top: synthesize(top, rtl, out / top) for top in tops}
        failed = [top for top, job in jobs.items() if job.wait() != 0]
        if failed:
            raise SizeError(f"Yosys failed on {' '.join(failed)}, see {out}/<top>/synth.log")

        # Pack each one for the device
        log("packing with nextpnr-ecp5 --out-of-context --pack-only")
        jobs = {top: pack(out / top) for top in tops}
        failed = [top for top, job in jobs.items() if job.wait() != 0]
        if failed:
            raise SizeError(f"nextpnr failed on {' '.join(failed)}, see {out}/<top>/pack.log")

    # Count each top and sum the units
    counts = {}
    for top in tops:
        counts[top] = ooc_counts(out / top)
        log(f"{top}: {counts[top]['lut_cells']} LUT cells, {counts[top]['ff']} FFs, {counts[top]['ebr']} EBR")
    rows = {}
    for name, parts in units:
        if name in tops or name in rows:
            raise SizeError(f"unit name {name} is used twice")
        total = zero()
        for top in parts:
            add(total, counts[top])
        rows[name] = {"unit": name, "role": "unit", "parts": parts, **total}
        for top in parts:
            if top in rows:
                raise SizeError(f"{top} is a part of two units")
            rows[top] = {"unit": name, "role": "part", **counts[top]}
    result = {"mode": "ooc", "commit": args.commit or commit_of_tree(), "rows": rows}
    write_json(out / "units.json", result)
    print_rows(result)
    return 0


def commit_of_tree():
    """HEAD, marked when the RTL has changes of its own."""
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--", "rtl"], capture_output=True, text=True,
                                 check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + ("+changes" if changes else "")


# Full-design sizes

def unit_of_prefix(name):
    for part, _, prefix in DESIGN_PARTS:
        if name.startswith(prefix):
            return part
    return None


def carry_chains(cells):
    """Group carry cells into chains joined by FCO to FCI nets."""
    parent = {}

    def find(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    by_net = {}
    for name, cell in cells.items():
        if cell.get("type") != "TRELLIS_COMB" or cell.get("parameters", {}).get("MODE") != "CCU2":
            continue
        parent[name] = name
        for port in ("FCI", "FCO"):
            for bit in cell.get("connections", {}).get(port, []):
                if isinstance(bit, int):
                    by_net.setdefault(bit, []).append(name)
    for members in by_net.values():
        for other in members[1:]:
            parent[find(other)] = find(members[0])
    chains = {}
    for name in parent:
        chains.setdefault(find(name), []).append(name)
    return chains


def source_unit(cell):
    source = cell.get("attributes", {}).get("src", "")
    files = {pathlib.Path(path).name for path in re.findall(r"([\w./-]+\.v):", source)}
    hits = [unit for unit, names in UNIT_FILES.items() if files & set(names)]
    return hits[0] if len(hits) == 1 else None


def run_design(args):
    log(f"reading {args.netlist}")
    cells = load_netlist(args.netlist)

    # Give each cell its unit by name
    owner = {}
    for name in cells:
        bare = name.lstrip("\\")
        part = unit_of_prefix(bare)
        if part:
            owner[name] = part
        elif bare.startswith("$") or ("." not in bare) or bare.rsplit(".", 1)[0] in DESIGN_SCOPES:
            owner[name] = "unassigned"
        else:
            owner[name] = "other units"

    # Give unnamed carry cells the unit of their chain
    moved = {}
    for members in carry_chains(cells).values():
        named = {owner[name] for name in members} - {"unassigned"}
        if len(named) != 1:
            continue
        part = named.pop()
        for name in members:
            if owner[name] == "unassigned":
                owner[name] = part
                moved[part] = moved.get(part, 0) + 1
    for part, count in sorted(moved.items()):
        log(f"{count} carry cells without a unit prefix given to {part} by their chain")

    # Count every part and the rest
    names = [part for part, _, _ in DESIGN_PARTS] + ["unassigned", "other units"]
    counts = {name: zero() for name in names}
    total = zero()
    hints = {unit: zero() for unit in UNIT_FILES}
    for name, cell in cells.items():
        count_cell(counts[owner[name]], name, cell)
        count_cell(total, name, cell)
        if owner[name] == "unassigned" and source_unit(cell):
            count_cell(hints[source_unit(cell)], name, cell)
    summed = zero()
    for name in names:
        add(summed, counts[name])
    if summed != total:
        raise SizeError(f"rows add up to {summed}, the netlist holds {total}")

    rows = {}
    for part, unit, _ in DESIGN_PARTS:
        rows[part] = {"unit": unit, "role": "unit" if part == unit else "part", **counts[part]}
    for unit in sorted({unit for part, unit, _ in DESIGN_PARTS if part != unit}):
        parts = [part for part, owner_unit, _ in DESIGN_PARTS if owner_unit == unit]
        summed = zero()
        for part in parts:
            add(summed, counts[part])
        rows[unit] = {"unit": unit, "role": "unit", "parts": parts, **summed}
    for name in ("unassigned", "other units"):
        rows[name] = {"unit": name, "role": "rest", **counts[name]}
    result = {"mode": "design", "netlist": str(args.netlist), "commit": args.commit or commit_of_tree(),
              "rows": rows, "total": total, "unassigned_by_source": hints}
    write_json(pathlib.Path(args.out), result)
    print_rows(result)
    for unit, hint in hints.items():
        log(f"unassigned cells with a source attribute in the {unit} files: {hint['lut_cells']} LUT cells, "
            f"{hint['ff']} FFs, {hint['ebr']} EBR")
    if args.baseline:
        return check(result, pathlib.Path(args.baseline))
    return 0


# Tables, baselines and the check

def write_json(path, result):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(result, indent=1) + "\n")
    log(f"wrote {path}")


def print_rows(result):
    print(f"| unit | part of | {' | '.join(HEADINGS[field] for field in FIELDS)} |")
    print("| --- " * (len(FIELDS) + 2) + "|")
    for name, row in result["rows"].items():
        within = row["unit"] if row["role"] == "part" else ""
        print(f"| {name} | {within} | {' | '.join(f'{row[field]:,}' for field in FIELDS)} |")


def load_result(path):
    try:
        result = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise SizeError(f"cannot read {path}: {error}")
    if result.get("mode") not in ("ooc", "design") or not isinstance(result.get("rows"), dict):
        raise SizeError(f"{path} has no mode or no rows")
    for name, row in result["rows"].items():
        bad = [field for field in FIELDS if not isinstance(row.get(field), int) or row[field] < 0]
        if bad or row.get("role") not in ("unit", "part", "rest"):
            raise SizeError(f"{path}: row {name} has no role or bad {', '.join(bad) or 'role'}")
    return result


def write_baseline(args):
    result = load_result(args.result)
    article = "an" if result["mode"] == "ooc" else "a"
    lines = [f"# Generated by scripts/unit_size.py baseline from {article} {result['mode']} run at "
             f"{result['commit']}; regenerate it with that script, never edit by hand",
             ",".join(["unit", "role", "part_of", *FIELDS])]
    for name, row in result["rows"].items():
        lines.append(",".join([name, row["role"], row["unit"] if row["role"] == "part" else "",
                               *(str(row[field]) for field in FIELDS)]))
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    log(f"wrote {args.out} from {args.result}")
    return 0


def load_baseline(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise SizeError(f"cannot read {path}: {error}")
    lines = text.splitlines()
    match = re.match(r"# Generated by scripts/unit_size.py baseline from an? (ooc|design) run at (\S+);", lines[0]
                     if lines else "")
    if not match:
        raise SizeError(f"{path} does not start with the generator's header line")
    reader = csv.reader(io.StringIO("\n".join(lines[1:])))
    header = next(reader, None)
    if header != ["unit", "role", "part_of", *FIELDS]:
        raise SizeError(f"{path}: header is {header}")
    rows = {}
    for number, record in enumerate(reader, start=3):
        if len(record) != len(header):
            raise SizeError(f"{path} line {number}: {len(record)} fields, expected {len(header)}")
        name, role, within = record[:3]
        if role not in ("unit", "part", "rest") or name in rows:
            raise SizeError(f"{path} line {number}: bad role or repeated unit {name}")
        try:
            values = [int(value) for value in record[3:]]
        except ValueError:
            raise SizeError(f"{path} line {number}: a count is not an integer")
        if min(values) < 0:
            raise SizeError(f"{path} line {number}: negative count")
        rows[name] = {"role": role, "unit": within or name, **dict(zip(FIELDS, values))}
    if not any(row["role"] == "unit" for row in rows.values()):
        raise SizeError(f"{path} has no unit row")
    return {"mode": match.group(1), "commit": match.group(2), "rows": rows}


def check(result, baseline_path):
    """Compare every unit with its baseline, at most a tenth more (rounded down)."""
    baseline = load_baseline(baseline_path)
    if baseline["mode"] != result["mode"]:
        raise SizeError(f"{baseline_path} is the baseline of an {baseline['mode']} run, "
                        f"the sizes are from a {result['mode']} run")
    missing = [name for name, row in baseline["rows"].items() if row["role"] != "rest" and name not in result["rows"]]
    extra = [name for name, row in result["rows"].items() if row["role"] != "rest" and name not in baseline["rows"]]
    if missing or extra:
        raise SizeError(f"units differ from {baseline_path}: missing {missing or 'none'}, new {extra or 'none'}")

    log(f"growth against {baseline_path} ({baseline['mode']} run at {baseline['commit']}), "
        f"limit a tenth of the baseline rounded down, checked on {' and '.join(HEADINGS[f] for f in CHECKED)}")
    print("| unit | LUT cells | limit | growth | EBR | limit | FFs | verdict |")
    print("| --- | --- | --- | --- | --- | --- | --- | --- |")
    over = []
    for name, now in result["rows"].items():
        if now["role"] == "rest":
            continue
        base = baseline["rows"][name]
        limits = {field: base[field] + base[field] // 10 for field in CHECKED}
        growth = (f"{100 * (now['lut_cells'] - base['lut_cells']) / base['lut_cells']:+.1f} %"
                  if base["lut_cells"] else "-")
        if now["role"] == "unit":
            failed = [HEADINGS[field] for field in CHECKED if now[field] > limits[field]]
            verdict = f"OVER in {', '.join(failed)}" if failed else "within"
            if failed:
                over.append(name)
        else:
            verdict = f"part of {now['unit']}"
        print(f"| {name} | {base['lut_cells']:,} -> {now['lut_cells']:,} | {limits['lut_cells']:,} | {growth} "
              f"| {base['ebr']} -> {now['ebr']} | {limits['ebr']} | {base['ff']:,} -> {now['ff']:,} | {verdict} |")
    if over:
        log(f"FAILED: {' '.join(over)} grew by more than a tenth")
        return 1
    log("every unit within a tenth of its baseline")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    modes = parser.add_subparsers(dest="mode", required=True)

    ooc = modes.add_parser("ooc", help="synthesize and pack units alone")
    ooc.add_argument("--out", required=True, help="folder for the runs and units.json")
    ooc.add_argument("--unit", action="append", required=True, help="NAME=TOP[+TOP...]")
    ooc.add_argument("--commit", default="", help="commit of the RTL, taken from git when left out")
    ooc.add_argument("--rtl", nargs="+", help="every RTL file, as the whole-design synthesis reads them")
    ooc.add_argument("--recount", action="store_true", help="count the packed netlists of an earlier run again")

    design = modes.add_parser("design", help="count units in a full-design packed or routed netlist")
    design.add_argument("netlist")
    design.add_argument("--out", required=True, help="JSON file of the counts")
    design.add_argument("--commit", default="", help="commit of the netlist, taken from git when left out")
    design.add_argument("--baseline", help="check against this full-design baseline")

    baseline = modes.add_parser("baseline", help="write a baseline CSV from a units JSON")
    baseline.add_argument("result")
    baseline.add_argument("--out", required=True)

    compare = modes.add_parser("check", help="compare a units JSON with a baseline CSV")
    compare.add_argument("result")
    compare.add_argument("--baseline", required=True)

    args = parser.parse_args()
    try:
        if args.mode == "ooc":
            status = run_ooc(args)
        elif args.mode == "design":
            status = run_design(args)
        elif args.mode == "baseline":
            status = write_baseline(args)
        else:
            status = check(load_result(args.result), pathlib.Path(args.baseline))
    except SizeError as error:
        log(f"ERROR: {error}")
        status = 2
    except Exception as error:
        # Keep exit status 1 for a unit over budget, never for a crash
        log(f"ERROR: {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)


if __name__ == "__main__":
    main()
