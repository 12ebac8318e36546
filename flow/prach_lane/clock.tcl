# Partition clock trees, kept short so that the top can land the partition
# registers within 100 ps of its own

source [file dirname [info script]]/../lib/flow.tcl
source $root/flow/lib/clock.tcl
open_stage place
set_parasitic_layers
set_dont_use $dont_use_cells

# clock gates cloned
# The filter bank's one gate drives 3,072 registers and the half-band's four
# 228 or 494, so the tree builder balanced every register against a deep
# gated tree (235 ps at SS with estimated wires). A copy of the gate for
# every 100 registers, in SLVT at x3, brings the whole tree to 195 ps.
clone_clock_gates 100 ICGx3_ASAP7_75t_SL
detailed_placement

# SLVT clock buffers
# With LVT buffers the balanced tree came to 273 ps at SS (estimated wires).
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_enable
detailed_placement

set ::clock_tree_built 1
read_constraints
estimate_wires -placement
global_connect
save_stage cts

set report [open $build/cts.rpt w]
foreach clock {core lane} {
  set times {}
  dict for {master pins} [clock_pins_by_master $clock] {
    lappend times {*}[clock_arrivals $clock $pins]
  }
  puts $report [insertion_line "$clock registers" $times]
}
puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
puts [exec cat $build/cts.rpt]
