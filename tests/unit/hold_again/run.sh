#!/bin/bash
# Link hold asserted again from HOLD_RELEASE, under Icarus
set -u
out=$1
here=$(dirname "$0")
top=$here/../../..
mkdir -p "$out"

echo "[link-hold-again] compiling"
iverilog -g2005 -Wall -o "$out/hold_again.vvp" -s tb_hold_again \
    "$here/tb_hold_again.v" "$top"/rtl/link/*.v >"$out/build.log" 2>&1 \
    || { cat "$out/build.log"; echo "FAIL: build"; exit 1; }

echo "[link-hold-again] running the four causes"
vvp -n "$out/hold_again.vvp" >"$out/run.log" 2>&1
rc=$?
grep -E '^\[hold-again\]|^FAIL|^PASS' "$out/run.log"
status=0
if [ $rc -ne 0 ] || ! grep -qx PASS "$out/run.log"; then
    status=1
fi

# Put back the flush rule that fired only from HOLD_IDLE, which must fail
echo "[link-hold-again] run with the flush rule from HOLD_IDLE only"
rm -rf "$out/idle_only"
mkdir -p "$out/idle_only"
cp "$top"/rtl/link/*.v "$out/idle_only/"
python3 - "$out/idle_only/tt_link_rx.v" <<'EOF' || { echo "[link-hold-again] FAIL: cannot plant the old rule"; exit 1; }
import pathlib
import re
import sys

path = pathlib.Path(sys.argv[1])
text = path.read_text()
pattern = re.compile(r"flush_event <= \(hold_state == HOLD_IDLE && hold_wanted\) \|\|\n\s*"
                     r"\(hold_state == HOLD_RELEASE && !run_done_seen && \(hold_again \|\| hold_wanted\)\);")
text, count = pattern.subn("flush_event <= (hold_state == HOLD_IDLE) && hold_wanted;", text)
if count != 1:
    sys.exit(f"found the flush rule {count} times in {path}")
path.write_text(text)
EOF
iverilog -g2005 -Wall -o "$out/idle_only.vvp" -s tb_hold_again \
    "$here/tb_hold_again.v" "$out"/idle_only/*.v >"$out/idle_only_build.log" 2>&1 \
    || { cat "$out/idle_only_build.log"; echo "FAIL: build with the old rule"; exit 1; }
vvp -n "$out/idle_only.vvp" >"$out/idle_only.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "from HOLD_RELEASE without a capture restart" "$out/idle_only.log"; then
    echo "[link-hold-again] FAIL: the old flush rule was not caught"
    exit 1
fi
grep -m1 "without a capture restart" "$out/idle_only.log"
echo "[link-hold-again] old flush rule caught"

if [ $status -ne 0 ]; then
    echo "FAIL"
    exit 1
fi
echo "PASS"
