#!/bin/bash
# MAC address update test
set -u
out=$1
rtl=$(cd "${2:-rtl}" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
top=$(pwd)
mkdir -p "$out"

echo "[mac-update] compiling tt_eth from $rtl"
iverilog -g2005 -Wall -Wno-timescale -o "$out/sim" \
    "$here/tb_mac_update.v" "$here/../packer_clear/tb_eth_group.v" \
    "$here/../packer_clear/tb_rgmii_capture.v" \
    "$rtl"/eth/*.v "$rtl"/io/tt_reset_copy.v "$top/sim/ecp5/DP16KD.v" || { echo "FAIL: build"; exit 1; }

echo "[mac-update] simulating"
(cd "$out" && vvp -n sim) | tee "$out/sim.log"
if [ "${PIPESTATUS[0]}" -ne 0 ] || ! grep -q "frames, .* errors" "$out/sim.log" || grep -q "^FAIL" "$out/sim.log"; then
    echo "FAIL: simulation"
    exit 1
fi

echo "[mac-update] checking every frame's addresses"
python3 "$here/check_mac.py" "$out"
status=$?

# The checker must see frames carry an address before its logged write
echo "[mac-update] checking again with one low-half write logged 2 us late"
python3 "$here/check_mac.py" "$out" --plant >"$out/plant.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "planted write reported" "$out/plant.log"; then
    cat "$out/plant.log"
    echo "FAIL: the late write was not caught"
    exit 1
fi
grep "planted" "$out/plant.log"
exit $status
