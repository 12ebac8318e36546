# Shared steps of the ECO on the routed database

# drivers swapped to SL for slew, which the hold swaps leave alone
set eco_slew_cells {}

# Extraction runs in a session of its own, because extract_parasitics drops
# the router's patches from the database it works on.
proc extract_corners {stage spef} {
  global root build block
  exec env BLOCK=$block BUILD_DIR=$build STAGE=$stage SPEF=$spef \
    openroad -no_init -no_splash -exit $root/flow/extract.tcl > $build/extract_$stage.log 2>@1
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  drive_inputs
}

# worst setup and hold slack by corner, in ps
proc corner_slacks {} {
  set slacks [dict create]
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    foreach {check type} {setup max hold min} {
      dict set slacks ${check}_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene $type]]
    }
  }
  return $slacks
}

proc append_report {lines} {
  global build
  set report [open $build/eco.rpt a]
  foreach line $lines {
    puts $report $line
  }
  close $report
}

# one report line a figure of a corner_slacks dict
proc slack_lines {prefix slacks} {
  set lines {}
  dict for {check wns} $slacks {
    lappend lines [format "%s_%s_wns_ps %.1f" $prefix $check $wns]
  }
  return $lines
}

# hold margin at the partition pins
# The margin is a pin uncertainty on the partitions' clock pins on top of the
# SDC's hold_uncertainty_ps, as in the hold repair before routing, so that a
# path into a partition counts as a miss below that margin. It is taken off
# again before any figure is reported.
proc hold_partition_pins {pins margin} {
  set held [get_pins $pins]
  set_clock_uncertainty -hold [expr {$::hold_uncertainty_ps + $margin}] $held
  return $held
}

proc release_partition_pins {held} {
  unset_clock_uncertainty -hold $held
}

# worst hold slack of the paths that end at a partition's inputs, in ps
proc partition_pin_hold {clock_pins} {
  set clocks {}
  foreach pin [get_pins $clock_pins] {
    lappend clocks [get_full_name $pin]
  }
  set worst ""
  foreach pin [get_pins -of_objects [get_cells -of_objects [get_pins $clock_pins]] -filter "direction == input"] {
    if {[get_full_name $pin] in $clocks} continue
    # an untimed input reads as no number or a huge one
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "ECO: no timed input on the partitions of $clock_pins"
  }
  return $worst
}

# hold by Vt swaps
# A hold miss at FF is first mended without touching the wires: cells on the
# failing path (the launching flop included) go from L or SL to R, whose
# layout is the same, while SS setup keeps its margin. A swap that does not
# help the endpoint is taken back. Returns the swapped cells with their old
# masters.
proc endpoint_hold {pin} {
  return [expr {[get_property $pin slack_min] * 1.0}]
}

proc swap_hold_paths {target_ps} {
  global setup_margin_ps
  # Without -corner the worst hold is FF's. With -corner FF the search
  # crashed on the top (signal 11).
  # -slack_max is in the SDC's time unit, ps here.
  set ends [find_timing_paths -path_delay min -slack_max $target_ps \
    -group_path_count 1000 -endpoint_path_count 1]
  # Paths are read out by name before any swap, because a swap frees the
  # timing graph's edges that the path objects point to.
  set repairs {}
  foreach end $ends {
    set endpoint [$end pin]
    set cells {}
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      set db_inst [sta::sta_to_db_inst $inst]
      # a top-level port: the data path starts here
      if {$db_inst eq "NULL"} break
      set inst_name [get_full_name $inst]
      if {[string match */CLK [get_full_name $pin]] || [string match */GCLK [get_full_name $pin]]} {
        lappend cells $inst_name
        break
      }
      # a partition: past its input the path is its own, past its output
      # pin the path is its clock
      if {[[$db_inst getMaster] isBlock]} {
        if {$pin ne $endpoint} break
        continue
      }
      if {[lsearch $cells $inst_name] < 0} {
        lappend cells $inst_name
      }
    }
    lappend repairs [list [get_full_name $endpoint] $cells]
  }

  set swapped {}
  foreach repair $repairs {
    lassign $repair endpoint_name cell_names
    set endpoint [sta::find_pin $endpoint_name]
    foreach name $cell_names {
      if {[endpoint_hold $endpoint] >= $target_ps} break
      # a driver that the slew step made SL keeps its drive
      if {$name in $::eco_slew_cells} continue
      set inst [sta::find_instance $name]
      set master [get_property $inst ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} continue
      set hold_was [endpoint_hold $endpoint]
      replace_cell $inst ${base}_ASAP7_75t_R
      set setup_now [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
      if {[endpoint_hold $endpoint] <= $hold_was || $setup_now < $setup_margin_ps} {
        replace_cell $inst $master
        continue
      }
      lappend swapped "$name $master"
    }
  }
  return $swapped
}

