# Timing ECO on the routed database, at SS and FF on extracted parasitics

source [file dirname [info script]]/lib/flow.tcl
source $root/flow/lib/finish.tcl
source $root/flow/lib/eco.tcl
source $root/flow/$block/route.tcl
source $root/flow/$block/eco.tcl

# With ECO_HOLD_MARGIN_PS set, hold is mended up to that margin, by swaps
# and by buffers alike.
if {[info exists ::env(ECO_HOLD_MARGIN_PS)]} {
  set hold_margin_ps $::env(ECO_HOLD_MARGIN_PS)
  set eco_hold_target_ps $hold_margin_ps
  puts "ECO: hold margin set to $hold_margin_ps ps by ECO_HOLD_MARGIN_PS"
}

open_routing_stage route
set_parasitic_layers
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment

# timing before
file delete -force $build/eco.rpt
extract_corners route $build/eco.spef
set before [corner_slacks]
dict for {check wns} $before {
  puts [format "ECO: before %s WNS %.1f ps" $check $wns]
}

# hold margin at the partition pins, held while misses are found and mended
set partition_hold {}
set partition_lines {}
set held {}
set judged $before
if {[info exists eco_partition_hold_margin_ps] && $eco_partition_hold_margin_ps > 0} {
  set partition_hold [list $partition_clock_pins $eco_partition_hold_margin_ps]
  set partition_before [partition_pin_hold $partition_clock_pins]
  puts [format "ECO: before, hold at the partition pins %.1f ps, target %.1f ps" \
    $partition_before $eco_partition_hold_margin_ps]
  lappend partition_lines "partition_pin_hold_target_ps $eco_partition_hold_margin_ps" \
    [format "before_partition_pin_hold_wns_ps %.1f" $partition_before]
  set held [hold_partition_pins {*}$partition_hold]
  set judged [corner_slacks]
}

# slew by Vt swaps, with the partition pins' hold margin held
set slew_lines {}
set slew_changed 0
set slew_missed 0
if {[info exists eco_slew_margin_pct]} {
  lassign [worst_slew] slew_net slew_before limit_before
  lassign [swap_slew_drivers $eco_slew_margin_pct $eco_hold_target_ps] slew_swapped slew_left slew_picked
  lassign [worst_slew] slew_net_after slew_after limit_after
  foreach entry $slew_swapped {
    lappend eco_slew_cells [lindex $entry 0]
    puts "ECO: swapped to SL for slew (cell, old master, slew before and after, target in ps): $entry"
  }
  foreach entry $slew_left {
    puts "ECO: slew above the target left (net, slew, target in ps, driver, reason): $entry"
  }
  set slew_changed [llength $slew_swapped]
  set slew_missed [expr {$slew_after > $limit_after}]
  puts [format "ECO: nearest its slew limit %s at %.1f ps of %.1f ps before, %s at %.1f ps of %.1f ps after,\
    %d nets above their target (limit less %s%%)" $slew_net $slew_before $limit_before $slew_net_after \
    $slew_after $limit_after $slew_picked $eco_slew_margin_pct]
  set slew_lines [list "slew_margin_pct $eco_slew_margin_pct" \
    [format "before_slew_limit_pct %.1f" [expr {100.0 * $slew_before / $limit_before}]] \
    "slew_nets_above_target $slew_picked" "slew_cells_swapped $slew_changed" \
    "slew_nets_left_above_target [llength $slew_left]" \
    [format "after_slew_limit_pct %.1f" [expr {100.0 * $slew_after / $limit_after}]]]
  set judged [corner_slacks]
}

