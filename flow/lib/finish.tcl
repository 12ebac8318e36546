# Shared steps of the stages after the clock tree

# SS and FF in one session, so that setup and hold are repaired together
proc read_corners {corners} {
  global block_libs
  suppress_message STA 1212
  # The FF cells come from a later release of the kit, and a few arcs differ
  # in form from the SS ones. Sign-off loads one corner a session.
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [concat [cell_libraries $corner {L R SL}] [sram_library]] {
      read_liberty -corner $corner $library
    }
    foreach library $block_libs {
      read_liberty -corner $corner [string map [list CORNER [string tolower $corner]] $library]
    }
  }
}

proc open_routing_stage {stage {corners {SS FF}}} {
  global build
  read_corners $corners
  read_db $build/$stage.odb
  set ::clock_tree_built 1
  read_constraints
}

# design rules, then setup, then hold within its buffer budget
# A block may set design_margin_pct, a slew and load margin for nets whose
# routed load comes out above the estimate, and partition_hold_margin_ps, a
# further hold margin at the partitions' clock pins (partition_clock_pins)
# for paths whose hold routing takes away. The second is a pin uncertainty
# on top of the SDC's hold_uncertainty_ps, held only while hold is repaired,
# so that every stage report and the ECO read the SDC's figures.
proc repair_setup_and_hold {} {
  global setup_margin_ps hold_margin_ps hold_buffer_percent
  global design_margin_pct partition_hold_margin_ps partition_clock_pins
  if {[info exists design_margin_pct] && $design_margin_pct > 0} {
    repair_design -slew_margin $design_margin_pct -cap_margin $design_margin_pct
  } else {
    repair_design
  }
  repair_timing -setup -setup_margin $setup_margin_ps
  set held {}
  if {[info exists partition_hold_margin_ps] && $partition_hold_margin_ps > 0} {
    set held [get_pins $partition_clock_pins]
    set_clock_uncertainty -hold [expr {$::hold_uncertainty_ps + $partition_hold_margin_ps}] $held
  }
  repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 0 \
    -max_buffer_percent $hold_buffer_percent
  if {[llength $held]} {
    unset_clock_uncertainty -hold $held
  }
}

# instances that repair_timing -hold inserted, by its own naming
proc hold_buffer_area {} {
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|[./])hold[0-9]+$} [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
      incr count
    }
  }
  return [list $count $area]
}

# stage figures: slack by corner, then area and hold buffers
proc report_routing_stage {stage {corners {SS FF}}} {
  global build
  set report [open $build/$stage.rpt w]
  puts $report "stage $stage"
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check type} {setup max hold min} {
      set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $type]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $type]]
      puts $report [format "%s_%s_wns_ps %.1f" $check $corner $wns]
      puts $report [format "%s_%s_tns_ps %.1f" $check $corner $tns]
    }
  }
  set cell_area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr cells
  }
  lassign [hold_buffer_area] hold_count hold_area
  puts $report "cells $cells"
  puts $report [format "cell_area_um2 %.1f" $cell_area]
  puts $report [format "hold_buffers %d" $hold_count]
  puts $report [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
  set counts [flavour_counts]
  set flavoured [tcl::mathop::+ {*}[dict values $counts]]
  puts $report [format "vt_SL_pct %.1f" [expr {100.0 * [dict get $counts SL] / $flavoured}]]
  close $report
  puts [exec cat $build/$stage.rpt]
}
