#!/bin/bash
# Restart-frame count of the link reader under Icarus
#
# usage: run.sh OUT [GROUP]
# GROUP is main (the default, with the planted fault after it), limit_edge
# or all.
set -u
out=$1
group=${2:-main}
here=$(dirname "$0")
top=$here/../../..
mkdir -p "$out"

echo "[restart-count] compiling"
iverilog -g2005 -Wall -o "$out/restart_count.vvp" -s tb_restart_count \
    "$here/tb_restart_count.v" "$top/rtl/link/tt_link_reader.v" >"$out/build.log" 2>&1 \
    || { cat "$out/build.log"; echo "FAIL: build"; exit 1; }

echo "[restart-count] running the $group cases"
vvp -n "$out/restart_count.vvp" +group="$group" >"$out/run.log" 2>&1
rc=$?
grep -E '^\[restart-count\]|^ERROR|^FAIL|^PASS' "$out/run.log"
status=0
if [ $rc -ne 0 ] || ! grep -qx PASS "$out/run.log"; then
    status=1
fi
if [ "$group" != main ]; then
    [ $status -eq 0 ] && echo "PASS" || echo "FAIL"
    exit $status
fi

# Plant a count that saturates at 3, which must fail the four-clear case
echo "[restart-count] run with the count saturating at 3"
mkdir -p "$out/plant"
python3 - "$top/rtl/link/tt_link_reader.v" "$out/plant/tt_link_reader.v" <<'PLANT' \
    || { echo "[restart-count] FAIL: cannot plant the fault"; exit 1; }
import pathlib
import sys

text = pathlib.Path(sys.argv[1]).read_text()
rule = "count_clear ? ((due_left == DUE_UNKNOWN) ? DUE_UNKNOWN : due_left + 9'd1)"
if text.count(rule) != 1:
    sys.exit(f"found the saturation {text.count(rule)} times in {sys.argv[1]}")
text = text.replace(rule, "count_clear ? ((due_left >= 9'd3) ? 9'd3 : due_left + 9'd1)")
pathlib.Path(sys.argv[2]).write_text(text)
PLANT
iverilog -g2005 -Wall -o "$out/plant.vvp" -s tb_restart_count \
    "$here/tb_restart_count.v" "$out/plant/tt_link_reader.v" >"$out/plant_build.log" 2>&1 \
    || { cat "$out/plant_build.log"; echo "FAIL: build with the planted fault"; exit 1; }
vvp -n "$out/plant.vvp" >"$out/plant.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "^ERROR.*(4 clears outstanding)" "$out/plant.log"; then
    echo "[restart-count] FAIL: the planted saturation was not caught"
    exit 1
fi
grep -m1 "^ERROR.*(4 clears outstanding)" "$out/plant.log"
grep "cases," "$out/plant.log"
echo "[restart-count] planted saturation caught"

if [ $status -ne 0 ]; then
    echo "FAIL"
    exit 1
fi
echo "PASS"
