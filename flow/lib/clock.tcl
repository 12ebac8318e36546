# Clock tree figures at SS: insertion delay and spread per group of clock pins

# arrival of the rising clock edge at each pin, in ps
proc clock_arrivals {clock pins} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $times $clock]} {
      lappend found [expr {[lindex [dict values [dict get $times $clock]] 0] * 1e12}]
    }
  }
  return $found
}

proc insertion_line {label times} {
  if {![llength $times]} {
    return "$label: none"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%s: %d pins, insertion min %.0f mean %.0f max %.0f ps, spread %.0f ps" \
    $label [llength $times] $low $mean $high [expr {$high - $low}]]
}

# register clock pins of one clock, sorted by the master of their instance
proc clock_pins_by_master {clock} {
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    dict lappend groups $master $pin
  }
  return $groups
}

# arrivals of a clock's registers behind a clock gate, and of the free ones
proc register_arrivals {clock} {
  set gated {}
  set free {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set group free
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    while {$driver ne "NULL"} {
      set master [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        set group gated
        break
      }
      if {![string match BUF* $master]} break
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    lappend $group $pin
  }
  return [list [clock_arrivals $clock $gated] [clock_arrivals $clock $free]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The tree builder hangs each clock gate on a leaf and builds the gated tree
# below it, so the gated registers land one whole subtree late. Each gate is
# fed instead, through a buffer of its own, from the tree net within the
# search radius that brings the gated registers closest to the mean of the
# free ones.
proc feed_gates_from_tree {clock root_net radius} {
  set chip_block [ord::get_db_block]
  set units [$chip_block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$chip_block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
      lappend gates $inst
    }
  }

  # taps: the clock port's net and every tree net above the leaves
  set port_box [[$chip_block findBTerm $root_net] getBBox]
  set taps [list [list [$chip_block findNet $root_net] [$port_box xCenter] [$port_box yCenter] \
    [sta::find_pin $root_net]]]
  foreach inst [$chip_block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_* $name] && [string match *$root_net $name] && ![string match clkbuf_leaf_* $name]} {
      lappend taps [list [[$inst findITerm Y] getNet] {*}[$inst getLocation] [get_pins $name/Y]]
    }
  }

  set gate_index 0
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set leaf_net [$clock_pin getNet]
    lassign [register_arrivals $clock] gated free
    set free_mean [mean $free]
    set best_net $leaf_net
    set best_error [expr {abs([mean $gated] - $free_mean)}]
    set gate_arrival [lindex [clock_arrivals $clock [get_pins [$gate getName]/CLK]] 0]
    set tap_target [expr {$free_mean - ([mean $gated] - $gate_arrival)}]
    lassign [$gate getLocation] gate_x gate_y
    set candidates {}
    foreach tap $taps {
      lassign $tap net x y pin
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($units)}]
      set arrival [lindex [clock_arrivals $clock $pin] 0]
      if {$distance < $radius && $arrival > $tap_target - 60 && $arrival < $tap_target + 20} {
        lappend candidates [list $net $x $y]
      }
    }
    puts [format "%s: tap target %.0f ps, %d candidate taps" [$gate getName] $tap_target [llength $candidates]]
    if {![llength $candidates]} continue

    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$gate getName]/CLK] \
      -buffer_name gate_feed_$gate_index -net_name gate_feed_net_$gate_index
    set feed [[[$clock_pin getNet] getFirstOutput] getInst]
    set best_location [$feed getLocation]
    foreach candidate $candidates {
      lassign $candidate net x y
      [$feed findITerm A] disconnect
      [$feed findITerm A] connect $net
      $feed setLocation $x $y
      estimate_parasitics -placement
      lassign [register_arrivals $clock] gated free
      set error [expr {abs([mean $gated] - [mean $free])}]
      if {$error < $best_error} {
        set best_error $error
        set best_net $net
        set best_location [list $x $y]
      }
    }

    # no tap beats the leaf: the feed buffer goes again
    [$feed findITerm A] disconnect
    if {$best_net eq $leaf_net} {
      set feed_net [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $leaf_net
      odb::dbInst_destroy $feed
      odb::dbNet_destroy $feed_net
    } else {
      [$feed findITerm A] connect $best_net
      $feed setLocation {*}$best_location
    }
    estimate_parasitics -placement
    puts [format "%s fed from %s, gated mean %.0f ps off the free registers" \
      [$gate getName] [$best_net getName] $best_error]
    incr gate_index
  }
}

# sinks split by median cuts along the longer side until each part holds at
# most limit of them; each sink is {iterm x y}
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

# Clock gate cloning: each gate's registers are split into clusters of at
# most cluster_size, and every cluster gets a copy of the gate at its centre,
# with the same enable and test pins. The copies take the given master.
proc clone_clock_gates {cluster_size master_name} {
  set chip_block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set gates {}
  foreach inst [$chip_block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
      lappend gates $inst
    }
  }
  set clone_index 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
    set clusters [split_sinks $sinks $cluster_size]
    $gate swapMaster $master
    set first 1
    foreach cluster $clusters {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / [llength $cluster]}]
      if {$first} {
        $gate setLocation $x $y
        set first 0
        continue
      }
      set clone [odb::dbInst_create $chip_block $master [$gate getName]_clone$clone_index]
      set net [odb::dbNet_create $chip_block [$gated_net getName]_clone$clone_index]
      $net setSigType CLOCK
      foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ne "GCLK" && [$iterm getNet] ne "NULL"} {
          [$clone findITerm $pin] connect [$iterm getNet]
        }
      }
      [$clone findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clone_index
    }
    puts "[$gate getName]: [llength $sinks] registers, [llength $clusters] gates"
  }
  return $clone_index
}
