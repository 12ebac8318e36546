# Scratch session of an ECO's routing (flow/lib/eco_held_route.tcl): the
# ECO's design from its DEF, every net but the listed ones held as special
# wiring, the listed ones routed. Run by eco_route_held, with ECO_HELD_DEF,
# ECO_ROUTE_NETS, ECO_ROUTE_ITERATIONS, ECO_ROUTE_REGION, ECO_DRC_REPORT,
# ECO_BLOCKING and ECO_ROUTED_DB set. The session is read from the DEF
# because the router, run on a database whose nets were made special after
# it was read, is known to crash.

source [file dirname [info script]]/lib/flow.tcl
source $root/flow/lib/eco_held_route.tcl
source $root/flow/$block/route.tcl

read_physical
read_timing SS
read_def $::env(ECO_HELD_DEF)
set ::clock_tree_built 1
read_constraints
set block_db [ord::get_db_block]

set names [eco_read_names $::env(ECO_ROUTE_NETS)]
# A listed net routes afresh: nets released after an attempt still have
# their wires from the DEF.
dict for {name -} $names {
  set net [$block_db findNet $name]
  if {$net eq "NULL"} {
    error "ECO held route: no net $name in the DEF"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
lassign [eco_hold_other_nets $block_db $names] held shapes
puts "ECO held route: $held nets held as $shapes special shapes, [dict size $names] nets to route"
eco_obstruct_held_shapes $block_db $::env(ECO_ROUTE_REGION)

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
global_route -congestion_report_file $build/eco_held_congestion.rpt
file delete -force $::env(ECO_DRC_REPORT)
tee -variable route_output [list detailed_route -output_drc $::env(ECO_DRC_REPORT) \
  -output_maze $build/eco_held_maze.log -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]
set violations [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $route_output] end]
if {$violations eq ""} {
  error "ECO held route: no violation count in the detailed route's output"
}

# every listed net must come out with a wire, and no held net with one
dict for {name -} $names {
  if {[[$block_db findNet $name] getWire] eq "NULL"} {
    error "ECO held route: $name has no wire after routing"
  }
}
foreach net [$block_db getNets] {
  if {![dict exists $names [$net getName]] && [$net getWire] ne "NULL"} {
    error "ECO held route: held net [$net getName] gained a wire"
  }
}
# held nets that the router reports against the routed ones
if {[file exists $::env(ECO_DRC_REPORT)]} {
  set markers [eco_read_markers $::env(ECO_DRC_REPORT)]
} elseif {$violations == 0} {
  set markers {}
} else {
  error "ECO held route: $violations violations and no report"
}
set blocking [eco_held_blockers $block_db $names $markers]
set file [open $::env(ECO_BLOCKING) w]
puts $file [join $blocking \n]
close $file

write_db $::env(ECO_ROUTED_DB)
puts "ECO held route: router violations $violations"
