# Global route, then repair on its parasitics

source [file dirname [info script]]/lib/flow.tcl
source $root/flow/lib/finish.tcl
source $root/flow/$block/route.tcl

open_routing_stage cts_repair
set_parasitic_layers
set_dont_use $dont_use_cells

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
pin_access
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_wires -global_routing

# repair on routed estimates, then route what moved
repair_setup_and_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt
check_placement -verbose
estimate_wires -global_routing

global_connect
save_stage global_route
report_routing_stage global_route
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/global_route_paths.rpt
