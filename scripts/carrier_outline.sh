#!/usr/bin/env bash
# Floorplan outlines at other carrier counts: synthesis and floorplan of both
# levels on a copy of the tree whose prach_pkg sets CARRIERS_PER_LANE, with
# the partition's views taken from its floorplan, so nothing is placed.
# Usage: scripts/carrier_outline.sh [COUNT ...]   (default 1 2 3)
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/carriers.sh

out=$(realpath -m "${OUTLINE_DIR:-build/carrier_outline}")
counts=("$@")
[ ${#counts[@]} -gt 0 ] || counts=(1 2 3)
mkdir -p "$out"

# One copy of the tree a count, with its own build folder. The counts run
# side by side, each as two single-threaded jobs, so six at most.
outline() {
  local count=$1
  local tree=$out/carriers_$count
  mkdir -p "$tree/build"
  rsync -a --delete --exclude build --exclude .git ./ "$tree/"
  set_carriers "$tree/rtl/prach_pkg.sv" "$count" || return 1
  make -C "$tree" -j 2 FLOW_THREADS=1 LANE_VIEW_STAGE=floorplan floorplan-lane floorplan-top \
    > "$tree/make.log" 2>&1 || { tail -n 20 "$tree/make.log"; echo "carriers $count: flow failed"; return 1; }
}

failed=0
declare -A jobs
for count in "${counts[@]}"; do
  outline "$count" > "$out/carriers_$count.log" 2>&1 &
  jobs[$count]=$!
done
declare -A flow_failed
for count in "${counts[@]}"; do
  wait "${jobs[$count]}" || flow_failed[$count]=1
done

# cells from synthesis; the partition's cell area as its floorplan sized it
# (scan flops in, synthesis' fan-out buffers out), its size from its LEF,
# and the top outline from the floorplan's own line
printf "%-9s %-16s %-20s %-18s %-12s %s\n" carriers "partition cells" "floorplan cell area" "partition die" \
  "top's cells" "top outline"
for count in "${counts[@]}"; do
  flow=$out/carriers_$count/build/flow
  lane_cells=$(awk '$3 == "cells" {print $1; exit}' "$flow/prach_lane/synth_stat.txt" 2>/dev/null)
  lane_area=$(awk '/IFP-0103/ {printf "%.0f um2", $(NF-1); exit}' "$flow/prach_lane/floorplan.log" 2>/dev/null)
  size=$(awk '/^ *SIZE/ {printf "%.2f x %.2f um", $2, $4; exit}' "$flow/prach_lane/views/prach_lane.lef" 2>/dev/null)
  top_cells=$(awk '$3 == "cells" {print $1; exit}' "$flow/prach_top/synth_stat.txt" 2>/dev/null)
  line=$(grep -h "^outline:" "$flow/prach_top/floorplan.log" 2>/dev/null)
  if [ -n "${flow_failed[$count]:-}" ] || [ -z "$lane_cells" ] || [ -z "$lane_area" ] || [ -z "$size" ] \
    || [ -z "$top_cells" ] || [ -z "$line" ]; then
    echo "carriers $count: no outline, from $out/carriers_$count.log:"
    { grep -h -m 3 "Error" "$out/carriers_$count.log" || tail -n 3 "$out/carriers_$count.log"; } | sed 's/^/  /'
    failed=1
    continue
  fi
  printf "%-9s %-16s %-20s %-18s %-12s %s\n" "$count" "$lane_cells" "$lane_area" "$size" "$top_cells" "${line#outline: }"
done
[ "$failed" -eq 0 ]
