#!/bin/bash
# Restart-frame count cases against an earlier reader, which must fail
#
# usage: old_reader.sh OUT [COMMIT]
set -u
out=$1
commit=${2:-9028cec}
here=$(dirname "$0")
top=$here/../../..
mkdir -p "$out"

echo "[restart-count] reader of $commit"
git -C "$top" show "$commit:rtl/link/tt_link_reader.v" >"$out/tt_link_reader.v" \
    || { echo "FAIL: no reader at $commit"; exit 1; }

# Build without clear_hold when that reader has no such port
defines=""
if ! grep -q "clear_hold" "$out/tt_link_reader.v"; then
    echo "[restart-count] the reader has no clear_hold, built with it tied low"
    defines="-DREADER_WITHOUT_CLEAR_HOLD"
fi
iverilog -g2005 -Wall $defines -o "$out/old_reader.vvp" -s tb_restart_count \
    "$here/tb_restart_count.v" "$out/tt_link_reader.v" >"$out/build.log" 2>&1 \
    || { cat "$out/build.log"; echo "FAIL: build"; exit 1; }

echo "[restart-count] running the cases"
vvp -n "$out/old_reader.vvp" +group=all >"$out/run.log" 2>&1
rc=$?
grep -E '^\[restart-count\]|^ERROR \(' "$out/run.log"
if [ $rc -eq 0 ] || ! grep -q "cases, [1-9][0-9]* failed" "$out/run.log"; then
    echo "FAIL: the reader of $commit passed, log $out/run.log"
    exit 1
fi
echo "PASS: the reader of $commit fails, log $out/run.log"
