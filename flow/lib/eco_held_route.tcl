# ECO routing that holds every wire it was not asked to change
#
# The detailed router, run on the routed database, rips up and reroutes
# neighbours of the changed nets, and clock trunks far from them, whatever
# their wire type or dont_touch: in the STATUS bit 8 trial on the release
# 1.2 top it rewired 52 nets that kept their pins, 26 of them clock nets.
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

# every net outside the list is held; returns {nets held, shapes}
proc eco_hold_other_nets {block names} {
  set held 0
  set shapes 0
  set decoded 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $names [$net getName]]} continue
    if {[$net getWire] ne "NULL"} {
      incr decoded [eco_decoded_shapes [$net getWire]]
    }
    incr shapes [eco_hold_net $net]
    incr held
  }
  # A patch or segment that the conversion missed would be invisible to the
  # router, which could then route into it.
  if {$shapes != $decoded} {
    error "ECO held route: $shapes special shapes written for $decoded decoded wire shapes"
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

# Held nets that the scratch route's DRC report pairs with a routed net:
# the router could not place the routed net's wire clear of them.
proc eco_blocking_nets {report names} {
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set blocking {}
  foreach line $lines {
    if {![regexp {^\s*srcs:} $line]} continue
    set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $line] {set name}]
    set routed [lmap name $nets {expr {[dict exists $names $name] ? $name : [continue]}}]
    if {![llength $routed]} {
      error "ECO held route: a violation between held nets only: $line"
    }
    foreach name $nets {
      if {![dict exists $names $name] && $name ni $blocking} {
        lappend blocking $name
      }
    }
  }
  return $blocking
}

# Route the named nets with every other wire held, and copy their wiring
# into the ECO's database. A held net that the router reports in a
# violation with a routed net is released (its wire goes, and it is routed
# too) and the scratch route runs again, at most `attempts` times in all,
# the last with the flow's full count of router iterations.
# Returns the violation count of the last scratch route and the released
# nets.
proc eco_route_held {names {attempts 3}} {
  global build root
  set block [ord::get_db_block]
  write_def $build/eco_held.def
  set ::env(ECO_HELD_DEF) $build/eco_held.def
  set list_path $build/eco_route_nets.txt
  set ::env(ECO_ROUTE_NETS) $list_path
  set ::env(ECO_ROUTED_DB) $build/eco_held_routed.odb
  set released {}
  for {set attempt 1} {1} {incr attempt} {
    set routed [concat $names $released]
    set file [open $list_path w]
    puts $file [join [lsort $routed] \n]
    close $file
    file delete -force $build/eco_held_routed.odb $build/eco_held_drc.rpt
    # An attempt before the last stops after a few iterations: on the
    # release 1.2 top the count stood still from the fifth on.
    set ::env(ECO_ROUTE_ITERATIONS) [expr {$attempt < $attempts ? 10 : $::route_iterations}]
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
    puts "ECO held route: attempt $attempt, [llength $routed] nets routed, $violations violations"
    if {$violations == 0 || $attempt == $attempts} break
    set route_names [dict create]
    foreach name $routed {
      dict set route_names $name 1
    }
    set blocking [eco_blocking_nets $build/eco_held_drc.rpt $route_names]
    foreach name $blocking {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        error "ECO held route: $name blocks a routed net and cannot be released"
      }
    }
    puts "ECO held route: released for the next attempt: $blocking"
    lappend released {*}$blocking
  }

  set scratch [odb::dbDatabase_create]
  odb::read_db $scratch $build/eco_held_routed.odb
  set scratch_block [[$scratch getChip] getBlock]
  set copied 0
  foreach name $routed {
    set src [$scratch_block findNet $name]
    set dst [$block findNet $name]
    if {$src eq "NULL" || $dst eq "NULL"} {
      error "ECO held route: net $name is missing from one of the databases"
    }
    eco_copy_wire $src $dst
    incr copied
  }
  odb::dbDatabase_destroy $scratch
  puts "ECO held route: $copied nets copied from the scratch route, router violations $violations"
  return [list $violations $released]
}
