#!/bin/bash
# Build and run the dead-time test of the binner, then prove that it can fail
#
# usage: run.sh BUILD_DIR RTL_FILES...
set -u
out=$1; shift
mkdir -p "$out"
here=$(dirname "$0")

# The saturation case presets the binner's count RAM through the hierarchy
echo "[binner-deadtime] compiling"
iverilog -g2005 -Wall -DSUPPRESSED_COUNT=dut.suppressed -o "$out/sim" "$here/tb_binner_deadtime.v" "$@" || {
    echo "[binner-deadtime] FAIL: build"
    exit 1
}

status=0
for seed in 7 31; do
    echo "[binner-deadtime] running, seed $seed"
    vvp -n "$out/sim" +seed=$seed >"$out/run-$seed.log" 2>&1
    grep -E "^\[binner-deadtime\]|^FAIL|^      " "$out/run-$seed.log"
    if ! grep -qx PASS "$out/run-$seed.log"; then
        echo "[binner-deadtime] FAIL: seed $seed"
        status=1
    fi
done
[ $status -eq 0 ] || exit 1

# Each planted error of the reference must be caught against the RTL alone,
# with the outcomes that the cases expect left unchecked
names=(boundary "narrow compare" "restart keeps the state" "late write" "reference sets L" "count stops early"
       "FIFO of 16 tags")
for plant in 1 2 3 4 5 6 7; do
    name=${names[$((plant - 1))]}
    vvp -n "$out/sim" +plant=$plant +no_expect >"$out/plant-$plant.log" 2>&1
    caught=$(grep -m1 "^FAIL" "$out/plant-$plant.log")
    if grep -qx PASS "$out/plant-$plant.log" || [ -z "$caught" ] || echo "$caught" | grep -q "reference disagrees"; then
        echo "[binner-deadtime] FAIL: planted $name was not caught against the RTL"
        status=1
    else
        echo "[binner-deadtime] planted $name caught: $caught"
    fi
done

# The outcomes that the cases expect must catch a wrong reference by themselves
vvp -n "$out/sim" +plant=1 >"$out/plant-expect.log" 2>&1
if grep -q "^FAIL: reference disagrees" "$out/plant-expect.log"; then
    echo "[binner-deadtime] planted boundary caught by the expected outcomes"
else
    echo "[binner-deadtime] FAIL: planted boundary not caught by the expected outcomes"
    status=1
fi
[ $status -eq 0 ] && echo "[binner-deadtime] PASS"
exit $status
