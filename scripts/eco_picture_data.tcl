# Shapes around an ECO's new cells as tab-separated lines for
# scripts/eco_picture.py: the window (the new cells' bounding box widened by
# MARGIN um), every cell in it (new or frozen) and every signal wire
# segment in it (routed by the ECO or held).
#   DB=... CHANGES=new_cells.txt ROUTED=eco_route_nets.txt OUT=... [MARGIN=8]
#   openroad -no_init -no_splash -exit scripts/eco_picture_data.tcl
source [file dirname [info script]]/../flow/lib/eco_netlist.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set margin [expr {round([expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 8}] * [$block getDbUnitsPerMicron])}]

set new_cells [dict create]
foreach added [dict get [eco_read_changes $::env(CHANGES)] add] {
  set inst [eco_find Inst [lindex $added 1]]
  if {$inst eq "NULL"} {
    error "eco picture: no new cell [lindex $added 1] in $::env(DB)"
  }
  dict set new_cells [$inst getName] 1
}
set routed [dict create]
set file [open $::env(ROUTED)]
foreach name [split [read $file] \n] {
  if {$name ne ""} {
    dict set routed $name 1
  }
}
close $file

set first 1
dict for {name -} $new_cells {
  set box [[$block findInst $name] getBBox]
  if {$first} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set first 0
  } else {
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
if {$first} {
  error "eco picture: the changes add no cell"
}
set x1 [expr {$x1 - $margin}]
set y1 [expr {$y1 - $margin}]
set x2 [expr {$x2 + $margin}]
set y2 [expr {$y2 + $margin}]
set out [open $::env(OUT) w]
puts $out [join [list window $x1 $y1 $x2 $y2 [$block getDbUnitsPerMicron]] \t]

set counts [dict create cell 0 new 0 routed 0 held 0]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
  if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  set kind [expr {[dict exists $new_cells [$inst getName]] ? "new" : "cell"}]
  puts $out [join [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
  dict incr counts $kind
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set kind [expr {[dict exists $routed [$net getName]] ? "routed" : "held"}]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      if {[$shape xMax] < $x1 || [$shape xMin] > $x2 || [$shape yMax] < $y1 || [$shape yMin] > $y2} continue
      puts $out [join [list $kind [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \t]
      dict incr counts $kind
    }
  }
}
close $out
puts "eco picture data: $counts"
