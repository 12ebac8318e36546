#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist in Icarus with the kit's cell models
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--break CHAIN] [--work DIR] [--lane-netlist V] [--lane-chains TXT]" \
    "[--top-netlist V] [--top-chains TXT] lane|top" >&2
  exit 2
}

break_chain=""
work=""
lane_netlist=build/flow/prach_lane/stitched.v
lane_chains=build/flow/prach_lane/scan_chains.txt
top_netlist=build/flow/prach_top/stitched.v
top_chains=build/flow/prach_top/scan_chains.txt
level=""
while [ $# -gt 0 ]; do
  case "$1" in
    --break) break_chain="$2"; shift 2 ;;
    --work) work="$2"; shift 2 ;;
    --lane-netlist) lane_netlist="$2"; shift 2 ;;
    --lane-chains) lane_chains="$2"; shift 2 ;;
    --top-netlist) top_netlist="$2"; shift 2 ;;
    --top-chains) top_chains="$2"; shift 2 ;;
    lane|top) level="$1"; shift ;;
    *) usage ;;
  esac
done
[ -n "$level" ] || usage
work=${work:-build/scan_shift/$level}
mkdir -p "$work"

for file in "$lane_netlist" "$lane_chains"; do
  [ -f "$file" ] || { echo "SCAN SHIFT FAIL: $file not found"; exit 1; }
done
if [ "$level" = top ]; then
  for file in "$top_netlist" "$top_chains"; do
    [ -f "$file" ] || { echo "SCAN SHIFT FAIL: $file not found"; exit 1; }
  done
fi

# cell models
# The kit ships RVT models only, so LVT and SLVT copies are made by name. Flop
# outputs get 50 ps of delay, because in a zero-delay simulation a flop behind
# a clock gate sees its clock a delta later and would take its neighbour's new
# value in the same edge.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=$work/models
mkdir -p "$models"
for flavour in R L SL; do
  for file in "$stdcell"/asap7sc7p5t_*_RVT_*.v "$stdcell/empty.v"; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e 's/^(\s*)buf \((QN?), /\1buf #0.05 (\2, /' \
      "$file" > "$models/${flavour}_$(basename "$file")"
  done
done

# chain lengths
# A top chain on a partition's bits is the partition's own chain behind the
# top's port buffers.
chain_lengths() {
  awk '$1 ~ /^[0-9]+$/ && $2 ~ /^scan_in/ { print $1, $4 }' "$1"
}
declare -A lengths
while read -r bit length; do
  lengths[$bit]=$length
done < <(chain_lengths "$lane_chains")
netlists=("$lane_netlist")
chain_file=$lane_chains
chains=4
defines=()
if [ "$level" = top ]; then
  declare -A lane_lengths
  for bit in 0 1 2 3; do
    lane_lengths[$bit]=${lengths[$bit]}
  done
  for bit in $(seq 0 15); do
    lengths[$bit]=${lane_lengths[$((bit % 4))]}
  done
  while read -r bit length; do
    lengths[$bit]=$length
  done < <(chain_lengths "$top_chains")
  netlists=("$lane_netlist" "$top_netlist")
  chain_file=$top_chains
  chains=20
  defines=(-DTOP_LEVEL)
fi
plusargs=()
for bit in $(seq 0 $((chains - 1))); do
  [ -n "${lengths[$bit]:-}" ] || { echo "SCAN SHIFT FAIL: no length for chain $bit"; exit 1; }
  plusargs+=("+length$bit=${lengths[$bit]}")
done

# deliberate break
# Cutting the SI pin of the chain's middle flop must fail that chain.
if [ -n "$break_chain" ]; then
  broken=$work/broken.v
  python3 - "${netlists[-1]}" "$chain_file" "$break_chain" "$broken" <<'EOF'
import re
import sys

netlist, chain_file, chain, broken = sys.argv[1:]
order = []
with open(chain_file) as lines:
    inside = False
    for line in lines:
        line = line.strip()
        if line == f"chain {chain}":
            inside = True
        elif inside and (not line or line.startswith("chain ")):
            break
        elif inside:
            order.append(line)
if not order:
    sys.exit(f"chain {chain} not in {chain_file}")
name = order[len(order) // 2].replace("\\", "")
escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
text = open(netlist).read()
start = text.find(f" {escaped} (")
if start < 0:
    sys.exit(f"instance {name} not in {netlist}")
end = text.find(";", start)
statement, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"no SI pin on {name}")
open(broken, "w").write(text[:start] + statement + text[end:])
print(f"chain {chain} cut at SI of {name}, flop {len(order) // 2 + 1} of {len(order)}")
EOF
  netlists[-1]=$broken
fi

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb "${defines[@]}" \
  "$models"/*.v tb/models/fakeram_256x64.sv "${netlists[@]}" tests/scan/scan_shift_tb.sv \
  >"$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; echo "SCAN SHIFT FAIL: compile"; exit 1; }
vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" >"$work/run.log" 2>&1 || true
grep -E '^(PASS|FAIL|SCAN SHIFT)' "$work/run.log" || tail -n 20 "$work/run.log"

if [ -n "$break_chain" ]; then
  grep -q "^FAIL chain $break_chain:" "$work/run.log" || { echo "the cut in chain $break_chain was not caught"; exit 1; }
  echo "scan shift caught the cut in chain $break_chain"
else
  grep -q "^SCAN SHIFT PASS" "$work/run.log"
fi