# partition outputs over their load limit, or within the block's margin of
# it, by a buffer at each pin; a pin still over its limit after the reroute
# gets another round, up to eco_load_rounds in all
set load_lines {}
set load_edited 0
set load_missed 0
if {[info exists eco_load_buffer]} {
  lappend load_lines "load_margin_pct $eco_load_margin_pct" "load_min_slack_ps $eco_load_min_slack_ps"
  set round 0
  while 1 {
    incr round
    # every pin over its limit is in chosen, none in left
    lassign [block_output_overloads $eco_load_masters $eco_load_margin_pct $eco_load_min_slack_ps] chosen left
    set over 0
    set taken {}
    foreach item $chosen {
      set is_over [expr {[lindex $item 1] > [lindex $item 2]}]
      incr over $is_over
      # after a reroute only pins over the limit are taken again
      if {$round == 1 || $is_over} {
        lappend taken $item
      }
    }
    set chosen $taken
    foreach item $chosen {
      puts "ECO: round $round, partition output over its limit, or within the margin with slack for a buffer (pin, fF, limit in fF, SS setup slack in ps): $item"
    }
    foreach item $left {
      puts "ECO: round $round, partition output within the margin left for its slack (pin, fF, limit in fF, SS setup slack in ps): $item"
    }
    if {$round == 1} {
      lappend load_lines "block_outputs_over_load_limit $over" \
        "block_outputs_within_margin [expr {[llength $chosen] + [llength $left] - $over}]"
    } else {
      lappend load_lines "round_${round}_block_outputs_over_load_limit $over"
    }
    if {![llength $chosen] || $round > $eco_load_rounds} {
      set load_missed [expr {$over > 0}]
      lappend load_lines "block_outputs_left_within_margin_for_slack [llength $left]"
      break
    }
    set edit [edit_and_reroute {
      set round_buffers [buffer_block_outputs $chosen $eco_load_buffer]
    }]
    foreach entry $round_buffers {
      puts "ECO: round $round, buffer at the partition output (pin, buffer): $entry"
    }
    set load_lines [concat $load_lines [list "load_round $round" "load_buffers_added [llength $round_buffers]"] \
      [dict get $edit lines]]
    if {[dict get $edit violations] > 0} {
      append_report [concat {"eco load_buffer"} [slack_lines before $before] $load_lines]
      puts "ECO: detailed route ended with [dict get $edit violations] violations, database left in eco_unclean.odb"
      exit 1
    }
    set load_edited 1
    extract_corners eco $build/eco_routed.spef
  }
  if {$load_edited} {
    set judged [corner_slacks]
  }
}

set failing {}
foreach corner {SS FF} {
  if {[dict get $judged setup_$corner] < 0} {
    lappend failing setup_$corner
  }
  if {[dict get $judged hold_$corner] < $eco_hold_target_ps} {
    lappend failing hold_$corner
  }
}

# hold by Vt swaps
if {[lsearch -glob $failing setup_*] < 0 && [llength $failing]} {
  set swapped [swap_hold_paths [expr {max($eco_hold_target_ps, $eco_swap_target_ps)}]]
  set after_swap [corner_slacks]
  set swaps_enough [expr {[dict get $after_swap hold_FF] >= $eco_hold_target_ps
    && [dict get $after_swap hold_SS] >= $eco_hold_target_ps}]
  if {[llength $held]} {
    release_partition_pins $held
    set held {}
    set after_swap [corner_slacks]
    set partition_after [partition_pin_hold $partition_clock_pins]
    lappend partition_lines [format "after_partition_pin_hold_wns_ps %.1f" $partition_after]
    puts [format "ECO: after the swaps, hold at the partition pins %.1f ps" $partition_after]
  }
  puts [format "ECO: %d cells swapped to R, FF hold WNS %.1f ps, SS setup WNS %.1f ps" [llength $swapped] \
    [dict get $after_swap hold_FF] [dict get $after_swap setup_SS]]
  foreach line $swapped {
    puts "ECO: swapped $line"
  }
  if {$swaps_enough || !$eco_buffers} {
    if {!$swaps_enough} {
      puts "ECO: hold misses remain after the swaps, and this block takes no buffer ECO"
    }
    global_connect
    save_stage eco
    report_routing_stage eco
    set lines [concat {"eco vt_swap"} [slack_lines before $before] [slack_lines after $after_swap] \
      $partition_lines $slew_lines $load_lines]
    lappend lines "eco_cells_swapped [llength $swapped]"
    set missed {}
    if {!$swaps_enough} {
      lappend missed hold
    }
    if {$slew_missed} {
      lappend missed slew
    }
    if {$load_missed} {
      lappend missed load
    }
    lappend lines "unrepaired [expr {[llength $missed] ? [join $missed ,] : "none"}]"
    append_report $lines
    puts [exec cat $build/eco.rpt]
    exit 0
  }
}
if {[llength $held]} {
  release_partition_pins $held
  set held {}
}

