# Sourced by the carrier scripts. CARRIERS_PER_LANE is a localparam of
# prach_pkg, so another count is built from a copy of the package with that
# one line changed.

# set_carriers FILE COUNT: sets the package FILE's CARRIERS_PER_LANE to COUNT
# in place, and fails unless exactly one line then reads COUNT.
set_carriers() {
  local file=$1
  local count=$2
  sed -i -E "s/^(  localparam int CARRIERS_PER_LANE = )[0-9]+;$/\1$count;/" "$file"
  if [ "$(grep -c "^  localparam int CARRIERS_PER_LANE = $count;$" "$file")" != 1 ]; then
    echo "carriers $count: CARRIERS_PER_LANE not set in $file"
    return 1
  fi
}

# build_bench DIR COUNT JOBS: the top bench in DIR/obj/bench, built by
# Verilator with the kit models of tb/models on a copy of the package at
# COUNT. The options are the project's own, set to those of sign-off's bench
# build as its build.log.cmd read in run 18; a change on sign-off's side does
# not reach them.
build_bench() {
  local dir=$1
  local count=$2
  local jobs=$3
  local files
  mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  rm -rf "$dir"
  mkdir -p "$dir"
  cp rtl/prach_pkg.sv "$dir/prach_pkg.sv"
  set_carriers "$dir/prach_pkg.sv" "$count" || return 1
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -j "$jobs" --Mdir "$dir/obj" --top-module prach_tb -o bench \
    "${files[@]/rtl\/prach_pkg.sv/$dir/prach_pkg.sv}" tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
    tb/prach_tb.sv > "$dir/build.log" 2>&1 || { tail -n 20 "$dir/build.log"; echo "carriers $count: build failed"; return 1; }
}

# run_bench DIR LABEL RUN [PLUSARG ...]: one run of the bench in DIR. It
# passes when the bench's last line, ahead of Verilator's closing lines
# (which start with "- "), is BENCH PASS and no BENCH FAIL came before.
run_bench() {
  local dir=$1
  local label=$2
  local run=$3
  shift 3
  local log=$dir/$run.log
  timeout 600 "$dir/obj/bench" +test="$run" "$@" +period_ns=1 > "$log" 2>&1
  local status=$?
  local last
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS  $label $run"
    return 0
  fi
  echo "FAIL  $label $run (exit $status), from $log:"
  grep -m 5 "BENCH FAIL" "$log" | sed 's/^/      /'
  tail -n 3 "$log" | sed 's/^/      /'
  return 1
}
