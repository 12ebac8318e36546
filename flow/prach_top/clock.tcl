# Core clock tree of the placed top

source [file dirname [info script]]/../lib/flow.tcl
source $root/flow/lib/clock.tcl
open_stage place
set_parasitic_layers
set_dont_use $dont_use_cells
set chip_block [ord::get_db_block]
set units [$chip_block getDbUnitsPerMicron]

# SRAM gates and partition clock pins off the tree
# Left on, the tree builder balances the SRAMs and partitions on a macro tree
# of their own. The partitions get their own early branch below instead.
# Each SRAM is clocked through its own gate, whose clock pin comes off the
# tree here.
set sram_clocks {}
set sram_gates {}
set partition_clocks {}
foreach inst [$chip_block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      set iterm [$inst findITerm clk]
      set gate [[[$iterm getNet] getFirstOutput] getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} {
        error "SRAM [$inst getName] is not clocked through a clock gate"
      }
      lappend sram_clocks $iterm
      lappend sram_gates $gate
      [$gate findITerm CLK] disconnect
    }
    prach_lane {
      set iterm [$inst findITerm core_clk]
      lappend partition_clocks $iterm
      $iterm disconnect
    }
  }
}
set root_net [$chip_block findNet core_clk]

# register tree
# The trunk is meant for M7. The tree builder estimates every clock wire with
# the M5 figures set above and cannot assign a layer by level, so the clock
# nets may use M4 to M7 and the router places them.
set_routing_layers -signal $min_layer-$max_layer -clock M4-M7
# SLVT clock buffers, as in the partitions, to bring the partition registers
# nearer the top's
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_enable -delay_buffer_derate 0 -no_insertion_delay
estimate_parasitics -placement

