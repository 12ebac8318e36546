# CI gate on the globally placed design: constraints, macros and supplies

source [file dirname [info script]]/lib/flow.tcl

# Reading the SDC already stops on a name that matches nothing.
open_stage global_place
set_parasitic_layers
estimate_parasitics -placement
set failures {}

# constraints
# check_timing_cmd flags: no input delay, no output delay, multiple clocks,
# no clock, unconstrained endpoints, loops, generated clocks
foreach problem [sta::check_timing_cmd 0 0 0 1 1 1 0] {
  lappend failures [lindex $problem 0]
  foreach name [lrange $problem 1 10] {
    puts "  $name"
  }
}

# macros: placed, inside the core and clear of each other
set chip_block [ord::get_db_block]
set core [$chip_block getCoreArea]
set macros {}
foreach inst [$chip_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    lappend failures "macro [$macro getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$macro getName] leaves the core"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < [$macro getName]} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

# supplies: every supply pin on its net, and each grid connected
set loose 0
foreach inst [$chip_block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
      }
    }
  }
}
if {$loose} {
  lappend failures "$loose supply pins are on no supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "ci checks passed: constraints, [llength $macros] macros and supplies"
