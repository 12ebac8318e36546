#!/usr/bin/env bash
# The CI sequence. The functional checks and the flow run side by side; every
# step is counted, and the last line gives the totals.
set -uo pipefail
cd "$(dirname "$0")/.."

log=build/ci
mkdir -p "$log"
rm -f "$log"/*.status

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    echo "pass" > "$log/$name.status"
    echo "PASS  $name ($((SECONDS - started)) s)"
  else
    echo "fail" > "$log/$name.status"
    echo "FAIL  $name ($((SECONDS - started)) s), last lines of $log/$name.log:"
    tail -n 15 "$log/$name.log" | sed 's/^/      /'
  fi
}

# expects a failure: a check must catch its bad input
step_fails() {
  local name=$1
  shift
  if "$@" > "$log/$name.log" 2>&1; then
    echo "fail" > "$log/$name.status"
    echo "FAIL  $name: the bad input passed"
  else
    echo "pass" > "$log/$name.status"
    echo "PASS  $name (bad input caught)"
  fi
}

function_checks() {
  step model_selfcheck python3 model/test_model.py
  step signoff_top_function signoff run signoff/prach_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_top_function
  step signoff_lane_design signoff run signoff/prach_lane.toml --only lock,design --out build/signoff/ci_lane_design
  step xcheck scripts/xcheck.sh
  step xcheck_bad_input scripts/xcheck.sh --bad
}

implementation_checks() {
  step flow_lane_global_place make ci-flow
  step flow_place_both make -j 3 place-lane place-top LANE_VIEW_STAGE=cts
  step early_lane signoff run signoff/prach_lane.toml --early build/flow/prach_lane/place.odb --out build/signoff/ci_lane_early
  step early_top signoff run signoff/prach_top.toml --early build/flow/prach_top/synth.v --out build/signoff/ci_top_early
  step check_floorplan make check-floorplan LANE_VIEW_STAGE=cts
  step_fails check_floorplan_bad_input make check-floorplan LANE_VIEW_STAGE=cts FLOORPLAN_SETTINGS=tests/cases/floorplan_bad_settings.tcl
}

function_checks &
implementation_checks &
wait

passed=$(grep -l pass "$log"/*.status | wc -l)
failed=$(grep -l fail "$log"/*.status | wc -l)
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
