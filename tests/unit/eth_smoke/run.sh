#!/bin/sh
# Build and run the Ethernet smoke test
#
# usage: run.sh BUILD_DIR [RTL_ROOT]
set -e
out=$1
rtl=${2:-rtl}
mkdir -p "$out"

echo "[eth-smoke] building the testbench from $rtl"
verilator --cc --exe --build -j 4 -O2 -Wall -Wno-DECLFILENAME -Wno-SYNCASYNCNET \
    --x-assign unique --x-initial unique --top-module tb_eth_top -Mdir "$out/obj" -o tb_eth \
    tests/unit/eth_smoke/tb_eth_top.v "$rtl"/eth/*.v "$rtl"/regs/*.v "$rtl"/io/tt_reset_copy.v \
    sim/ecp5/DP16KD.v tests/unit/eth_smoke/tb_eth.cpp >"$out/build.log" 2>&1 || {
    tail -n 30 "$out/build.log"
    exit 1
}

# Registers without an initial value start random, as on the top level
for seed in 1 2; do
    echo "[eth-smoke] running with seed $seed for the initial values"
    "$out/obj/tb_eth" +verilator+rand+reset+2 +verilator+seed+$seed
done

echo "[eth-smoke] four-state check after reset"
iverilog -g2005 -Wall -Wno-timescale -s tb_eth_xcheck -o "$out/xcheck" \
    tests/unit/eth_smoke/tb_eth_xcheck.v "$rtl"/eth/*.v "$rtl"/io/tt_reset_copy.v sim/ecp5/DP16KD.v
vvp -n "$out/xcheck"
