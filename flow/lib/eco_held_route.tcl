# ECO routing that holds every wire it was not asked to change
#
# The detailed router, run on the routed database, rips up and reroutes
# neighbours of the changed nets, and clock trunks far from them, whatever
# their wire type or dont_touch.
# Here the changed nets are routed in a scratch session read from the DEF,
# where every other net is made special and its wires become special wires,
# which the router keeps as they are. The scratch session's wiring of the
# changed nets is then copied into the ECO's database, whose other wires are
# never touched.
#
# Steps: eco_route_held in the ECO session writes the DEF and the list of
# nets, runs flow/eco_held_route.tcl in a scratch OpenROAD session, reads
# the routed scratch database into a second database and copies each listed
# net's wire across with eco_copy_wire.

# names, one a line, as a dict for look-up
proc eco_read_names {path} {
  set file [open $path]
  set names [dict create]
  foreach line [split [read $file] \n] {
    if {$line ne ""} {
      dict set names $line 1
    }
  }
  close $file
  return $names
}

# A held net keeps its shapes as special wires of its own, and the net
# becomes special, so that the router neither rips it up nor routes it.
# Returns the number of shapes.
proc eco_hold_net {net} {
  set count 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {$via eq "NULL"} {
            error "ECO held route: a via of [$net getName] has no master"
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
      }
    }
    # The path iterator leaves out the patches (RECT), which the router
    # writes for minimum area: each is a rectangle about the last point,
    # its four deltas the operands at the opcode's index.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points [dict create]
    while {1} {
      set op [$decoder next]
      switch -- $op {
        1 {
          lassign [dict get $points [$decoder getJunctionValue]] x y
        }
        4 {
          lassign [$decoder getPoint] x y
          dict set points [$decoder getJunctionId] [list $x $y]
        }
        5 {
          lassign [$decoder getPoint_ext] x y
          dict set points [$decoder getJunctionId] [list $x $y]
        }
        6 - 7 {
          dict set points [$decoder getJunctionId] [list $x $y]
        }
        8 {
          set id [$decoder getJunctionId]
          lassign [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}] dx1 dy1 dx2 dy2
          odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
            [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
          incr count
        }
      }
      if {$op == 12} break
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  return $count
}

# Shapes of a wire as the decoder reads them: segments, vias and patches.
# A segment ends at each point after a path's first, so the count is the
# points less the paths that they start, plus the vias and rectangles.
proc eco_decoded_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set count 0
  set first 0
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 - 1 - 2 - 3 {
        # a path, or a branch from a junction, begins with its start point
        set first 1
      }
      4 - 5 {
        if {$first} {
          set first 0
        } else {
          incr count
        }
      }
      6 - 7 - 8 {
        incr count
        set first 0
      }
      12 {
        break
      }
    }
  }
  return $count
}

proc eco_special_boxes {net} {
  set count 0
  foreach swire [$net getSWires] {
    incr count [llength [$swire getWires]]
  }
  return $count
}

# every net outside the list is held; returns {nets held, shapes}
proc eco_hold_other_nets {block names} {
  set held 0
  set shapes 0
  set boxes 0
  set decoded 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $names [$net getName]]} continue
    if {[$net getWire] ne "NULL"} {
      incr decoded [eco_decoded_shapes [$net getWire]]
    }
    set boxes_before [eco_special_boxes $net]
    incr shapes [eco_hold_net $net]
    incr boxes [expr {[eco_special_boxes $net] - $boxes_before}]
    incr held
  }
  # A patch or segment that the conversion missed would be invisible to the
  # router, which could then route into it. The special boxes on the nets
  # are counted as well as the conversion's own count.
  if {$shapes != $decoded || $boxes != $decoded} {
    error "ECO held route: $shapes special shapes written ($boxes boxes on the nets) for $decoded decoded\
      wire shapes"
  }
  return [list $held $shapes]
}

