#!/bin/bash
# Calendar queue drain order and drop test
set -u
out=$1
here=$(dirname "$0")
top=$here/../../..
mkdir -p "$out"

echo "[unit-bank] compiling"
iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array -o "$out/sim" \
    "$here/tb_bank.v" "$top"/rtl/queue/*.v "$top"/rtl/io/tt_reset_copy.v || { echo "FAIL: build"; exit 1; }

echo "[unit-bank] running"
vvp -n "$out/sim" >"$out/run.log" 2>&1
rc=$?
grep -E '^\[tb_bank\] (review case at|link 2 lost|random|late|stale)|^PASS' "$out/run.log"
grep -E '^FAIL' "$out/run.log" | sed 's/, cycle [0-9]*//' | sort | uniq -c | sort -rn | head -n 20
status=0
if [ $rc -ne 0 ] || ! grep -qx PASS "$out/run.log"; then
    status=1
fi

# Plant one wrong expectation among the drained entries, which must be reported
echo "[unit-bank] run with a planted wrong expectation at drained entry 1"
vvp -n "$out/sim" +plant=1 +quick >"$out/plant.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "FAIL: planted error" "$out/plant.log"; then
    echo "[unit-bank] FAIL: the planted error was not caught"
    exit 1
fi
grep -m1 "FAIL: planted error" "$out/plant.log"
echo "[unit-bank] planted error caught"

if [ $status -ne 0 ]; then
    echo "FAIL"
    exit 1
fi
echo "PASS"
