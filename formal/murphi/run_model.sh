#!/bin/sh
set -u

if [ $# -lt 4 ]; then
    echo "usage: run_model.sh MODEL BUILD_DIR NAME pass|REGEX [CONSTANT=VALUE ...]" >&2
    exit 2
fi
model=$1
build=$2
name=$3
expect=$4                       # pass, or a regex the reported violation must match
shift 4
limit=${MODEL_TIME_LIMIT:-300}

fail() {
    echo "$name: FAIL: $*" >&2
    exit 1
}

command -v rumur >/dev/null 2>&1 || fail "rumur not found (Debian package rumur)"
command -v cc >/dev/null 2>&1 || fail "no C compiler (cc) found"
command -v timeout >/dev/null 2>&1 || fail "timeout not found (coreutils)"
[ -f "$model" ] || fail "model $model not found"
mkdir -p "$build" || fail "cannot create $build"

# CONSTANTS
cp "$model" "$build/$name.m" || fail "cannot copy $model"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $constant : [^;]*;" "$build/$name.m" || fail "constant $constant not in $model"
    sed -i "s/^  $constant : [^;]*;/  $constant : $value;/" "$build/$name.m" || fail "cannot set $constant"
done

# GENERATE AND COMPILE
rumur --value-type int16_t --pack-state off --output "$build/$name.c" "$build/$name.m" \
    > "$build/$name.rumur.log" 2>&1 || fail "rumur failed, see $build/$name.rumur.log"
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
    > "$build/$name.cc.log" 2>&1 || fail "cc failed, see $build/$name.cc.log"

# CHECK
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "did not finish within $limit s"
states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
[ -n "$states" ] || fail "no state count in $build/$name.log (exit status $status)"

if [ "$expect" = pass ]; then
    [ $status -eq 0 ] || fail "checker reports an error (exit status $status), see $build/$name.log"
    grep -q 'No error found\.' "$build/$name.log" || fail "no 'No error found.' in $build/$name.log"
    count=$(echo "$states" | sed 's/^\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules fired/')
    echo "$name: pass, $count, $seconds s"
else
    [ $status -ne 0 ] || fail "expected a violation matching '$expect', checker found none"
    found=$(sed -n '/error trace for the error/{n;n;p;q}' "$build/$name.log" | sed 's/^[[:space:]]*//')
    [ -n "$found" ] || found=$(grep -m 1 'liveness property .* violated' "$build/$name.log" | sed 's/^[[:space:]]*//')
    [ -n "$found" ] || fail "checker exited with status $status but printed no error"
    echo "$found" | grep -Eq "$expect" || fail "violation '$found' does not match '$expect'"
    echo "$name: violation found as expected: $found"
fi
