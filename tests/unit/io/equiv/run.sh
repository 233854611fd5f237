#!/bin/bash
# Time base retiming against its last single-register form
set -u
out=${1:?usage: run.sh OUT_DIR [DEPTH]}
depth=${2:-80}
reference=dc30ae6
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
mkdir -p "$out"

echo "[timebase-equiv] reference tt_timebase.v of $reference"
git -C "$root" show "$reference:rtl/io/tt_timebase.v" | sed 's/^module tt_timebase /module tt_timebase_orig /' > "$out/orig.v" || exit 1
cp "$root/rtl/io/tt_timebase.v" "$out/new.v"
cp "$here/miter.sv" "$out/miter.sv"

# Compare the first and then the second half-cycle pattern of every pin,
# through a stand-in ODDRX1F that registers one of its data inputs
status=0
for half in 0 1; do
    cat > "$out/oddr$half.v" <<VERILOG
module ODDRX1F (input SCLK, input RST, input D0, input D1, output reg Q);
    initial Q = 1'b0;
    always @(posedge SCLK) Q <= D$half;
endmodule
VERILOG
    cat > "$out/half$half.sby" <<SBY
[options]
mode bmc
depth $depth

[engines]
smtbmc yices

[script]
read_verilog oddr$half.v
read_verilog orig.v new.v
read_verilog -formal miter.sv
prep -top miter

[files]
oddr$half.v
orig.v
new.v
miter.sv
SBY
    echo "[timebase-equiv] half $half, $depth cycles from reset"
    if ! (cd "$out" && sby -f "half$half.sby" > "half$half.log" 2>&1) || ! grep -q "DONE (PASS" "$out/half$half.log"; then
        grep "summary" "$out/half$half.log" | tail -n 3
        status=1
    fi
done
[ $status -eq 0 ] && echo "[timebase-equiv] every output equal in every cycle"
exit $status