# a wire's opcodes and operands, with the ids of vias, rules and terminals
# (the opcodes RULE, VIA, TECH_VIA, ITERM and BTERM) left out
proc eco_wire_codes {wire} {
  set codes {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set opcode [$wire getOpcode $index]
    if {($opcode & 31) in {3 7 8 9 10}} {
      lappend codes $opcode -
    } else {
      lappend codes $opcode [$wire getData $index]
    }
  }
  return $codes
}

# a block via's shapes, layer by layer
proc eco_via_boxes {via} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $boxes]
}

# The region of an ECO's routing: the bounding box of every cell that a
# routed net reaches, widened by margin_um, in database units.
proc eco_route_region {block names margin_um} {
  set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
  set region {}
  foreach name $names {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      set corners [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      if {![llength $region]} {
        set region $corners
      } else {
        lassign $region x1 y1 x2 y2
        lassign $corners a b c d
        set region [list [expr {min($x1, $a)}] [expr {min($y1, $b)}] [expr {max($x2, $c)}] [expr {max($y2, $d)}]]
      }
    }
  }
  if {![llength $region]} {
    error "ECO held route: the routed nets reach no cell"
  }
  return $region
}

# The router in the scratch session misses some rules between its wires and
# special wiring (corner spacing, even shorts against held nets) and does not
# count them, though sign-off does. Each held shape in the routing region is
# therefore also written as a routing obstruction, which the router keeps
# clear of like any other metal. The held shapes there are kept in
# ::eco_held_shapes (net, layer, box) to name the net behind an obstruction in
# a violation. Returns the number of obstructions.
proc eco_obstruct_held_shapes {block region} {
  lassign $region x1 y1 x2 y2
  set ::eco_held_shapes {}
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMax] < $x1 || [$sbox xMin] > $x2 || [$sbox yMax] < $y1 || [$sbox yMin] > $y2} continue
        set boxes {}
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          foreach box [$via getBoxes] {
            lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        } else {
          lappend boxes [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        foreach box $boxes {
          odb::dbObstruction_create $block {*}$box
          lset box 0 [[lindex $box 0] getName]
          lappend ::eco_held_shapes [concat [list [$net getName]] $box]
          incr count
        }
      }
    }
  }
  puts [format "ECO held route: %d obstructions over held wiring in (%.3f %.3f) to (%.3f %.3f) um" $count \
    [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]]
  return $count
}

# markers of a DRC report (the router's or check_drc's): {type srcs layer
# x1 y1 x2 y2} with the box in um as written
proc eco_read_markers {path} {
  set markers {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> text]} {
      set sources [lsort [regexp -all -inline {\S+} $text]]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type $sources $layer $x1 $y1 $x2 $y2]
    } elseif {[string trim $line] ne ""} {
      close $file
      error "ECO held route: unread line in $path: $line"
    }
  }
  close $file
  return $markers
}

# Held nets to release after a route: those that a marker names beside a
# routed net, and, where a marker names an obstruction, the held nets whose
# shapes on its layer lie within 50 nm of it. Supply nets are never
# released.
proc eco_held_blockers {block names markers} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.05 * $dbu)}]
  set blocking {}
  foreach marker $markers {
    lassign $marker type sources layer x1 y1 x2 y2
    set candidates {}
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && ![dict exists $names $name]} {
        lappend candidates $name
      }
    }
    if {[lsearch -glob $sources obstruction:*] >= 0 && [info exists ::eco_held_shapes]} {
      set a [expr {round($x1 * $dbu) - $reach}]
      set b [expr {round($y1 * $dbu) - $reach}]
      set c [expr {round($x2 * $dbu) + $reach}]
      set d [expr {round($y2 * $dbu) + $reach}]
      foreach shape $::eco_held_shapes {
        lassign $shape name shape_layer p q r t
        if {$shape_layer eq $layer && $p <= $c && $r >= $a && $q <= $d && $t >= $b} {
          lappend candidates $name
        }
      }
    }
    foreach name $candidates {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $name ni $blocking} {
        lappend blocking $name
      }
    }
  }
  return $blocking
}

