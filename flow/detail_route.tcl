# Detailed route on the global route's guides

source [file dirname [info script]]/lib/flow.tcl
source $root/flow/lib/finish.tcl
source $root/flow/$block/route.tcl

open_routing_stage global_route

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
detailed_route -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log \
  -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $build/route_antennas.rpt

global_connect
save_stage route
