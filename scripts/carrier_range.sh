#!/usr/bin/env bash
# The top bench at one and three carriers per lane: workload, reset_lane and
# strobe_reject, each count on its own copy of prach_pkg, and at three the
# retuning sweep of each lane's third carrier.
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/carriers.sh

out=build/carrier_range
jobs=${CARRIER_RANGE_JOBS:-2}
counts=(1 3)
declare -A runs
runs[1]="workload reset_lane strobe_reject"
runs[3]="workload reset_lane strobe_reject retune_sweep"

failed=0
total=0
for count in "${counts[@]}"; do
  read -r -a count_runs <<< "${runs[$count]}"
  total=$((total + ${#count_runs[@]}))
  started=$SECONDS
  if ! build_bench "$out/carriers_$count" "$count" "$jobs"; then
    failed=$((failed + ${#count_runs[@]}))
    continue
  fi
  echo "built carriers $count ($((SECONDS - started)) s)"
  for run in "${count_runs[@]}"; do
    run_bench "$out/carriers_$count" "carriers $count" "$run" || failed=$((failed + 1))
  done
done

echo "carrier range: $((total - failed)) of $total runs passed"
[ "$failed" -eq 0 ]
