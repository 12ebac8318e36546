#!/usr/bin/env bash
# The top bench at one and three carriers per lane: workload, reset_lane and
# strobe_reject, each count on its own copy of prach_pkg.
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/carriers.sh

out=build/carrier_range
jobs=${CARRIER_RANGE_JOBS:-2}
counts=(1 3)
runs=(workload reset_lane strobe_reject)
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# Verilator with the kit models of tb/models, on a copy of the package at
# the count (scripts/carriers.sh). The options are the project's own, set to
# those of sign-off's bench build as its build.log.cmd read in run 18; a
# change on sign-off's side does not reach them.
build_bench() {
  local count=$1
  local dir=$out/carriers_$count
  rm -rf "$dir"
  mkdir -p "$dir"
  cp rtl/prach_pkg.sv "$dir/prach_pkg.sv"
  set_carriers "$dir/prach_pkg.sv" "$count" || return 1
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -j "$jobs" --Mdir "$dir/obj" --top-module prach_tb -o bench \
    "${files[@]/rtl\/prach_pkg.sv/$dir/prach_pkg.sv}" tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
    tb/prach_tb.sv > "$dir/build.log" 2>&1 || { tail -n 20 "$dir/build.log"; echo "carriers $count: build failed"; return 1; }
}

# A run passes when the bench's last line, ahead of Verilator's closing
# lines (which start with "- "), is BENCH PASS and no BENCH FAIL came before.
run_bench() {
  local count=$1
  local run=$2
  local log=$out/carriers_$count/$run.log
  timeout 600 "$out/carriers_$count/obj/bench" +test="$run" +period_ns=1 > "$log" 2>&1
  local status=$?
  local last
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS  carriers $count $run"
    return 0
  fi
  echo "FAIL  carriers $count $run (exit $status), from $log:"
  grep -m 5 "BENCH FAIL" "$log" | sed 's/^/      /'
  tail -n 3 "$log" | sed 's/^/      /'
  return 1
}

failed=0
for count in "${counts[@]}"; do
  started=$SECONDS
  if ! build_bench "$count"; then
    failed=$((failed + ${#runs[@]}))
    continue
  fi
  echo "built carriers $count ($((SECONDS - started)) s)"
  for run in "${runs[@]}"; do
    run_bench "$count" "$run" || failed=$((failed + 1))
  done
done

total=$((${#counts[@]} * ${#runs[@]}))
echo "carrier range: $((total - failed)) of $total runs passed"
[ "$failed" -eq 0 ]