# no timing to repair: the routed database goes on as it is, or with the
# slew swaps alone
if {![llength $failing]} {
  set missed {}
  if {$slew_missed} {
    lappend missed slew
  }
  if {$load_missed} {
    lappend missed load
  }
  if {$slew_changed || $load_edited} {
    global_connect
    save_stage eco
    report_routing_stage eco
    append_report [concat [list [expr {$load_edited ? "eco load_buffer" : "eco slew_swap"}]] \
      [slack_lines before $before] [slack_lines after [corner_slacks]] $partition_lines $slew_lines \
      $load_lines [list "unrepaired [expr {[llength $missed] ? [join $missed ,] : "none"}]"]]
    puts "ECO: no setup or hold violation at SS or FF, $slew_changed drivers swapped to SL for slew"
  } else {
    file copy -force $build/route.odb $build/eco.odb.partial
    file rename -force $build/eco.odb.partial $build/eco.odb
    # file copy keeps route.odb's date cut to whole seconds, which reads
    # older than route.odb and would make make rerun this stage each time
    exec touch $build/eco.odb
    report_routing_stage eco
    append_report [concat {"eco none"} [slack_lines before $before] $partition_lines $slew_lines \
      $load_lines [list "unrepaired [expr {[llength $missed] ? [join $missed ,] : "none"}]"]]
    puts "ECO: no setup or hold violation at SS or FF, eco.odb is route.odb unchanged"
  }
  puts [exec cat $build/eco.rpt]
  exit 0
}

# setup, and hold past the swaps, by buffers
puts "ECO: repairing $failing"
set repair [repair_with_buffers $partition_hold]
set violations [dict get $repair violations]

# timing after, on a new extraction
extract_corners [expr {$violations > 0 ? "eco_unclean" : "eco"}] $build/eco_routed.spef
report_routing_stage eco
set after [corner_slacks]
set missed {}
dict for {check wns} $after {
  if {$wns < 0} {
    lappend missed $check
  }
}
if {[llength $partition_hold]} {
  set partition_after [partition_pin_hold $partition_clock_pins]
  lappend partition_lines [format "after_partition_pin_hold_wns_ps %.1f" $partition_after]
  if {$partition_after < $eco_partition_hold_margin_ps} {
    lappend missed partition_pin_hold
  }
}
if {[info exists eco_slew_margin_pct]} {
  lassign [worst_slew] slew_net slew_final limit_final
  lappend slew_lines [format "after_repair_slew_limit_pct %.1f" [expr {100.0 * $slew_final / $limit_final}]]
  if {$slew_final > $limit_final} {
    lappend missed slew
  }
}
if {$load_missed} {
  lappend missed load
}
set lines [concat {"eco repair"} [slack_lines before $before] [dict get $repair lines] $partition_lines \
  $slew_lines $load_lines]
lappend lines "unrepaired [expr {[llength $missed] ? [join $missed ,] : "none"}]"
append_report $lines
puts [exec cat $build/eco.rpt]

if {[llength $missed]} {
  puts "ECO: still failing after repair: $missed"
}
if {$violations > 0} {
  puts "ECO: detailed route ended with $violations violations, database left in eco_unclean.odb"
  exit 1
}