# cells and net pins, by name
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Setup and hold repair with new buffers. Pin hold margins (a list of pins
# and a margin, or empty) are held during the hold repair.
proc repair_with_buffers {partition_hold} {
  global setup_margin_ps hold_margin_ps hold_buffer_percent
  return [edit_and_reroute {
    repair_timing -setup -setup_margin $setup_margin_ps
    set held {}
    if {[llength $partition_hold]} {
      set held [hold_partition_pins {*}$partition_hold]
    }
    repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 0 \
      -max_buffer_percent $hold_buffer_percent
    buffer_hold_endpoints $hold_margin_ps
    if {[llength $held]} {
      release_partition_pins $held
    }
  }]
}

# Hold endpoints that repair_timing leaves below the margin (RSZ-0064) get
# one buffer in front of the endpoint pin. The resizer left a scan input's
# 81 um net to its chain's first SI pin at -2.8 ps with 57 ps of setup
# slack. The buffers take the resizer's hold names, so that every count of
# hold buffers finds them.
proc buffer_hold_endpoints {margin_ps} {
  set ends [find_timing_paths -path_delay min -slack_max $margin_ps \
    -group_path_count 1000 -endpoint_path_count 1]
  set endpoints {}
  foreach end $ends {
    lappend endpoints [get_full_name [$end pin]]
  }

  set block_db [ord::get_db_block]
  set units [$block_db getDbUnitsPerMicron]
  foreach endpoint $endpoints {
    set pin [sta::find_pin $endpoint]
    if {$pin eq "NULL" || $pin eq ""} {
      puts "ECO: hold endpoint $endpoint is a port, no buffer"
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      error "ECO: $endpoint has no shape to put a hold buffer at"
    }
    set number 0
    while {[llength [get_cells -quiet eco_hold${number}_*]]} {
      incr number
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -buffer_name eco_hold${number}_ -net_name eco_hold${number}_net \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
      -filter "direction == output"]]
    if {![string match eco_hold${number}_* [get_full_name $driver]]} {
      error "ECO: after insert_buffer, $endpoint is not driven by the new buffer"
    }
    set name_number 0
    while {[$block_db findInst hold$name_number] ne "NULL"} {
      incr name_number
    }
    [sta::sta_to_db_inst $driver] rename hold$name_number
    puts "ECO: hold buffer hold$name_number at $endpoint"
  }
}