# root delay
# The partitions' registers land about 160 ps after their core_clk pins, and
# the pins about 205 ps after the port, so the top's own tree starts later
# by a short chain at its root: two BUFx4 in RVT (about 35 ps each at SS) and
# two BUFx12f in SLVT (about 10 ps each) to drive the tree's first buffer.
# A third BUFx12f takes the top's latest registers, the transform's gated
# ones, to about the 350 ps insertion limit.
# Each insert_buffer goes between the net and its loads, so the chain is
# built from the tree back to the port.
set port_box [[$chip_block findBTerm core_clk] getBBox]
set port_x [expr {double([$port_box xCenter]) / $units}]
set port_y [expr {double([$port_box yCenter]) / $units}]
set root_delay_cells {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set delay_index 0
foreach cell $root_delay_cells {
  set loads {}
  foreach iterm [[$chip_block findNet core_clk] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell $cell -load_pins $loads \
    -location [list $port_x [expr {$port_y - 10.0 + 2.0 * $delay_index}]] \
    -buffer_name register_root_delay_$delay_index -net_name register_root_net_$delay_index
  incr delay_index
}
estimate_parasitics -placement

# clock gates moved up the tree
set gate_search_radius 100.0
feed_gates_from_tree core core_clk $gate_search_radius

# partition branch
# The four core_clk pins are driven straight from the port by a repeated
# trunk to a hub on the partition row, between the second and third pins,
# and from there by an H-tree of equal arms, so that the pins arrive
# together. Repeaters every 70 um (BUFx16f in SLVT) brought the pins 15 to
# 20 ps earlier than BUFx24 every 100 um or BUFx12f in LVT every 130 um.
set repeater BUFx16f_ASAP7_75t_SL
set repeater_spacing 70.0
foreach iterm $partition_clocks {
  $iterm connect $root_net
}
estimate_parasitics -placement
set partition_pins {}
set row_y 0.0
foreach iterm $partition_clocks {
  lappend partition_pins [get_pins [[$iterm getInst] getName]/core_clk]
  set row_y [expr {max($row_y, double([[$iterm getBBox] yMax]) / $units)}]
}
set hub_y [expr {$row_y + 3.0}]

# Each insert_buffer puts one more buffer between the port and the given
# pins, so a chain is built from the port outwards.
set repeater_index 0
proc repeat_towards {pins x0 y0 x1 y1 last} {
  global repeater repeater_spacing repeater_index
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $repeater_spacing)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    if {$step == $steps && !$last} break
    set fraction [expr {double($step) / $steps}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    insert_buffer -buffer_cell $repeater -load_pins $pins -location [list $x $y] \
      -buffer_name partition_clock_$repeater_index -net_name partition_clock_net_$repeater_index
    incr repeater_index
  }
}

set pins_by_x {}
foreach iterm $partition_clocks pin $partition_pins {
  lappend pins_by_x [list $pin [expr {double([[$iterm getBBox] xCenter]) / $units}]]
}
set pins_by_x [lsort -real -index 1 $pins_by_x]
set pin_xs [lmap entry $pins_by_x {lindex $entry 1}]
set hub_x [expr {([lindex $pin_xs 0] + [lindex $pin_xs 3]) / 2.0}]
set arm_xs [list [expr {([lindex $pin_xs 0] + [lindex $pin_xs 1]) / 2.0}] \
  [expr {([lindex $pin_xs 2] + [lindex $pin_xs 3]) / 2.0}]]

insert_buffer -buffer_cell $repeater -load_pins $partition_pins -location [list $port_x [expr {$port_y - 2.0}]] \
  -buffer_name partition_clock_root -net_name partition_clock_net_root
repeat_towards $partition_pins $port_x $port_y $hub_x $hub_y 1
foreach arm [list [lrange $pins_by_x 0 1] [lrange $pins_by_x 2 3]] arm_x $arm_xs {
  repeat_towards [lmap entry $arm {lindex $entry 0}] $hub_x $hub_y $arm_x $hub_y 1
  foreach entry $arm {
    lassign $entry pin pin_x
    repeat_towards [list $pin] $arm_x $hub_y $pin_x $hub_y 1
  }
}

# SRAM clocks
# Each SRAM gate sits beside its SRAM's clock pin and drives the pin (25 fF)
# through a buffer of its own. The gate is fed from the tree two levels
# above the leaf buffer of the nearest free register. One level up, gate and
# buffer take about the leaf's place, and the SRAM is clocked about 20 ps
# after the registers that feed it, which with the macro's 50 ps hold calls
# for close to a thousand hold buffers at its inputs. One level more clocks
# it about one buffer earlier.
set free_registers {}
foreach inst [$chip_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$leaf ne "NULL" && [string match clkbuf_leaf_* [[$leaf getInst] getName]]} {
      lappend free_registers $inst
    }
  }
}
set sram_tap_levels 2
set sram_index 0
foreach iterm $sram_clocks gate $sram_gates {
  set pin [$iterm getBBox]
  set best ""
  set best_distance 1e12
  foreach register $free_registers {
    lassign [$register getLocation] x y
    set distance [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $register
    }
  }
  set leaf [[[$best findITerm CLK] getNet] getFirstOutput]
  set tap [[[$leaf getInst] findITerm A] getNet]
  for {set level 0} {$level < $sram_tap_levels} {incr level} {
    set parent [$tap getFirstOutput]
    if {$parent eq "NULL" || ![string match clkbuf_* [[$parent getInst] getName]]} break
    set tap [[[$parent getInst] findITerm A] getNet]
  }
  [$gate findITerm CLK] connect $tap
  set pin_x [expr {double([$pin xCenter]) / $units}]
  set pin_y [expr {double([$pin yCenter]) / $units}]
  $gate setLocation [expr {int(($pin_x - 4.0) * $units)}] [expr {int($pin_y * $units)}]
  estimate_parasitics -placement
  set sram_name [[$iterm getInst] getName]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $sram_name/clk] \
    -location [list [expr {$pin_x - 2.0}] $pin_y] \
    -buffer_name sram_clock_$sram_index -net_name sram_clock_net_$sram_index
  incr sram_index
}
detailed_placement

# Reading the SDC again with the tree built moves the port budgets onto the
# mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
global_connect
save_stage cts

# insertion delay and spread at SS
set groups [clock_pins_by_master core]
set sram_pins {}
set partition_pins {}
set register_pins {}
dict for {master pins} $groups {
  switch $master {
    fakeram_256x64 { lappend sram_pins {*}$pins }
    prach_lane { lappend partition_pins {*}$pins }
    default { lappend register_pins {*}$pins }
  }
}
lassign [register_arrivals core] gated free
set report [open $build/cts.rpt w]
puts $report [insertion_line "top registers" [clock_arrivals core $register_pins]]
puts $report [insertion_line "gated top registers" $gated]
puts $report [insertion_line "SRAM clock pins" [clock_arrivals core $sram_pins]]
puts $report [insertion_line "partition core_clk pins" [clock_arrivals core $partition_pins]]
puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
report_clock_skew -setup > $build/cts_skew.rpt
puts [exec cat $build/cts.rpt]
