#!/usr/bin/env bash
# Top bench runs at the planned carriers per lane beyond design.json's twelve,
# on case files in tests/cases.
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/carriers.sh

out=build/extra_runs
runs=(reset_core_read)
count=$(sed -n -E 's/^  localparam int CARRIERS_PER_LANE = ([0-9]+);$/\1/p' rtl/prach_pkg.sv)

started=$SECONDS
if ! build_bench "$out" "$count" "${EXTRA_RUNS_JOBS:-2}"; then
  echo "extra runs: 0 of ${#runs[@]} runs passed"
  exit 1
fi
echo "built carriers $count ($((SECONDS - started)) s)"

failed=0
for run in "${runs[@]}"; do
  run_bench "$out" "carriers $count" "$run" +cases=tests/cases || failed=$((failed + 1))
done
echo "extra runs: $((${#runs[@]} - failed)) of ${#runs[@]} runs passed"
[ "$failed" -eq 0 ]
