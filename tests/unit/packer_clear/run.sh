#!/bin/bash
# Packer counter clear test
set -u
out=$1
rtl=$(cd "${2:-rtl}" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
top=$(pwd)
mkdir -p "$out"

echo "[packer-clear] compiling tt_eth from $rtl"
iverilog -g2005 -Wall -Wno-timescale -o "$out/sim" \
    "$here/tb_packer_clear.v" "$here/tb_eth_group.v" "$here/tb_rgmii_capture.v" \
    "$rtl"/eth/*.v "$rtl"/io/tt_reset_copy.v "$top/sim/ecp5/DP16KD.v" || { echo "FAIL: build"; exit 1; }

echo "[packer-clear] simulating"
(cd "$out" && vvp -n sim) | tee "$out/sim.log"
if [ "${PIPESTATUS[0]}" -ne 0 ] || ! grep -q "tags offered" "$out/sim.log" || grep -q "^FAIL" "$out/sim.log"; then
    echo "FAIL: simulation"
    exit 1
fi

echo "[packer-clear] checking the streams"
python3 "$here/check_clear.py" "$out"
status=$?

# The checker must report a tag moved into the next stream
echo "[packer-clear] checking again with a planted tag in the wrong stream"
if python3 "$here/check_clear.py" "$out" --plant >"$out/plant.log" 2>&1 \
        || ! grep -q "planted tag reported" "$out/plant.log"; then
    cat "$out/plant.log"
    echo "FAIL: the planted tag was not caught"
    exit 1
fi
grep "planted tag reported" "$out/plant.log"
exit $status
