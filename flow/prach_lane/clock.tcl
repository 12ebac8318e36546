# Partition clock trees, kept near 200 ps so that the top can drive the
# partition's core_clk pin early

source [file dirname [info script]]/../lib/flow.tcl
source $root/flow/lib/clock.tcl
open_stage place
set_parasitic_layers
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable
detailed_placement

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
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
