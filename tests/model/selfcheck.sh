#!/bin/sh
binary=$1
case_file=$2
log_dir=$3
mkdir -p "$log_dir"

for mode in --case --reference-case; do
  log="$log_dir/selfcheck$mode.log"
  if "$binary" $mode "$case_file" > "$log" 2>&1; then
    echo "selfcheck: $mode passed the wrong expectation in $case_file"
    exit 1
  fi
  if ! grep -q "^0 passed, 1 failed$" "$log"; then
    echo "selfcheck: $mode did not report one failed test, see $log"
    exit 1
  fi
  if ! grep -q ": bits [0-9]*, expected 98305" "$log"; then
    echo "selfcheck: $mode failed for another reason than the wrong bits, see $log"
    exit 1
  fi
done

# The reference reading agrees with every other field, so the bits line must be its only failure.
failures=$(grep -c "^  .*CHECK" "$log_dir/selfcheck--reference-case.log")
if [ "$failures" -ne 1 ]; then
  echo "selfcheck: the reference reading shows $failures failures instead of one"
  exit 1
fi
echo "selfcheck: the wrong bits expectation was reported as a failure by the model run and by the reference reading"
