# Pin map of the routed top as reStructuredText tables, in openroad:
#   DB=build/flow/prach_top/final.odb openroad -no_init -no_splash -exit scripts/pin_map.tcl

source [file dirname [info script]]/measure/measure.tcl

read_db [measure_file DB]
set chip_block [ord::get_db_block]
set um [expr {double([$chip_block getDbUnitsPerMicron])}]
set die [$chip_block getDieArea]
set die_width [expr {[$die xMax] / $um}]
set die_height [expr {[$die yMax] / $um}]

# interfaces by port name, first match wins
set interfaces {
  {^(core_clk|core_rst_n)$}  core
  {^(fabric_|ahb_)}          AHB-Lite
  {^symbol_strobe$}          strobe
  {^fmt_}                    formatter
  {^(scan_|test_mode$)}      scan
}

proc interface_of {name} {
  if {[regexp {^lane(\d)_} $name -> lane]} {
    return "lane $lane"
  }
  foreach {pattern interface} $::interfaces {
    if {[regexp $pattern $name]} {
      return $interface
    }
  }
  error "port $name belongs to no interface"
}

proc edge_of {x y} {
  global die_width die_height
  set tolerance 0.5
  if {$y < $tolerance} { return south }
  if {$y > $die_height - $tolerance} { return north }
  if {$x < $tolerance} { return west }
  if {$x > $die_width - $tolerance} { return east }
  error "pin at $x $y lies on no edge"
}

# port names with the bits of each bus folded into a range, such as
# fmt_data[31:0]
proc port_names {names} {
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      dict set buses $name {}
    }
  }
  set folded {}
  foreach base [lsort [dict keys $buses]] {
    set bits [lsort -integer -unique [dict get $buses $base]]
    if {![llength $bits]} {
      lappend folded $base
    } elseif {[llength $bits] > 1 && [lindex $bits end] - [lindex $bits 0] == [llength $bits] - 1} {
      lappend folded [format {%s[%d:%d]} $base [lindex $bits end] [lindex $bits 0]]
    } else {
      lappend folded {*}[lmap bit [lsort -integer -decreasing $bits] {format {%s[%d]} $base $bit}]
    }
  }
  return [join $folded ", "]
}

# signal pins
set groups {}
set names {}
set singles {}
set count 0
foreach bterm [$chip_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "port $name has [llength $boxes] pin shapes, expected one"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]
  set edge [edge_of $x $y]
  set along [expr {$edge in {north south} ? $x : $y}]
  set direction [string tolower [$bterm getIoType]]
  set key [list [interface_of $name] $direction $edge $layer]
  dict lappend groups $key $along
  dict lappend names $key $name
  if {[regexp {_(clk|rst_n)$} $name]} {
    lappend singles [list $name $edge $layer $x $y]
  }
  incr count
}
if {!$count} {
  error "the database has no signal pins"
}

# Runs of pins along an edge, split where two neighbours are over 5 um
# apart. A short run away from the main one names its pins.
proc spans {positions names} {
  set pins [lsort -real -index 0 [lmap position $positions name $names {list $position $name}]]
  set runs {}
  set run {}
  foreach pin $pins {
    if {[llength $run] && [lindex $pin 0] - [lindex $run end 0] > 5.0} {
      lappend runs $run
      set run {}
    }
    lappend run $pin
  }
  lappend runs $run
  set largest [tcl::mathfunc::max {*}[lmap run $runs {llength $run}]]
  set texts {}
  foreach run $runs {
    set text [format %.1f [lindex $run 0 0]]
    if {[llength $run] > 1} {
      append text [format " to %.1f" [lindex $run end 0]]
    }
    if {[llength $run] < $largest && [llength $run] <= 4} {
      append text " ([port_names [lmap pin $run {lindex $pin 1}]])"
    }
    lappend texts $text
  }
  return $texts
}

puts [format "Routed top, %d signal pins, die %.3f x %.3f um\n" $count $die_width $die_height]

# groups, in the order of the interfaces and then along the edge
set rows {}
foreach key [lsort -command {apply {{a b} {
    set order {lane core AHB-Lite strobe formatter scan}
    set rank_a [lsearch $order [lindex [lindex $a 0] 0]]
    set rank_b [lsearch $order [lindex [lindex $b 0] 0]]
    if {$rank_a != $rank_b} { return [expr {$rank_a - $rank_b}] }
    return [string compare $a $b]
  }}} [dict keys $groups]] {
  lassign $key interface direction edge layer
  set span [join [spans [dict get $groups $key] [dict get $names $key]] ", "]
  set ports [port_names [dict get $names $key]]
  lappend rows [list $interface $direction [llength [dict get $groups $key]] $edge $layer $span $ports]
}
puts [measure_rst_table {Interface Direction Pins Edge Layer "Span (um)" Ports} $rows]
puts ""

# clock and reset pins one by one
set rows {}
foreach single [lsort -index 0 $singles] {
  lassign $single name edge layer x y
  lappend rows [list ``$name`` $edge $layer [format %.3f $x] [format %.3f $y]]
}
puts [measure_rst_table {Port Edge Layer "x (um)" "y (um)"} $rows]
puts ""

# supply pins, the straps of the top grid, by their extent
set rows {}
foreach net_name {VDD VSS} {
  set bterm [$chip_block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    error "no supply pin $net_name"
  }
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set key [list [[$box getTechLayer] getName] [format %.3f [expr {([$box xMax] - [$box xMin]) / $um}]] \
        [format "%.2f to %.2f" [expr {[$box yMin] / $um}] [expr {[$box yMax] / $um}]]]
      dict lappend straps $key [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
    }
  }
  if {![dict size $straps]} {
    error "supply pin $net_name has no shapes"
  }
  dict for {key centres} $straps {
    lassign $key layer width extent
    set centres [lsort -real $centres]
    set pitch ""
    if {[llength $centres] > 1} {
      set pitch [expr {([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1)}]
      foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
        if {abs($right - $left - $pitch) > 0.1} {
          set pitch irregular
          break
        }
      }
      if {$pitch ne "irregular"} {
        set pitch [format %.2f $pitch]
      }
    }
    set x_list [join [lmap centre $centres {format %.2f $centre}] ", "]
    if {[llength $centres] > 6} {
      set x_list [format "%.2f to %.2f" [lindex $centres 0] [lindex $centres end]]
    }
    lappend rows [list $net_name $layer [llength $centres] $width $pitch $extent $x_list]
  }
}
puts [measure_rst_table {Supply Layer Straps "Width (um)" "Pitch (um)" "y (um)" "x (um)"} $rows]
