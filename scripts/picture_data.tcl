# Cells, ports and nets of one database as tab-separated lines for scripts/pictures.py
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

set die [$block getDieArea]
puts $out [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]] "\t"]

# Fill and tap cells are left out, because they carry no logic.
set kept_types {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $kept_types [$master getType]] < 0} {
    continue
  }
  set box [$inst getBBox]
  puts $out [join [list cell [$inst getName] [$master getName] [$master getType] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
  incr cells
}

foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  puts $out [join [list port [$bterm getName] [$bterm getIoType] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] "\t"]
}

# A net line holds its driver and then its loads, cells or PORT:name. Clock
# pins of macros get a line of their own, because a partition's pin lies far
# from its centre.
set nets 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[$iterm isOutputSignal]} {
      set driver $name
    } else {
      lappend loads $name
    }
    if {$type eq "CLOCK" && [[$inst getMaster] getType] eq "BLOCK"} {
      lassign [$iterm getAvgXY] placed x y
      if {$placed} {
        puts $out [join [list pin [$net getName] $name $x $y] "\t"]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads PORT:[$bterm getName]
    } else {
      set driver PORT:[$bterm getName]
    }
  }
  puts $out [join [concat [list net [$net getName] $type $driver] $loads] "\t"]
  incr nets
}
close $out
puts "picture data: $cells cells, $nets nets from $::env(DB)"
