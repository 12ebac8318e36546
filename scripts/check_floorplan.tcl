# Floorplan and scan targets, held against the placed design and the flow's settings.
# Run by openroad with BLOCK and BUILD_DIR set; SETTINGS may name a file read after the block's setup.

set root [file normalize [file dirname [info script]]/..]
set block $::env(BLOCK)
set build $::env(BUILD_DIR)
source $root/flow/$block/setup.tcl
if {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne ""} {
  source $::env(SETTINGS)
}
read_db $build/place.odb

set chip_block [ord::get_db_block]
set um [expr {double([$chip_block getDbUnitsPerMicron])}]
set die [$chip_block getDieArea]
set core [$chip_block getCoreArea]
set failures {}
set checked 0

proc expect {condition message} {
  global failures checked
  incr checked
  if {![uplevel 1 [list expr $condition]]} {
    lappend failures $message
  }
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# targets of the specification
if {$block eq "prach_lane"} {
  set top_layer M5
  set start_utilization 58
} else {
  set top_layer M7
  set start_utilization 54
}

# routing layers
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_index [lsearch $layers $top_layer]
expect {$max_layer eq $top_layer} "setup routes up to $max_layer, the target is $top_layer"
foreach bterm [$chip_block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      expect {[lsearch $layers $layer] <= $top_index} "pin [$bterm getName] on $layer, above $top_layer"
    }
  }
}
foreach net {VDD VSS} {
  set supply [$chip_block findNet $net]
  expect {$supply ne "NULL"} "no $net net"
  if {$supply eq "NULL"} continue
  set pin_layers {}
  foreach bterm [$supply getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  expect {[lsort -unique $pin_layers] eq $top_layer} "$net pins on [lsort -unique $pin_layers], the target is $top_layer straps"
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {[lsearch $layers $layer] > $top_index} {
        expect 0 "$net has wires on $layer"
        break
      }
    }
  }
}

# utilization
# The floorplan starts at the target; placement adds port and repair
# buffers. At the top the outline may be widened for the partition or SRAM
# row, which leaves it below the target.
expect {$utilization == $start_utilization} "setup starts at $utilization%, the target is $start_utilization%"
set report [open $build/floorplan.rpt]
regexp {utilization_pct ([\d.]+)} [read $report] -> floorplan_utilization
close $report
set core_area [expr {[$core dx] * [$core dy] / $um / $um}]
set used 0.0
foreach inst [$chip_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / $um / $um}]
}
set placed_utilization [expr {100.0 * $used / $core_area}]
if {$block eq "prach_lane"} {
  expect {[near $floorplan_utilization $start_utilization 2.0]} "floorplan utilization $floorplan_utilization%, target $start_utilization%"
} else {
  expect {$floorplan_utilization <= $start_utilization + 2.0} "floorplan utilization $floorplan_utilization%, target at most $start_utilization%"
}
expect {$placed_utilization <= $start_utilization + 15.0} [format "placed utilization %.1f%%, more than 15 points over the start" $placed_utilization]

# pin sides
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  return inside
}

proc pin_rule {pattern side {from ""} {to ""}} {
  global chip_block um
  set found 0
  foreach bterm [$chip_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} continue
    incr found
    set actual [side_of $bterm]
    expect {$actual eq $side} "pin [$bterm getName] on the $actual edge, the target is $side"
    if {$from ne ""} {
      set x [expr {[[$bterm getBBox] xCenter] / $um}]
      expect {$x >= $from && $x <= $to} [format "pin %s at x = %.1f, outside %.1f to %.1f" [$bterm getName] $x $from $to]
    }
  }
  expect {$found > 0} "no pin matches $pattern"
}

if {$block eq "prach_lane"} {
  pin_rule lane_* bottom
  foreach pattern {core_* cfg_* car_* sts_* scan_* test_mode} {
    pin_rule $pattern top
  }
} else {
  foreach inst [$chip_block getInsts] {
    if {[[$inst getMaster] getName] eq "prach_lane"} {
      regexp {(\d+)$} [$inst getName] -> lane
      set box [$inst getBBox]
      pin_rule lane${lane}_* bottom [expr {[$box xMin] / $um}] [expr {[$box xMax] / $um}]
    }
  }
  set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $um}]
  foreach pattern {core_* fmt_*} {
    pin_rule $pattern top [expr {$centre - 30.0}] [expr {$centre + 30.0}]
  }
  foreach pattern {ahb_* fabric_* symbol_strobe} {
    pin_rule $pattern left
  }
  foreach pattern {scan_* test_mode} {
    pin_rule $pattern right
  }
}

