#!/usr/bin/env bash
# The CI sequence. Independent steps run side by side at pinned thread
# counts; every step is counted, and the last line gives the totals.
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

# A step whose inputs come from an earlier step that failed does not run,
# and counts as failed, because make would only build that step again.
first_failed() {
  local earlier
  for earlier in "$@"; do
    if ! grep -qx pass "$log/$earlier.status" 2>/dev/null; then
      echo "$earlier"
      return
    fi
  done
}

# run_after RUNNER EARLIER NAME COMMAND...: RUNNER is step or step_fails
run_after() {
  local runner=$1
  local earlier=$2
  local name=$3
  shift 3
  local missing
  missing=$(first_failed $earlier)
  if [ -z "$missing" ]; then
    "$runner" "$name" "$@"
  else
    echo "fail" > "$log/$name.status"
    echo "FAIL  $name: not run, because $missing did not pass"
  fi
}

step_after() {
  run_after step "$@"
}

# threads of each branch, 15 in all while the function checks run
#   top function checks (bench, coverage, mutants)            5
#   small function checks, one after another                  2
#   top synthesis                                             2
#   partition flow to placement, then its early sign-off      4
#   partition views, then top placement beside the top's
#   early sign-off (2 more, once both views and netlist are in) 4
#   partition checks beside its repair                        1
# The two flow branches overlap the function checks by about three minutes.
FLOW_THREADS=4
export FLOW_THREADS

function_checks() {
  step signoff_top_function signoff run signoff/prach_top.toml --only lock,design,bench,coverage,mutants -j 5 \
    --out build/signoff/ci_top_function
}

small_checks() {
  step model_selfcheck python3 model/test_model.py
  step xcheck scripts/xcheck.sh
  step xcheck_bad_input scripts/xcheck.sh --bad
  step signoff_lane_design signoff run signoff/prach_lane.toml --only lock,design -j 2 --out build/signoff/ci_lane_design
  step carrier_range make carrier-range CARRIER_RANGE_JOBS=2
  step extra_runs make extra-runs EXTRA_RUNS_JOBS=2
  step eco_held_route_checks make eco-held-route-checks
  step power_breakdown_bad make power-breakdown-bad
  step eco_slew_checks make eco-slew-checks
}

# The top's synthesis is its own make, beside the partition's: the two
# touch no common stamp, so they can run at once.
top_synthesis() {
  step flow_top_synth make synth-top
}

# The top is placed with the partition's views from its floorplan, which has
# the partition's outline, pins and grid but no placement, so that the top's
# placement does not wait for the partition's. The top's timing there reads
# the partition without wires; CI judges the floorplan and scan targets of
# the placed top, not its timing.
partition_flow() {
  step_after flow_lane_floorplan flow_lane_global_place make build/flow/prach_lane/global_place.odb
  step_after flow_lane_global_place lane_global_place_checks make ci-checks FLOW_THREADS=1 &
  local checks=$!
  step_after flow_lane_global_place flow_lane_place make place-lane
  step_after flow_lane_place early_lane signoff run signoff/prach_lane.toml --early build/flow/prach_lane/place.odb \
    -j 2 --out build/signoff/ci_lane_early
  wait "$checks"
}

top_placement() {
  local top=$1
  step_after flow_lane_floorplan flow_lane_views make abstract-lane LANE_VIEW_STAGE=floorplan

  # no second make on the top's stamps while its synthesis runs
  wait "$top"
  # The top's early sign-off reads the partition's Liberty views, so it
  # waits for them as well as for the top's netlist.
  step_after "flow_lane_views flow_top_synth" early_top signoff run signoff/prach_top.toml --early \
    build/flow/prach_top/synth.v -j 2 --out build/signoff/ci_top_early &
  local early=$!
  step_after "flow_lane_views flow_top_synth" flow_top_place make place-top LANE_VIEW_STAGE=floorplan
  wait "$early"
}

implementation_checks() {
  top_synthesis &
  local top=$!

  step flow_lane_floorplan make floorplan-lane
  partition_flow &
  local partition=$!
  top_placement "$top"
  wait "$partition"

  step_after "flow_top_place flow_lane_place" check_floorplan make check-floorplan LANE_VIEW_STAGE=floorplan
  run_after step_fails "flow_top_place flow_lane_place" check_floorplan_bad_input make check-floorplan \
    LANE_VIEW_STAGE=floorplan FLOORPLAN_SETTINGS=tests/cases/floorplan_bad_settings.tcl
}

function_checks &
small_checks &
implementation_checks &
wait

passed=$(grep -l pass "$log"/*.status | wc -l)
failed=$(grep -l fail "$log"/*.status | wc -l)
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
