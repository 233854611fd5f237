#!/bin/bash
# Queue smoke test: random traffic on two seeds, counter clears, then every directed case
set -u
out=${1:-build/queue/smoke}
mkdir -p "$out"
echo "[queue-smoke] compiling"
iverilog -g2005 -Wall -Wno-timescale -o "$out/tb" tests/unit/queue_smoke/tb_queue.v \
    rtl/queue/tt_queue.v rtl/queue/tt_queue_bank.v rtl/io/tt_reset_copy.v || exit 1

fail=0
for seed in 1 2; do
    echo "[queue-smoke] random traffic, seed $seed"
    vvp -n "$out/tb" +seed=$seed +cycles=40000 >"$out/random-$seed.log" 2>&1
    status=$?
    grep -E "^\[queue-smoke\]|ERROR" "$out/random-$seed.log" | head -n 40
    grep -q "\[queue-smoke\] PASS" "$out/random-$seed.log" && [ $status -eq 0 ] || fail=1
done

echo "[queue-smoke] counter clears through the binner and the queue"
iverilog -g2005 -Wall -Wno-timescale -o "$out/tb_clear" tests/unit/queue_smoke/tb_clear.v \
    rtl/lane/tt_binner.v rtl/lane/tt_binner_fifo.v rtl/queue/tt_queue.v rtl/queue/tt_queue_bank.v \
    rtl/io/tt_reset_copy.v || exit 1
vvp -n "$out/tb_clear" >"$out/clear.log" 2>&1
status=$?
grep -E "^\[queue-clear\]|ERROR" "$out/clear.log" | head -n 40
grep -q "\[queue-clear\] PASS" "$out/clear.log" && [ $status -eq 0 ] || fail=1

# The same clears with the old time base unflagged must fail
echo "[queue-smoke] counter clears with the old time base unflagged, which must fail"
vvp -n "$out/tb_clear" +no_discard >"$out/clear-unflagged.log" 2>&1
if grep -q "ERROR: tag of an old time base in the new stream" "$out/clear-unflagged.log" &&
   ! grep -q "\[queue-clear\] PASS" "$out/clear-unflagged.log"; then
    grep -m1 ERROR "$out/clear-unflagged.log"
    echo "[queue-smoke] unflagged clears caught"
else
    echo "[queue-smoke] unflagged clears were not caught"
    fail=1
fi

cases=$(ls tests/cases/queue/*.txt 2>/dev/null)
[ -n "$cases" ] || { echo "[queue-smoke] no directed case found"; exit 1; }
for case in $cases; do
    name=$(basename "$case" .txt)
    vvp -n "$out/tb" +case="$case" >"$out/$name.log" 2>&1
    status=$?
    grep -E "ERROR" "$out/$name.log" | head -n 20
    if grep -q "\[queue-smoke\] PASS" "$out/$name.log" && [ $status -eq 0 ]; then
        echo "[queue-smoke] $name: PASS"
    else
        echo "[queue-smoke] $name: FAIL"
        fail=1
    fi
done
exit $fail
