#!/bin/bash
# Drift tracker and reference trigger test
set -u
out=$1
rtl=$(cd "${2:-rtl}" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
top=$(pwd)
mkdir -p "$out"

echo "[drift-smoke] compiling the tracker, time base and register bus from $rtl"
iverilog -g2005 -Wall -Wno-timescale -o "$out/sim" "$here/tb_drift_smoke.v" \
    "$rtl/tt_drift_tracker.v" "$rtl/io/tt_timebase.v" "$rtl"/regs/*.v \
    "$top/sim/ecp5/ODDRX1F.v" || { echo "FAIL: build"; exit 1; }

echo "[drift-smoke] simulating"
(cd "$out" && vvp -n sim) | tee "$out/sim.log"
if [ "${PIPESTATUS[0]}" -ne 0 ] || ! grep -q "simulation done" "$out/sim.log"; then
    echo "FAIL: simulation"
    exit 1
fi

echo "[drift-smoke] checking the trigger pulses"
python3 "$here/check_events.py" "$out"
status=$?

# The checker must see a trigger removed from chip 3's schedule
echo "[drift-smoke] checking again with one trigger of chip 3 removed"
python3 "$here/check_events.py" "$out" --plant >"$out/plant.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "FAIL: chip order" "$out/plant.log" \
        || python3 "$here/check_events.py" "$out" | grep -q "FAIL: chip order"; then
    cat "$out/plant.log"
    echo "FAIL: the removed trigger was not caught"
    exit 1
fi
echo "[drift-smoke] removed trigger caught:"
grep -A1 "FAIL: chip order" "$out/plant.log"
exit $status