# An edit of the routed database (the body, run in the caller's frame),
# then legalization of the new and resized cells and an incremental route of
# the nets that changed. Returns the router's violation count and the report
# lines of the changes. A route that ends with violations is saved as
# eco_unclean.odb instead of eco.odb.
proc edit_and_reroute {body} {
  global build route_iterations
  set block_db [ord::get_db_block]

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

  global_route -start_incremental
  uplevel 1 $body

  # Unchanged cells are locked, so that only new and resized cells move.
  set locked {}
  foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # changes by cell
  set added 0
  set hold_added 0
  set resized 0
  set moved 0
  set changed_cells [dict create]
  foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
      if {[regexp {(^|[./])hold[0-9]+$} $name]} {
        incr hold_added
      }
      dict set changed_cells $name 1
      continue
    }
    set old [dict get $cells_before $name]
    if {[lindex $old 0] ne [[$inst getMaster] getName]} {
      incr resized
      dict set changed_cells $name 1
    } elseif {$old ne [cell_state $inst]} {
      incr moved
      dict set changed_cells $name 1
    }
  }
  set removed 0
  dict for {name state} $cells_before {
    if {[$block_db findInst $name] eq "NULL"} {
      incr removed
    }
  }

  # Old wires go from every net that gained, lost or moved a pin, so that the
  # router connects them afresh. The resizer has already dropped the wires of
  # the nets that it split.
  set rerouted 0
  foreach net [$block_db getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set changed 1
      }
    }
    if {$changed} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts "ECO: $added cells added ($hold_added hold buffers), $resized resized, $moved moved,\
    $removed removed, $rerouted nets to reroute"

  global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt

  # The router can stop with DRT-1231 on a pin that lost its access to a new
  # neighbour, on a net that was not touched. That net's wires go too, and the
  # route runs again.
  set route_command [list detailed_route -output_drc $build/eco_drc.rpt \
    -output_maze $build/eco_maze.log -droute_end_iter $route_iterations -verbose 1]
  set attempts 0
  set access_nets 0
  while 1 {
    incr attempts
    set failed [catch {tee -variable route_output $route_command} message]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_output]
    if {![string match *DRT-1231* $message] || ![llength $pins] || $attempts == 3} {
      error "ECO: detailed route failed on attempt $attempts: $message"
    }
    foreach {match pin} $pins {
      if {[string match PIN/* $pin]} {
        set net [[$block_db findBTerm [string range $pin 4 end]] getNet]
      } else {
        set separator [string last / $pin]
        set inst [$block_db findInst [string range $pin 0 [expr {$separator - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
      }
      puts "ECO: DRT-1231 on $pin, removing the wires of [$net getName]"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr access_nets
      }
    }
  }

  set counts [regexp -all -inline {Number of violations = ([0-9]+)} $route_output]
  if {![llength $counts]} {
    error "ECO: no violation count in the detailed route's output"
  }
  set violations [lindex $counts end]
  set antennas [check_antennas -report_file $build/eco_antennas.rpt]

  global_connect
  if {$violations > 0} {
    write_db $build/eco_unclean.odb
  } else {
    save_stage eco
  }

  set lines [list "eco_cells_added $added" "eco_hold_buffers $hold_added" "eco_cells_resized $resized" \
    "eco_cells_moved $moved" "eco_cells_removed $removed" "eco_nets_rerouted $rerouted" \
    "route_attempts $attempts" "access_nets_rerouted $access_nets" \
    "router_violations $violations" "antenna_violations $antennas"]
  return [dict create violations $violations lines $lines]
}

# slew by Vt swaps
# A signal driver whose routed slew at SS comes within the block's margin of
# its net's limit goes from L or R to SL, whose layout is the same, so that
# no wire moves. The slew is read at every pin of the net, the loads
# included, since the far end of a long net reads the worst. A swap is taken
# back if it leaves the net above its target, takes SS setup below the worse
# of zero and its figure before, or takes hold at either corner below the
# worse of the hold target and its figure before (with the partition pins'
# margin held where the caller holds it). Clock nets are left alone.
proc pin_slew {pin} {
  return [expr {[get_property $pin slew_max] * 1.0}]
}

proc net_max_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [pin_slew $pin]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# max_transition of each pin or bus of a Liberty file, in ps, by cell/pin,
# the library default where the pin has none; limits already in the dict
# given are kept where smaller
proc liberty_slew_limits {path {limits {}}} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set scale 1000.0
  if {[regexp {time_unit\s*:\s*"1ps"} $text]} {
    set scale 1.0
  }
  set default ""
  regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> default
  set found [dict create]
  set cell ""
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {$cell ne "" && [regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> group pin]} {
      if {$default ne ""} {
        dict set found $cell/$pin [expr {$default * $scale}]
      }
    } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set found $cell/$pin [expr {$value * $scale}]
    }
  }
  dict for {key limit} $found {
    if {![dict exists $limits $key] || $limit < [dict get $limits $key]} {
      dict set limits $key $limit
    }
  }
  return $limits
}

# A net's limit is the smallest max_transition at any of its loads: the
# Liberty pin's or the library default, the SDC's, and on the top the
# partition view's pin budget (40 ps at cfg_* pins, far under the cells'
# 320 ps). sta's own check gives it at every cell input, but lists no
# SRAM input (the SRAM's only limit is its library default, 227 ps), so a
# load that the check leaves out takes its figure from the Liberty of the
# SRAM and the partition views. A load found in neither stops the ECO.
# Returns 0 for a net without loads.
proc net_slew_limit {net} {
  global block_libs
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads]} {
    return 0
  }
  tee -quiet -variable report [list report_check_types -max_slew -net $net -max_count 100000 \
    -no_line_splits -digits 2]
  set limits [dict create]
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> name limit]} {
      if {![dict exists $limits $name] || $limit < [dict get $limits $name]} {
        dict set limits $name $limit
      }
    }
  }
  set smallest ""
  foreach pin $loads {
    set name [get_full_name $pin]
    if {[dict exists $limits $name]} {
      set limit [dict get $limits $name]
    } else {
      if {![info exists ::eco_liberty_slew_limits]} {
        set ::eco_liberty_slew_limits [liberty_slew_limits [sram_library]]
        foreach library $block_libs {
          foreach corner {ss ff} {
            set ::eco_liberty_slew_limits [liberty_slew_limits [string map [list CORNER $corner] $library] \
              $::eco_liberty_slew_limits]
          }
        }
      }
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set key $cell/[get_property $pin lib_pin_name]
      # a bus bit takes its bus's limit
      if {![dict exists $::eco_liberty_slew_limits $key]} {
        regsub {\[[0-9]+\]$} $key {} key
      }
      if {![dict exists $::eco_liberty_slew_limits $key]} {
        error "ECO: no slew limit for $name ($key) in sta's check or the Liberty read:\n$report"
      }
      set limit [dict get $::eco_liberty_slew_limits $key]
    }
    if {$smallest eq "" || $limit < $smallest} {
      set smallest $limit
    }
  }
  return $smallest
}

# signal nets whose slew reads above the given share of their limit, as
# {net driver slew limit}, the highest share first; the driver is empty
# where a port or a partition drives
proc slew_nets {share} {
  set found {}
  foreach db_net [[ord::get_db_block] getNets] {
    if {[$db_net isSpecial] || [$db_net getSigType] in {POWER GROUND CLOCK}} continue
    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL" || $net eq ""} continue
    # a clock net that the database does not mark as one
    set pins [get_pins -quiet -of_objects $net]
    if {![llength $pins] || [llength [get_property [lindex $pins 0] clocks]]} continue
    set slew [net_max_slew $net]
    set limit [net_slew_limit $net]
    if {$limit <= 0 || $slew <= $share * $limit} continue
    set driver ""
    set master ""
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $pin]
      set driver [get_full_name $cell]
      set master [get_property $cell ref_name]
    }
    # a tie cell's net never switches, so it has no slew to hold
    if {[string match TIE* $master]} continue
    lappend found [list [get_full_name $net] $driver $slew $limit [expr {$slew / $limit}]]
  }
  return [lmap item [lsort -real -decreasing -index 4 $found] {lrange $item 0 3}]
}

# the net nearest its limit, as {net slew limit}
proc worst_slew {} {
  set worst [lindex [slew_nets 0] 0]
  if {![llength $worst]} {
    error "ECO: no signal net with a slew limit"
  }
  lassign $worst net driver slew limit
  return [list $net $slew $limit]
}

proc swap_slew_drivers {margin_pct hold_target_ps} {
  set share [expr {1.0 - $margin_pct / 100.0}]
  set nets [slew_nets $share]
  set swapped {}
  set left {}
  set start [corner_slacks]
  set setup_floor [expr {min(0.0, [dict get $start setup_SS])}]
  foreach item $nets {
    lassign $item net_name driver slew_was limit
    set target [expr {$share * $limit}]
    set net [sta::find_net $net_name]
    if {$driver eq ""} {
      lappend left [format "%s %.1f %.1f no_cell_driver" $net_name $slew_was $target]
      continue
    }
    set inst [sta::find_instance $driver]
    set master [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavour]} {
      lappend left [format "%s %.1f %.1f %s" $net_name $slew_was $target $master]
      continue
    }
    set before [corner_slacks]
    replace_cell $inst ${base}_ASAP7_75t_SL
    set slew_now [net_max_slew $net]
    set after [corner_slacks]
    set reason ""
    if {$slew_now > $target} {
      set reason [format "slew_%.1f" $slew_now]
    } elseif {[dict get $after setup_SS] < min($setup_floor, [dict get $before setup_SS])} {
      set reason setup
    } else {
      foreach corner {SS FF} {
        set floor [expr {min($hold_target_ps, [dict get $before hold_$corner])}]
        if {[dict get $after hold_$corner] < $floor} {
          set reason hold_$corner
        }
      }
    }
    if {$reason ne ""} {
      replace_cell $inst $master
      lappend left [format "%s %.1f %.1f %s %s" $net_name $slew_was $target $master $reason]
      continue
    }
    lappend swapped [format "%s %s %.1f %.1f %.1f" $driver $master $slew_was $slew_now $target]
  }
  return [list $swapped $left [llength $nets]]
}

# partition outputs against their load limit
# The view's max_capacitance on a partition output is the top's load budget
# plus the partition's own wire to the pin. Design repair can leave such a net
# over it once routed, for example where one distant gate loads the pin, so
# the ECO puts a buffer at the pin and the partition then drives only the
# buffer. Each partition output's load is read on its own net
# (report_check_types -net, every corner loaded), and a pin whose row is
# missing stops the ECO, because the violators report (-violators) leaves out
# some small overloads that -net shows. Only instances of the named masters
# are read (the SRAMs are blocks too). Returns
# {pin cap limit slack}
# for every partition output above the given share of its limit, where
# slack is the pin's setup slack in ps (1e30 where no path is timed).
proc block_output_loads {masters share} {
  set block_db [ord::get_db_block]
  set found {}
  set read 0
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set db_net [$iterm getNet]
      if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net getSigType] in {POWER GROUND CLOCK}} continue
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      set sta_pin [get_pins $pin]
      set net [get_nets -of_objects $sta_pin]
      tee -quiet -variable report [list report_check_types -max_capacitance -net $net -digits 2]
      set row {}
      foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit cap]
            && $name eq $pin} {
          set row [list $cap $limit]
        }
      }
      if {![llength $row]} {
        error "ECO: no capacitance row for $pin in:\n$report"
      }
      incr read
      lassign $row cap limit
      if {$cap <= $share * $limit} continue
      set slack [get_property $sta_pin slack_max]
      if {![string is double -strict $slack]} {
        set slack 1e30
      }
      lappend found [list $pin $cap $limit $slack]
    }
  }
  if {!$read} {
    error "ECO: no partition output found to read"
  }
  return $found
}

# the pins to buffer: every one over its limit, and those within the margin
# whose SS setup slack can take a buffer's delay
proc block_output_overloads {masters margin_pct min_slack_ps} {
  set chosen {}
  set left {}
  foreach item [block_output_loads $masters [expr {1.0 - $margin_pct / 100.0}]] {
    lassign $item pin cap limit slack
    if {$cap > $limit || $slack >= $min_slack_ps} {
      lappend chosen $item
    } else {
      lappend left $item
    }
  }
  return [list $chosen $left]
}

# a buffer at each overloaded partition output, inside an edit of the
# routed database
proc buffer_block_outputs {overloads buffer_cell} {
  set block_db [ord::get_db_block]
  set added {}
  foreach item $overloads {
    set pin [lindex $item 0]
    set separator [string last / $pin]
    set inst [$block_db findInst [string range $pin 0 [expr {$separator - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$separator + 1}] end]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "ECO: $pin has no shape to put a buffer at"
    }
    set units [$block_db getDbUnitsPerMicron]
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    # insert_buffer crashes in OpenROAD 26Q2 when it makes up the names
    # itself, and it appends a number to the names that it is given; each
    # buffer takes a prefix that no cell has yet, and is then found as the
    # pin's one load
    set number 0
    while {[llength [get_cells -quiet eco_load${number}_*]]} {
      incr number
    }
    insert_buffer -net $net -buffer_cell $buffer_cell -buffer_name eco_load${number}_ \
      -net_name eco_load${number}_net -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"]
    if {[llength $loads] != 1 || [get_property [get_cells -of_objects [lindex $loads 0]] ref_name] ne $buffer_cell} {
      error "ECO: after insert_buffer, $pin does not drive one $buffer_cell alone"
    }
    lappend added "$pin [get_full_name [get_cells -of_objects [lindex $loads 0]]]"
  }
  return $added
}