# macros: keep-outs, partition row and SRAM pairs
proc blocked_around {inst halo} {
  global chip_block um
  set box [$inst getBBox]
  set margin [expr {round($halo * $um)}]
  foreach blockage [$chip_block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $margin && [$area yMin] <= [$box yMin] - $margin &&
        [$area xMax] >= [$box xMax] + $margin && [$area yMax] >= [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

if {$block eq "prach_top"} {
  set lanes {}
  set srams {}
  foreach inst [$chip_block getInsts] {
    switch [[$inst getMaster] getName] {
      prach_lane { lappend lanes $inst }
      fakeram_256x64 { lappend srams $inst }
    }
  }
  foreach macro [concat $lanes $srams] {
    expect {[blocked_around $macro $macro_halo]} "no $macro_halo um keep-out around [$macro getName]"
  }

  set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
  expect {[llength $lanes] == 4} "[llength $lanes] partitions, the target is 4"
  set previous ""
  foreach lane $lanes {
    set box [$lane getBBox]
    expect {[$lane getOrient] eq "R0"} "partition [$lane getName] is [$lane getOrient]"
    expect {[near [expr {([$box yMin] - [$die yMin]) / $um}] $partition_lift 1.0]} "partition [$lane getName] is not [format %.0f $partition_lift] um above the south edge"
    if {$previous ne ""} {
      set channel [expr {([$box xMin] - [[$previous getBBox] xMax]) / $um}]
      expect {$channel <= 12.0 + 0.01} [format "channel of %.2f um west of %s, at most 12 um" $channel [$lane getName]]
    }
    set previous $lane
  }

  # Each pair is a flipped SRAM (MY, pins east) and an upright one (R0, pins
  # west) with the 14 um channel between them, all in one row at the north
  # edge, and the working pair in the middle.
  set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
  set row [[[lindex $srams 0] getBBox] yMax]
  foreach {west east} $srams {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    expect {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"} "pair [$west getName] and [$east getName] is [$west getOrient] and [$east getOrient], the target is MY and R0"
    expect {[near [expr {([$east_box xMin] - [$west_box xMax]) / $um}] $sram_channel 0.05]} "pair [$west getName] and [$east getName] does not share a [format %.0f $sram_channel] um channel"
    expect {[$west_box yMax] == $row && [$east_box yMax] == $row} "pair [$west getName] and [$east getName] is out of the row"
  }
  # The floorplan floors the row to the 0.432 um grid that it shares with the
  # partitions, so the row may sit up to one grid step below the core edge.
  set row_gap [expr {([$core yMax] - $row) / $um}]
  expect {$row_gap >= 0.0 && $row_gap < 0.432} "the SRAM row is not at the north edge"

  # Every SRAM lies under at least two M7 straps of each supply, wholly over
  # it and running its full height, so that its current reaches M7 without
  # crossing the M6 straps sideways.
  foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$chip_block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
          lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    foreach sram $srams {
      set box [$sram getBBox]
      set over 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 <= [$box yMin] && $y1 >= [$box yMax]} {
          incr over
        }
      }
      expect {$over >= 2} "[$sram getName] lies under $over M7 $net straps, the target is at least 2"
    }
  }
  set middle [expr {[llength $srams] / 2 - 1}]
  expect {[string match *u_transform* [[lindex $srams $middle] getName]] && [string match *u_transform* [[lindex $srams [expr {$middle + 1}]] getName]]} "the working pair is not in the middle of the row"
}

# scan flops
# Every flop is a scan flop, apart from the synchronizer stages, which are
# the only flops with an asynchronous clear.
set scan 0
set synchronizer 0
foreach inst [$chip_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
  } elseif {[string match DFFASR* $master]} {
    incr synchronizer
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    expect 0 "[$inst getName] ($master) is not a scan flop"
  }
}
expect {$scan > 0} "no scan flops"

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  puts "check_floorplan $block: [llength $failures] of $checked checks failed"
  exit 1
}
puts [format "check_floorplan %s: %d checks passed (placed utilization %.1f%%, %d scan flops, %d synchronizer flops)" \
  $block $checked $placed_utilization $scan $synchronizer]
