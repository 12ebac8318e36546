# Shared setup for every OpenROAD stage, run with BLOCK and BUILD_DIR set

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/lib/asap7.tcl

set block $::env(BLOCK)
set build $::env(BUILD_DIR)
source $root/flow/$block/setup.tcl

set thread_count 4
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count

# Physical views: the technology, all three flavours, the SRAM and the
# abstracts that the block instantiates.
proc read_physical {} {
  global block_lefs
  read_lef [technology_lef]
  foreach lef [cell_lefs {L R SL}] {
    read_lef $lef
  }
  read_lef [sram_lef]
  foreach lef $block_lefs {
    read_lef $lef
  }
}

proc read_timing {corner} {
  global block_libs
  # timing groups on output pins of the kit's Liberty, harmless
  suppress_message STA 1212
  foreach library [concat [cell_libraries $corner {L R SL}] [sram_library]] {
    read_liberty $library
  }
  foreach library $block_libs {
    read_liberty [string map [list CORNER [string tolower $corner]] $library]
  }
}

# A name in the SDC that matches nothing stops the run: while the SDC is
# read, each pattern given to a get_ command must find something.
set strict_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_queries {on} {
  global strict_commands
  foreach command $strict_commands {
    if {$on} {
      rename ::$command ::loose_$command
      proc ::$command {args} [string map [list COMMAND $command] {
        set patterns [lindex $args end]
        set options [lrange $args 0 end-1]
        if {[llength $args] && ![string match -* $patterns] && "-of_objects" ni $options} {
          foreach pattern $patterns {
            if {![llength [::loose_COMMAND {*}$options $pattern]]} {
              error "COMMAND $pattern matches nothing"
            }
          }
        }
        return [::loose_COMMAND {*}$args]
      }]
    } else {
      rename ::$command {}
      rename ::loose_$command ::$command
    }
  }
}

# The flow times func with scan_en and test_mode free, so that the shift
# paths get hold repair as well.
proc read_constraints {} {
  global root block
  set ::scan_pins_free 1
  set ::flow_mode func
  strict_queries 1
  set failed [catch {uplevel #0 [list source $root/constraints/$block.sdc]} message]
  strict_queries 0
  if {$failed} {
    error $message
  }
}

# wire estimate, with the inputs driven again at their budgets
# The lane SDC drives every input so that its pin sees the slew budget, on
# the loads known when it is read. Read before the wires are estimated, that
# overshoots once they are (core_rst_n can reach more than twice its 250 ps),
# so the stages estimate through this.
proc estimate_wires {args} {
  estimate_parasitics {*}$args
  drive_inputs
}

proc drive_inputs {} {
  if {[llength [info commands ::drive_inputs_at_budget]]} {
    drive_inputs_at_budget
  }
}

proc open_stage {stage {corner SS}} {
  global build
  read_timing $corner
  read_db $build/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb.partial
  file rename -force $build/$stage.odb.partial $build/$stage.odb
}

proc set_parasitic_layers {} {
  global platform_dir clock_layer
  source $platform_dir/setRC.tcl
  # The platform's clock estimate is 51 ohm/um, while the trunk and branches
  # run on M5 at 19, so clock wires take the M5 figures.
  set_wire_rc -clock -layer $clock_layer
}

# share of cells in each Vt flavour, tap and filler cells left out
proc flavour_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc report_stage {stage} {
  global build
  set report [open $build/$stage.rpt w]
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set counts [flavour_counts]
  set flavoured [tcl::mathop::+ {*}[dict values $counts]]
  puts $report "stage $stage"
  puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui $wns]]
  puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui $tns]]
  puts $report "cells $cells"
  puts $report [format "cell_area_um2 %.1f" $cell_area]
  puts $report [format "macro_area_um2 %.1f" $macro_area]
  puts $report [format "core_area_um2 %.1f" $core_area]
  puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  dict for {flavour count} $counts {
    puts $report [format "vt_%s_pct %.1f" $flavour [expr {$flavoured ? 100.0 * $count / $flavoured : 0}]]
  }
  close $report
  puts [exec cat $build/$stage.rpt]
}
