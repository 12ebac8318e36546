#!/usr/bin/env bash
# Four-state reset check in Icarus. With --bad, the broken reset synchronizer
# from tests/cases replaces the real one and the check must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ "${1:-}" = "--bad" ]; then
  files=("${files[@]/rtl\/common\/reset_sync.sv/tests\/cases\/xcheck_bad_reset_sync.sv}")
  out=build/xcheck/bad
  mkdir -p "$out"
fi

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  "${files[@]}" tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv tests/xcheck/xcheck_tb.sv \
  >"$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "XCHECK FAIL: compile"; exit 1; }
vvp -n "$out/xcheck.vvp" >"$out/run.log" 2>&1 || true
tail -n 12 "$out/run.log"

if [ "${1:-}" = "--bad" ]; then
  grep -q "^XCHECK FAIL" "$out/run.log" || { echo "the broken input was not caught"; exit 1; }
  echo "xcheck caught the broken reset synchronizer"
else
  grep -q "^XCHECK PASS" "$out/run.log"
fi
