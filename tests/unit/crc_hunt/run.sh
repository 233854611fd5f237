#!/bin/bash
# Link receiver hunt, lock and chance CRC pass test
set -u
out=$1
here=$(dirname "$0")
top=$here/../../..
mkdir -p "$out"

echo "[unit-crc-hunt] building reference frames with model/frames.py"
frames=$(cd "$top" && python3 -c '
from model import frames
print(" ".join("+frame%d=%040x" % (n, f) for n, f in enumerate([
    frames.idle_frame(0xA0123),
    frames.restart_frame(0),
    frames.build_frame(0x0123456789ABCDEF0FEDCBA987654321, 0x5432F, 5, False),
    frames.build_frame(0xFFFF0000FFFF0000FFFF0000FFFF0000, 0xFFFFF, 7, True)])))') || exit 1

echo "[unit-crc-hunt] compiling with Verilator"
verilator --binary --timing -j 4 -Wall -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
    -Wno-INITIALDLY -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-SYNCASYNCNET -Wno-ZERODLY \
    --top-module tb_crc_hunt -Mdir "$out/obj" "$here/tb_crc_hunt.v" "$top"/rtl/link/*.v \
    >"$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "FAIL: build"; exit 1; }

echo "[unit-crc-hunt] running 320 hunts, bursts, restart distances and late restart frames"
"$out/obj/Vtb_crc_hunt" $frames >"$out/run.log" 2>&1
rc=$?
grep -E '^\[tb_crc_hunt\]|^FAIL|^PASS' "$out/run.log"
status=0
if [ $rc -ne 0 ] || ! grep -qx PASS "$out/run.log"; then
    status=1
fi

# Plant one wrong expectation among the checked items, which must be reported
echo "[unit-crc-hunt] run with a planted wrong expectation at item 40"
"$out/obj/Vtb_crc_hunt" $frames +offsets=2 +plant=40 >"$out/plant.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "FAIL: planted mismatch" "$out/plant.log"; then
    echo "[unit-crc-hunt] FAIL: the planted error was not caught"
    exit 1
fi
grep -m1 "FAIL: planted mismatch" "$out/plant.log"
echo "[unit-crc-hunt] planted error caught"

if [ $status -ne 0 ]; then
    echo "FAIL"
    exit 1
fi
echo "PASS"
