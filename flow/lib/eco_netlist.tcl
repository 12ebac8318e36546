# Functional ECO on a routed database, from the changes that netlist_diff.py lists

# An instance or net of the synthesized netlist by name. The database keeps
# the brackets of flattened names escaped, while bus bits keep them plain.
proc eco_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# changes file: add, reconnect and remove lines, and the frozen drivers
proc eco_read_changes {path} {
  set changes [dict create add {} reconnect {} remove {} driver {}]
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {$line eq "" || [string match #* $line]} continue
    set words [split $line " "]
    switch -- [lindex $words 0] {
      add {
        set pins {}
        foreach connection [lrange $words 3 end] {
          lappend pins {*}[split $connection =]
        }
        dict lappend changes add [list [lindex $words 1] [lindex $words 2] $pins]
      }
      reconnect {
        dict lappend changes reconnect [lrange $words 1 3]
      }
      remove {
        dict lappend changes remove [lindex $words 2]
      }
      driver {
        set inputs {}
        foreach connection [lrange $words 5 end] {
          lappend inputs {*}[split $connection =]
        }
        dict set changes driver [lindex $words 1] [list {*}[lrange $words 2 4] $inputs]
      }
      default {
        error "ECO: unread line in $path: $line"
      }
    }
  }
  if {![llength [dict get $changes add]]} {
    error "ECO: $path adds no cell"
  }
  return $changes
}

# The routed net that carries a signal of the frozen netlist. A net that
# kept its name must still hang on its frozen driver. A net that the back
# end renamed is found on its driver's pin, and one behind a synthesis
# buffer that the floorplan removed is the buffer's input.
proc eco_routed_net {name drivers} {
  set net [eco_find Net $name]
  if {![dict exists $drivers $name]} {
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
      error "ECO: net $name is not in the routed design and no driver is known"
    }
    return $net
  }
  lassign [dict get $drivers $name] cell type pin inputs
  set inst [eco_find Inst $cell]
  if {$inst ne "NULL"} {
    set routed [[$inst findITerm $pin] getNet]
  } elseif {[string match BUF* $type]} {
    set routed [eco_routed_net [dict get $inputs A] $drivers]
  } else {
    error "ECO: $cell, the driver of net $name, is not in the routed design"
  }
  if {$routed eq "NULL" || ($net ne "NULL" && $net ne $routed)} {
    error "ECO: net $name is not on the pin $cell/$pin that drives it in the synthesized netlist"
  }
  return $routed
}

# The synthesized flop's scan twin, as replace_scan_flops chooses it
proc eco_master {type} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(SL|L|R)$} $type -> drive flavour]} {
    set type SDFHx${drive}_ASAP7_75t_$flavour
  }
  set master [[ord::get_db] findMaster $type]
  if {$master eq "NULL"} {
    error "ECO: no master $type"
  }
  return $master
}

# New cells and nets, with every connection but the clock, which follows
# placement. Returns the new instances.
proc eco_add_cells {changes} {
  set block [ord::get_db_block]
  set drivers [dict get $changes driver]

  # nets that the new cells drive
  set new_nets [dict create]
  foreach add [dict get $changes add] {
    lassign $add type name pins
    set master [eco_master $type]
    foreach {pin net} $pins {
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL"} {
        error "ECO: $type has no pin $pin"
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[eco_find Net $net] ne "NULL"} {
          error "ECO: new net $net is already in the routed design"
        }
        dict set new_nets $net [odb::dbNet_create $block $net]
      }
    }
  }

  set added {}
  foreach add [dict get $changes add] {
    lassign $add type name pins
    if {[eco_find Inst $name] ne "NULL"} {
      error "ECO: new cell $name is already in the routed design"
    }
    set inst [odb::dbInst_create $block [eco_master $type] $name]
    foreach {pin net} $pins {
      set iterm [$inst findITerm $pin]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      if {[dict exists $new_nets $net]} {
        $iterm connect [dict get $new_nets $net]
      } else {
        $iterm connect [eco_routed_net $net $drivers]
      }
    }
    lappend added $inst
  }

  # register inputs that move to the new logic
  set freed {}
  foreach reconnect [dict get $changes reconnect] {
    lassign $reconnect name pin net
    set inst [eco_find Inst $name]
    if {$inst eq "NULL" || ![dict exists $new_nets $net]} {
      error "ECO: cannot move $name/$pin to $net"
    }
    set iterm [$inst findITerm $pin]
    lappend freed [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $new_nets $net]
  }

  # Logic left without a load goes, and with it any buffer that the back end
  # put in front of it.
  set removable [lmap name [dict get $changes remove] {string map {[ \\[ ] \\]} $name}]
  while {[llength $freed]} {
    set net [lindex $freed 0]
    set freed [lrange $freed 1 end]
    if {[scan_net_loads $net] > 0 || [llength [$net getBTerms]]} continue
    set driver [scan_net_driver $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set name [$inst getName]
      if {$name ni $removable && ([regexp {^_\d+_$} $name] || ![scan_is_buffer [$inst getMaster]])} {
        error "ECO: $name is left without a load but is not listed for removal"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend freed [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
  foreach name [dict get $changes remove] {
    if {[eco_find Inst $name] ne "NULL"} {
      error "ECO: $name is listed for removal but still has a load"
    }
  }
  return $added
}

# Each new cell starts at the centre of the placed pins on its nets. Cells
# that meet only other new cells follow them on a later pass.
proc eco_place_near {insts} {
  set located [dict create]
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $insts {
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          if {$other_inst in $insts && ![dict exists $located $other_inst]} continue
          if {$other_inst ni $insts && [$other_inst getPlacementStatus] eq "NONE"} continue
          lassign [scan_centre $other_inst] other_x other_y
          incr x $other_x
          incr y $other_y
          incr count
        }
      }
      if {$count == 0} continue
      set master [$inst getMaster]
      $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      dict set located $inst 1
    }
  }
  foreach inst $insts {
    if {![dict exists $located $inst]} {
      error "ECO: no placed neighbour for [$inst getName]"
    }
  }
}

