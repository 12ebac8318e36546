# ECO turnaround_late: STATUS bit 8 on the frozen routed top, before fill

source [file dirname [info script]]/../lib/flow.tcl
source $root/flow/lib/finish.tcl
source $root/flow/lib/eco.tcl
source $root/flow/lib/scan_stitch.tcl
source $root/flow/lib/eco_netlist.tcl
source $root/flow/lib/eco_held_route.tcl
source $root/flow/$block/route.tcl

set frozen $::env(FROZEN_DIR)
set changes [eco_read_changes $::env(ECO_CHANGES)]

# The frozen ECO stage's database is the last one that the frozen flow
# routed and repaired. Fill comes after it, so the fill step runs again
# here and no fill cell has to be taken out by hand.
read_corners {SS FF}
read_db $frozen/eco.odb
set ::clock_tree_built 1
read_constraints
set_parasitic_layers
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
set block_db [ord::get_db_block]

# timing before
file delete -force $build/start.odb $build/eco_turnaround.rpt
file link -symbolic $build/start.odb [file normalize $frozen/eco.odb]
extract_corners start $build/start.spef
set before [corner_slacks]

set cells_before [dict create]
foreach inst [$block_db getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block_db getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# new logic
set added [eco_add_cells $changes]
eco_place_near $added
eco_legalize $added
set register [lindex $added 0]
foreach inst $added {
  if {[[$inst getMaster] isSequential]} {
    set register $inst
  }
}
lassign [eco_connect_clock $register core_clk] clock_net clock_neighbour
puts "ECO: [$register getName] clocked by $clock_net, as $clock_neighbour"

# The new flop is a scan flop like its neighbours and joins the nearest
# core_clk chain. That chain then has one flop more and an odd length.
lassign [eco_join_chain $register core_clk $frozen/scan_chains.txt $build/scan_chains.txt] \
  chain position next_flop link_net detour_um
puts [format "ECO: [$register getName] joins chain %s as flop %d, ahead of %s, %.1f um more link" \
  $chain $position $next_flop $detour_um]

# Repair touches only the new cells, their nets and the scan link into the
# new flop. Everything else is held by dont_touch, which is taken off again
# before the database is written.
set held {}
foreach inst [$block_db getInsts] {
  if {$inst ni $added && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block_db getNets] {
  if {[dict exists $pins_before [$net getName]] && [$net getName] ne $link_net && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin $design_margin_pct -cap_margin $design_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 0
foreach object $held {
  $object setDoNotTouch 0
}

set new_cells {}
foreach inst [$block_db getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend new_cells $inst
  }
}
eco_legalize $new_cells
check_placement -verbose

# changes by cell, against the frozen database
set moved {}
set resized 0
set removed 0
dict for {name state} $cells_before {
  set inst [$block_db findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[lindex $state 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$state ne [cell_state $inst]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "ECO: cells of the frozen design moved: $moved"
}

# Wires go from every net that gained or lost a pin, so that the router
# connects them afresh. No frozen cell has moved, so no other net needs it.
set rerouted {}
foreach net [$block_db getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "ECO: [llength $new_cells] cells added, $resized resized, $removed removed, [llength $rerouted] nets to reroute"

# Only those nets are routed, with every other wire held as it is
# (flow/lib/eco_held_route.tcl).
# A held net that blocks a routed one is released and routed as well.
lassign [eco_route_held $rerouted $frozen/eco.odb] violations new_markers released
set antennas [check_antennas -report_file $build/eco_antennas.rpt]

global_connect
if {$violations > 0 || $new_markers > 0} {
  write_db $build/eco_unclean.odb
  error "ECO: routing ended with $violations router violations and $new_markers new checker markers,\
    database left in eco_unclean.odb"
}
save_stage eco

# timing after, on a new extraction
extract_corners eco $build/eco.spef
report_routing_stage eco
set after [corner_slacks]
set endpoints {}
foreach pin [list [$register getName]/D [$register getName]/SI $next_flop/SI] {
  lappend endpoints $pin
}
foreach reconnect [dict get $changes reconnect] {
  lappend endpoints [[eco_find Inst [lindex $reconnect 0]] getName]/[lindex $reconnect 1]
}
set lines [concat {"eco turnaround_late"} [slack_lines before $before] [slack_lines after $after]]
foreach endpoint $endpoints {
  set pin [sta::find_pin $endpoint]
  lappend lines [format "endpoint %s setup_ps %.1f hold_ps %.1f" $endpoint \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
lappend lines "eco_cells_added [llength $new_cells]" "eco_cells_resized $resized" "eco_cells_moved 0" \
  "eco_cells_removed $removed" "eco_nets_rerouted [expr {[llength $rerouted] + [llength $released]}]" \
  "nets_released [llength $released] [lsort $released]" "router_violations $violations" \
  "new_checker_markers $new_markers" \
  "antenna_violations $antennas" "clock_net $clock_net" "scan_chain $chain" "scan_position $position"
set report [open $build/eco_turnaround.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