# The wire of src_net (in another database) as the wire of dst_net, with
# the via masters, rules and terminals looked up by name in dst_net's
# database. Returns the number of decoded opcodes copied.
proc eco_copy_wire {src_net dst_net} {
  set dst_block [$dst_net getBlock]
  set dst_tech [[$dst_block getDataBase] getTech]
  set src_wire [$src_net getWire]
  if {$src_wire eq "NULL"} {
    error "ECO held route: [$src_net getName] has no wire in the scratch database"
  }
  if {[$dst_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$dst_net getWire]
  }
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $src_wire
  $encoder begin [odb::dbWire_create $dst_net]
  set junctions [dict create]
  set points [dict create]
  # A path from a junction starts with the junction's point, which the
  # encoder writes itself: the decoder's first point there is not added.
  set junction_point ""
  set copied 0
  while {1} {
    set op [$decoder next]
    if {$op == 12} break
    incr copied
    if {$op == 4 && $junction_point ne ""} {
      set start $junction_point
      set junction_point ""
      if {[$decoder getPoint] eq $start} {
        continue
      }
    }
    set junction_point ""
    # a path's rule, when it has one, is the next opcode
    set rule ""
    if {$op in {0 1 2 3} && [$decoder peek] == 11} {
      $decoder next
      set src_rule [$decoder getRule]
      set ndr [$dst_block findNonDefaultRule [[$src_rule getNonDefaultRule] getName]]
      if {$ndr eq "NULL"} {
        error "ECO held route: no rule [[$src_rule getNonDefaultRule] getName] for [$dst_net getName]"
      }
      set layer_name [[$src_rule getLayer] getName]
      set rule [$ndr getLayerRule [$dst_tech findLayer $layer_name]]
      if {$rule eq "NULL"} {
        error "ECO held route: rule [$ndr getName] has no $layer_name entry"
      }
    }
    switch -- $op {
      0 {
        set layer [$dst_tech findLayer [[$decoder getLayer] getName]]
        if {$rule eq ""} {
          $encoder newPath $layer [$decoder getWireType]
        } else {
          $encoder newPath $layer [$decoder getWireType] $rule
        }
      }
      1 {
        set junction [dict get $junctions [$decoder getJunctionValue]]
        set junction_point [dict get $points [$decoder getJunctionValue]]
        lassign $junction_point x y
        if {$rule eq ""} {
          $encoder newPath $junction [$decoder getWireType]
        } else {
          $encoder newPath $junction [$decoder getWireType] $rule
        }
      }
      2 - 3 {
        set junction [dict get $junctions [$decoder getJunctionValue]]
        set junction_point [dict get $points [$decoder getJunctionValue]]
        lassign $junction_point x y
        set layer [$dst_tech findLayer [[$decoder getLayer] getName]]
        set command [expr {$op == 2 ? "newPathShort" : "newPathVirtualWire"}]
        if {$rule eq ""} {
          $encoder $command $junction $layer [$decoder getWireType]
        } else {
          $encoder $command $junction $layer [$decoder getWireType] $rule
        }
      }
      4 {
        lassign [$decoder getPoint] x y
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
        dict set points [$decoder getJunctionId] [list $x $y]
      }
      5 {
        lassign [$decoder getPoint_ext] x y extension
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
        dict set points [$decoder getJunctionId] [list $x $y]
      }
      6 {
        set src_via [$decoder getVia]
        set via [$dst_block findVia [$src_via getName]]
        if {$via eq "NULL"} {
          set via [odb::dbVia_copy $dst_block $src_via]
        }
        if {[eco_via_boxes $via] ne [eco_via_boxes $src_via]} {
          error "ECO held route: via [$src_via getName] differs between the databases"
        }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
        dict set points [$decoder getJunctionId] [list $x $y]
      }
      7 {
        set via [$dst_tech findVia [[$decoder getTechVia] getName]]
        if {$via eq "NULL"} {
          error "ECO held route: no technology via [[$decoder getTechVia] getName]"
        }
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
        dict set points [$decoder getJunctionId] [list $x $y]
      }
      8 {
        set id [$decoder getJunctionId]
        $encoder addRect {*}[lmap offset {0 1 2 3} {$src_wire getData [expr {$id + $offset}]}]
      }
      9 {
        set src_iterm [$decoder getITerm]
        set inst [$dst_block findInst [[$src_iterm getInst] getName]]
        if {$inst eq "NULL"} {
          error "ECO held route: no instance [[$src_iterm getInst] getName]"
        }
        $encoder addITerm [$inst findITerm [[$src_iterm getMTerm] getName]]
      }
      10 {
        $encoder addBTerm [$dst_block findBTerm [[$decoder getBTerm] getName]]
      }
      default {
        error "ECO held route: opcode $op in [$src_net getName] is not copied"
      }
    }
  }
  $encoder end
  # The copy must encode the same path: every opcode with its flags, and
  # every operand but the ids of vias, rules and terminals, which differ
  # between the databases and were looked up by name above.
  if {[eco_wire_codes $src_wire] ne [eco_wire_codes [$dst_net getWire]]} {
    error "ECO held route: the copy of [$dst_net getName] differs from the scratch route's wire"
  }
  return $copied
}

