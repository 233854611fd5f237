#!/bin/bash
# Lock rules of the link hunt over every coarse[19:16] region
set -u
out=$1
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"

echo "[lock-rules] full check"
python3 "$here/check_lock_rules.py" | tee "$out/check.log"
status=${PIPESTATUS[0]}
grep -q "^PASS" "$out/check.log" || status=1

# Each planted rule removal must be caught by the hunts
for planted in "idle_pair:locked at wrong offset 132" "repeat:no lock in"; do
    rule=${planted%%:*}
    expect=${planted#*:}
    echo "[lock-rules] hunts with the $rule rule left out"
    if python3 "$here/check_lock_rules.py" --quick --hunts-only --drop-rule "$rule" \
            >"$out/plant_$rule.log" 2>&1 || ! grep -q "$expect" "$out/plant_$rule.log"; then
        tail -n 5 "$out/plant_$rule.log"
        echo "FAIL: leaving out the $rule rule was not caught"
        exit 1
    fi
    grep -m1 "$expect" "$out/plant_$rule.log"
done
exit $status
