#!/bin/sh
# Build and run the register bus smoke test, then on a planted lingering select
#
# usage: run.sh BUILD_DIR
out=$1
mkdir -p "$out"
here=tests/unit/regbus_smoke
units="rtl/regs/tt_regbus.v rtl/regs/tt_sys_regs.v rtl/eth/tt_packer_regs.v"

echo "[regbus-smoke] building the testbench"
iverilog -g2005 -Wall -Wno-timescale -o "$out/tb" $here/tb_regbus.v $units rtl/regs/tt_reg_stage.v || {
    echo "[regbus-smoke] FAIL: build"
    exit 1
}
vvp -n "$out/tb" || exit 1

# The monitors must catch a stage that lets the select linger
echo "[regbus-smoke] running on a stage with a lingering select"
iverilog -g2005 -Wall -Wno-timescale -o "$out/tb_linger" $here/tb_regbus.v $units \
    tests/cases/regbus/tt_reg_stage_linger.v || {
    echo "[regbus-smoke] FAIL: build of the planted stage"
    exit 1
}
vvp -n "$out/tb_linger" >"$out/linger.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "select high after its acknowledge" "$out/linger.log"; then
    tail -n 20 "$out/linger.log"
    echo "[regbus-smoke] FAIL: the lingering select was not caught"
    exit 1
fi
echo "[regbus-smoke] lingering select caught:"
grep -m 3 "FAIL" "$out/linger.log"
echo "[regbus-smoke] PASS"