# DRT's checker on one database over a box, in an OpenROAD session of its
# own (flow/eco_drc_check.tcl), written to report_path
proc eco_check_database {db box report_path} {
  global root
  file delete -force $report_path
  set ::env(ECO_CHECK_DB) $db
  set ::env(ECO_CHECK_BOX) $box
  set ::env(ECO_CHECK_REPORT) $report_path
  if {[catch {exec openroad -no_init -no_splash -exit $root/flow/eco_drc_check.tcl \
      > $report_path.log 2>@1} message]} {
    error "ECO held route: the check of $db failed ($message), see $report_path.log"
  }
}

# DRT's checker on the ECO's database over the routing region, against the
# same check on the frozen database, each in a session of its own
# (flow/eco_drc_check.tcl): the checker reports some markers on the frozen top
# that sign-off does not, so only markers that the frozen database lacks
# count, and of those only the ones between two sources. Returns the new
# markers, which are written to new_path with the uncounted ones after them.
proc eco_new_markers {region frozen_db report_path baseline_path new_path} {
  if {![file exists $baseline_path]} {
    eco_check_database $frozen_db $region $baseline_path
  }
  # The checker keeps the design that it first read for later calls in the
  # same session, so the ECO's database is checked in a session of its own
  # too, from a copy written for it.
  set copy [file rootname $report_path].odb
  write_db $copy
  eco_check_database $copy $region $report_path
  file delete -force $copy
  if {![file exists $report_path] || ![file exists $baseline_path]} {
    error "ECO held route: a check report is missing"
  }
  set frozen [dict create]
  foreach marker [eco_read_markers $baseline_path] {
    dict set frozen $marker 1
  }
  # A marker with one source is the checker's reading of one net against
  # itself. The frozen top carries such markers on dozens of nets in the
  # region, where its sign-off found no routing or DRC miss, so they are
  # written down and not counted.
  set new {}
  set same_net {}
  foreach marker [eco_read_markers $report_path] {
    if {[dict exists $frozen $marker]} continue
    if {[llength [lindex $marker 1]] < 2} {
      lappend same_net $marker
    } else {
      lappend new $marker
    }
  }
  set file [open $new_path w]
  puts $file [join $new \n]
  if {[llength $same_net]} {
    puts $file "# one source each, not counted:\n[join $same_net \n]"
  }
  close $file
  return $new
}

