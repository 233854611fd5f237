#!/bin/bash
# Growth check on planted sizes
set -u
out=$1
cases=$(dirname "$0")
tool="${PYTHON:-python3} scripts/unit_size.py"
rm -rf "$out"
mkdir -p "$out"
failed=0

# Run one step and compare its exit status and output with the expectation
expect() {
    local label=$1 status=$2 text=$3
    shift 3
    "$@" >"$out/$label.log" 2>&1
    local got=$?
    if [ "$got" -ne "$status" ]; then
        echo "[growth-planted] $label: exit $got, expected $status, WRONG"
        sed 's/^/    /' "$out/$label.log"
        failed=1
    elif [ -n "$text" ] && ! grep -qF -- "$text" "$out/$label.log"; then
        echo "[growth-planted] $label: exit $got but no line with '$text', WRONG"
        sed 's/^/    /' "$out/$label.log"
        failed=1
    else
        echo "[growth-planted] $label: exit $got as expected"
    fi
}

# Write the planted baseline with the generator
expect baseline 0 "" $tool baseline "$cases/baseline.json" --out "$out/baseline.csv"

# Check sizes at the limit, then over it in LUT cells and in EBR
expect good 0 "every unit within a tenth" $tool check "$cases/good.json" --baseline "$out/baseline.csv"
expect over-luts 1 "| binner | 1,000 -> 1,101 | 1,100 | +10.1 % | 0 -> 0 | 0 | 500 -> 500 | OVER in LUT cells |" \
    $tool check "$cases/over_luts.json" --baseline "$out/baseline.csv"
expect over-ebr 1 "| registers | 1,200 -> 1,200 | 1,320 | +0.0 % | 0 -> 1 | 0 | 680 -> 680 | OVER in EBR |" \
    $tool check "$cases/over_ebr.json" --baseline "$out/baseline.csv"

# Refuse a missing unit and a baseline without its header line
expect missing-unit 2 "units differ" $tool check "$cases/missing_unit.json" --baseline "$out/baseline.csv"
tail -n +2 "$out/baseline.csv" >"$out/headless.csv"
expect headless-baseline 2 "header line" $tool check "$cases/good.json" --baseline "$out/headless.csv"

# Count a small netlist out of context, then break its pack log
expect probe 0 "| probe |  | " $tool ooc --out "$out/probe" --commit planted --unit probe=size_probe \
    --rtl "$cases/probe.v"
if [ -f "$out/probe/units.json" ]; then
    python3 - "$out/probe/units.json" <<'CHECK' || { echo "[growth-planted] probe: counts WRONG"; failed=1; }
import json
import sys

row = json.load(open(sys.argv[1]))["rows"]["probe"]
good = row["ebr"] == 1 and row["dpr16x4"] == 1 and row["carry"] > 0 and row["dram"] == 6 and row["ff"] >= 16
print(f"[growth-planted] probe: {row['lut_cells']} LUT cells, {row['carry']} carry, {row['dram']} distributed RAM, "
      f"{row['ff']} FFs, {row['dpr16x4']} DPR16X4, {row['ebr']} EBR: {'as expected' if good else 'WRONG'}")
sys.exit(0 if good else 1)
CHECK
fi
cp "$out/probe/size_probe/pack.log" "$out/pack.log.good"
sed -i 's/^\(Info: \s*TRELLIS_FF:\).*/\1 sixteen/' "$out/probe/size_probe/pack.log"
expect unparsed-line 2 "unparsed utilisation line" $tool ooc --out "$out/probe" --unit probe=size_probe --recount
grep -v "TRELLIS_RAMW:" "$out/pack.log.good" >"$out/probe/size_probe/pack.log"
expect missing-line 2 "no line for TRELLIS_RAMW" $tool ooc --out "$out/probe" --unit probe=size_probe --recount
sed 's/^\(Info: \s*DP16KD: \s*\)1\//\12\//' "$out/pack.log.good" >"$out/probe/size_probe/pack.log"
expect log-differs 2 "DP16KD is 2 in pack.log but 1 in packed.json" \
    $tool ooc --out "$out/probe" --unit probe=size_probe --recount
grep -v "Device utilisation" "$out/pack.log.good" >"$out/probe/size_probe/pack.log"
expect no-section 2 "no device utilisation section" $tool ooc --out "$out/probe" --unit probe=size_probe --recount

# Count a hand-written full-design netlist and compare every row
expect design 0 "2 carry cells without a unit prefix given to binner[0] by their chain" \
    $tool design "$cases/design.json" --out "$out/design.json" --commit planted
expect design-rows 0 "" $tool baseline "$out/design.json" --out "$out/design.csv"
if tail -n +2 "$out/design.csv" | diff -u "$cases/design_expected.csv" - >"$out/design-rows.diff"; then
    echo "[growth-planted] design rows: equal to design_expected.csv"
else
    echo "[growth-planted] design rows: differ from design_expected.csv, WRONG"
    sed 's/^/    /' "$out/design-rows.diff"
    failed=1
fi

# Check the netlist against its own rows, a planted smaller lane 0 binner and the wrong mode
expect design-same 0 "every unit within a tenth" \
    $tool design "$cases/design.json" --out "$out/design.json" --baseline "$out/design.csv"
sed 's/^binner\[0\],unit,,11,/binner[0],unit,,9,/' "$out/design.csv" >"$out/design-small.csv"
expect design-over 1 "| binner[0] | 9 -> 11 | 9 |" \
    $tool design "$cases/design.json" --out "$out/design.json" --baseline "$out/design-small.csv"
expect design-mode 2 "baseline of an ooc run" $tool check "$out/design.json" --baseline "$out/baseline.csv"
expect design-unknown 2 "MULT18X18D, which is not counted" \
    $tool design "$cases/design_unknown.json" --out "$out/unknown.json"

if [ $failed -ne 0 ]; then
    echo "[growth-planted] FAILED"
    exit 1
fi
echo "[growth-planted] every planted case gave the expected result"
