#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
out="${PINS_BUILD:-build/pins}/check"
mkdir -p "$out"
passed=0
failed=0

if python3 scripts/check_pinout.py --lpf constraints/sangay.lpf > "$out/sangay.log" 2>&1; then
    echo "PASS: constraints/sangay.lpf is accepted"
    passed=$((passed + 1))
else
    echo "FAIL: constraints/sangay.lpf is rejected"
    cat "$out/sangay.log"
    failed=$((failed + 1))
fi

for case in tests/cases/pinout/bad_*.lpf; do
    name=$(basename "$case" .lpf)
    expect=$(sed -n 's/^# Expect: //p' "$case")
    python3 scripts/check_pinout.py --lpf "$case" > "$out/$name.log" 2>&1
    status=$?
    if [ -z "$expect" ]; then
        echo "FAIL: $name has no Expect line"
        failed=$((failed + 1))
    elif [ "$status" -eq 1 ] && grep -qF -- "$expect" "$out/$name.log"; then
        echo "PASS: $name is rejected ($expect)"
        passed=$((passed + 1))
    else
        echo "FAIL: $name exit $status, expected error not reported: $expect"
        cat "$out/$name.log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
