#!/usr/bin/env bash
# usage: run_device.sh BUILD SYNTH_JSON LPF "SEEDS" [extra nextpnr options]
set -uo pipefail
build=$1
json=$2
lpf=$3
seeds=$4
shift 4

# PLACE AND ROUTE, ONE SEED PER CORE
mkdir -p "$build/pnr"
pids=""
for seed in $seeds; do
  rm -rf "$build/pnr/seed$seed"
  # the floorplan's region table goes to standard output
  scripts/run_pnr.sh "$build/pnr" "$json" "$lpf" "$seed" --timing-allow-fail "$@" > "$build/pnr/seed$seed.out" 2>&1 &
  pids="$pids $!"
done
for pid in $pids; do wait "$pid"; done

# SUMMARIES
best=""
best_ratio=0
for seed in $seeds; do
  dir=$build/pnr/seed$seed
  if [ ! -s "$dir/report.json" ] || [ ! -s "$dir/sangay_top.config" ]; then
    echo "seed $seed: no routed result"
    grep -E "ERROR|error" "$dir/nextpnr.log" 2>/dev/null | tail -3
    continue
  fi
  python3 scripts/pnr_summary.py "$dir/report.json" > "$dir/summary.md"
  ratio=$(python3 -c "
import json, sys
fmax = json.load(open('$dir/report.json'))['fmax']
print(min(v['achieved'] / v['constraint'] for v in fmax.values()))")
  echo "seed $seed: worst clock at $ratio of its target"
  if python3 -c "import sys; sys.exit(0 if $ratio > $best_ratio else 1)"; then
    best=$seed
    best_ratio=$ratio
  fi
done
# NO ROUTED SEED
# The first seed is placed again without routing, so that its placement and
# the timing estimated after placement are still recorded.
if [ -z "$best" ]; then
  first=${seeds%% *}
  dir=$build/pnr/placed$first
  mkdir -p "$dir"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$json" --lpf "$lpf" --seed "$first" --placer static \
    --pre-place flow/floorplan.py --no-route --timing-allow-fail --write "$dir/placed.json" --log "$dir/nextpnr.log" > "$dir/nextpnr.out" 2>&1
  python3 scripts/placement_png.py "$dir/placed.json" "$build/pnr/placement.png" > "$build/pnr/placement.txt"
  grep -E "Max frequency for clock" "$dir/nextpnr.log"
  echo "no seed routed; placement of seed $first drawn in $build/pnr/placement.png"
  exit 1
fi

# BEST SEED: PICTURE AND BITSTREAM
dir=$build/pnr/seed$best
python3 scripts/placement_png.py "$dir/routed.json" "$build/pnr/placement.png" > "$build/pnr/placement.txt"
ecppack --compress "$dir/sangay_top.config" "$build/pnr/sangay_top.bit"
echo "best seed $best"
cat "$dir/summary.md"
python3 -c "import sys; sys.exit(0 if $best_ratio >= 1.0 else 1)" || { echo "timing missed on every seed"; exit 1; }