# Legal sites for the given cells, with every other cell held where it is
proc eco_legalize {insts} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $insts && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The clock port behind a clock net through buffers and inverters alone, or
# empty where a clock gate or an odd count of inverters stands in between
proc eco_clock_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inversions % 2 ? "" : [$bterm getName]}]
      }
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL" || ![scan_is_buffer [[$driver getInst] getMaster]]} {
      return ""
    }
    if {[scan_is_inverter [[$driver getInst] getMaster]]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# A new register takes the leaf clock net of the nearest register that the
# same port clocks without a gate, so that it joins the built tree.
proc eco_connect_clock {inst port} {
  lassign [scan_centre $inst] x y
  set registers {}
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![[$other getMaster] isSequential]} continue
    set clock_pin [$other findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    lassign [scan_centre $other] other_x other_y
    lappend registers [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
  }
  set checked [dict create]
  foreach entry [lsort -integer -index 0 $registers] {
    set net [[[lindex $entry 1] findITerm CLK] getNet]
    if {[dict exists $checked $net]} continue
    dict set checked $net 1
    if {[eco_clock_source $net] eq $port} {
      [$inst findITerm CLK] connect $net
      return [list [$net getName] [[lindex $entry 1] getName]]
    }
  }
  error "ECO: no ungated leaf of $port for [$inst getName]"
}

# chains file of stitch_scan_chains: header rows, then each chain's flops
proc eco_read_chains {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set domains [dict create]
  set orders [dict create]
  set chain ""
  foreach line $lines {
    if {[regexp {^(\d+)\s+scan_in\S+\s+(\S+)\s+\d+} $line -> bit domain]} {
      dict set domains $bit $domain
    } elseif {[regexp {^chain (\d+)$} $line -> chain]} {
      dict set orders $chain {}
    } elseif {$line eq ""} {
      set chain ""
    } elseif {$chain ne ""} {
      dict lappend orders $chain $line
    }
  }
  return [list $lines $domains $orders]
}

# A new scan flop goes into the chain of its clock where it adds the least
# link length, between two flops that are linked now. It takes the scan
# input and enable of the flop after it, and feeds that flop's scan input.
proc eco_join_chain {inst port chains_path chains_out} {
  lassign [eco_read_chains $chains_path] lines domains orders
  lassign [scan_centre $inst] x y
  set best {}
  dict for {chain order} $orders {
    if {![dict exists $domains $chain] || [dict get $domains $chain] ne $port} continue
    set previous NULL
    set index 0
    foreach name $order {
      set next [[ord::get_db_block] findInst $name]
      if {$next eq "NULL"} {
        error "ECO: chain $chain names $name, which is not in the routed design"
      }
      if {$previous ne "NULL"} {
        lassign [scan_centre $previous] previous_x previous_y
        lassign [scan_centre $next] next_x next_y
        set detour [expr {abs($x - $previous_x) + abs($y - $previous_y) + abs($next_x - $x) + abs($next_y - $y)
          - abs($next_x - $previous_x) - abs($next_y - $previous_y)}]
        if {![llength $best] || $detour < [lindex $best 0]} {
          set best [list $detour $chain $index $next]
        }
      }
      set previous $next
      incr index
    }
  }
  if {![llength $best]} {
    error "ECO: no chain of $port in $chains_path"
  }
  lassign $best detour chain index next

  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $link
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]

  # chains file of the changed design
  set detour_um [expr {double($detour) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set file [open $chains_out w]
  set current ""
  foreach line $lines {
    if {[regexp {^(\d+)\s+(scan_in\S+)\s+(\S+)\s+(\d+)\s+([0-9.]+)$} $line -> bit scan_port domain length link_um]
        && $bit == $chain} {
      set line [format "%-6d %-12s %-12s %7d %12.1f" $bit $scan_port $domain [expr {$length + 1}] \
        [expr {$link_um + $detour_um}]]
    }
    if {[regexp {^chain (\d+)$} $line -> current]} {
      set position 0
    } elseif {$line eq ""} {
      set current ""
    } elseif {$current eq $chain} {
      if {$position == $index} {
        puts $file [$inst getName]
      }
      incr position
    }
    puts $file $line
  }
  close $file
  return [list $chain [expr {$index + 1}] [$next getName] [$link getName] $detour_um]
}