# Route the named nets with every other wire held, and copy their wiring
# into the ECO's database. After each attempt the held nets that block a
# routed one are released (their wires go, and they are routed too) and the
# scratch route runs again, at most `attempts` times in all, the last with
# the flow's full count of router iterations. A held net blocks when the
# scratch router reports it against a routed net, or, once the wires are
# copied, when DRT's checker on the ECO's database finds a marker that the
# frozen database lacks. Returns the scratch route's violation count, the
# number of new markers on the ECO's database, and the released nets.
proc eco_route_held {names frozen_db {attempts 6}} {
  global build root
  set block [ord::get_db_block]
  write_def $build/eco_held.def
  set ::env(ECO_HELD_DEF) $build/eco_held.def
  set list_path $build/eco_route_nets.txt
  set ::env(ECO_ROUTE_NETS) $list_path
  set ::env(ECO_ROUTED_DB) $build/eco_held_routed.odb
  set region [eco_route_region $block $names 5.0]
  set ::env(ECO_ROUTE_REGION) $region
  set baseline $build/eco_held_check_frozen.rpt
  file delete -force $baseline
  set released {}
  for {set attempt 1} {1} {incr attempt} {
    set routed [concat $names $released]
    set file [open $list_path w]
    puts $file [join [lsort $routed] \n]
    close $file
    file delete -force $build/eco_held_routed.odb
    # An attempt before the last stops after a few iterations, because
    # the violation count has stopped falling by then.
    set ::env(ECO_ROUTE_ITERATIONS) [expr {$attempt < $attempts ? 10 : $::route_iterations}]
    set ::env(ECO_DRC_REPORT) $build/eco_held_drc_$attempt.rpt
    set ::env(ECO_BLOCKING) $build/eco_held_blocking_$attempt.txt
    set log_path $build/eco_held_route_$attempt.log
    if {[catch {exec openroad -no_init -no_splash -exit $root/flow/eco_held_route.tcl \
        > $log_path 2>@1} message]} {
      error "ECO held route: the scratch session failed ($message), see $log_path"
    }
    set log [open $log_path]
    set text [read $log]
    close $log
    if {![regexp {ECO held route: router violations ([0-9]+)} $text -> violations]} {
      error "ECO held route: no violation count in $log_path"
    }
    set blocking [lsort [dict keys [eco_read_names $::env(ECO_BLOCKING)]]]
    puts "ECO held route: attempt $attempt, [llength $routed] nets routed, $violations violations,\
      held nets against them: $blocking"
    if {$violations > 0 && $attempt < $attempts && [llength $blocking]} {
      lappend released {*}$blocking
      continue
    }

    set scratch [odb::dbDatabase_create]
    odb::read_db $scratch $build/eco_held_routed.odb
    set scratch_block [[$scratch getChip] getBlock]
    foreach name $routed {
      set src [$scratch_block findNet $name]
      set dst [$block findNet $name]
      if {$src eq "NULL" || $dst eq "NULL"} {
        error "ECO held route: net $name is missing from one of the databases"
      }
      eco_copy_wire $src $dst
    }
    odb::dbDatabase_destroy $scratch
    set new [eco_new_markers $region $frozen_db $build/eco_held_check_$attempt.rpt $baseline \
      $build/eco_held_new_markers_$attempt.txt]
    puts "ECO held route: attempt $attempt, [llength $routed] nets copied, [llength $new] markers that\
      the frozen database lacks"
    if {$violations == 0 && ![llength $new]} break
    if {$attempt == $attempts} break
    set route_names [dict create]
    foreach name $routed {
      dict set route_names $name 1
    }
    set blocking [eco_held_blockers $block $route_names $new]
    if {![llength $blocking]} break
    puts "ECO held route: released for the next attempt: $blocking"
    lappend released {*}$blocking
  }
  return [list $violations [llength $new] $released]
}
