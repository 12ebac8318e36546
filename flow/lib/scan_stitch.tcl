# Scan chain stitching by location

# Chains are stitched after global placement, one clock domain to a chain, in
# a serpentine over bands of rows. SDFH has only QN, so every link inverts and
# a chain of odd length returns its input inverted. Synchronizer stages stay
# out of the chains, with SI joined to D so that scan_en never changes what
# they capture.

proc scan_is_buffer {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc scan_is_inverter {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# clock port behind a CLK pin, through buffers, inverters and clock gates
proc scan_clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$inversions % 2}]]
      }
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} break
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[scan_is_buffer $master]} {
      if {[scan_is_inverter $master]} {
        incr inversions
      }
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan_stitch: no clock port found for [$inst getName]"
}

# flops whose D is reached from a net through buffers and inverters
proc scan_flops_fed_by {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[scan_is_buffer $master]} {
      lappend flops {*}[scan_flops_fed_by [[$inst findITerm Y] getNet]]
    }
  }
  return $flops
}

# Remove a buffer left driving nothing, and any buffer that fed only it.
proc scan_remove_dead_net {net} {
  if {[scan_net_loads $net] > 0 || [llength [$net getBTerms]] > 0} return
  set driver [scan_net_driver $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![scan_is_buffer [$inst getMaster]]} return
  set input_net [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input_net ne "NULL"} {
    scan_remove_dead_net $input_net
  }
}

proc scan_connect_si {inst net} {
  set iterm [$inst findITerm SI]
  set old_net [$iterm getNet]
  if {$old_net eq $net} return
  if {$old_net ne "NULL"} {
    $iterm disconnect
    scan_remove_dead_net $old_net
  }
  $iterm connect $net
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A port buffer is placed at the pin, clamped into the core, and is
# legalized by the next detailed placement.
proc scan_port_buffer {bterm name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Order flops in a serpentine over bands of rows, starting from the band
# nearest start_y.
proc scan_serpentine {flops band_height start_y} {
  set core [[ord::get_db_block] getCoreArea]
  set top_first [expr {$start_y > ([$core yMin] + [$core yMax]) / 2}]
  set keyed {}
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    set band [expr {($y - [$core yMin]) / $band_height}]
    if {$top_first} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

# chains: dict of clock port to the scan port bits of its chains
proc stitch_scan_chains {chains report_path} {
  set block [ord::get_db_block]

  # scan flops and synchronizer stages
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend scan_flops $inst
    }
  }
  # sync_2ff calls its first stage meta and reset_sync its first plain stage
  # stage_a. The stage after each takes a net name from the parent, so it is
  # found through its D pin instead.
  set excluded [dict create]
  foreach inst $scan_flops {
    set name [$inst getName]
    if {[string match *sync.meta* $name] || [string match *.stage_a* $name]} {
      dict set excluded $name $inst
      foreach next [scan_flops_fed_by [[$inst findITerm QN] getNet]] {
        dict set excluded [$next getName] $next
      }
    }
  }
  dict for {name inst} $excluded {
    scan_connect_si $inst [[$inst findITerm D] getNet]
  }

  # domains
  set domains [dict create]
  foreach inst $scan_flops {
    if {[dict exists $excluded [$inst getName]]} continue
    lassign [scan_clock_domain $inst] port inverted
    if {$inverted} {
      error "scan_stitch: [$inst getName] is clocked on the falling edge of $port"
    }
    if {![dict exists $chains $port]} {
      error "scan_stitch: no chain given for clock $port of [$inst getName]"
    }
    dict lappend domains $port $inst
  }

  # Band height is about twice the mean flop pitch, which keeps links short
  # without doubling back across a band.
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set flop_pitch [expr {sqrt(double([$core dx]) * [$core dy] / max(1, [llength $scan_flops]))}]
  set band_height [expr {max(1, round(2 * $flop_pitch / $row_height)) * $row_height}]

  set scan_net [[$block findBTerm scan_en] getNet]
  set orders [dict create]
  set report [open $report_path w]
  puts $report [format "%-6s %-12s %-12s %7s %12s" chain port domain length link_um]

  dict for {port bits} $chains {
    if {![dict exists $domains $port]} {
      error "scan_stitch: no scan flops in domain $port"
    }
    set flops [dict get $domains $port]

    # Strips of equal count across x, one chain to a strip.
    set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [scan_centre $inst] 0] $inst}]]
    set count [llength $by_x]
    set chain_count [llength $bits]
    for {set index 0} {$index < $chain_count} {incr index} {
      set bit [lindex $bits $index]
      set first [expr {$index * $count / $chain_count}]
      set last [expr {($index + 1) * $count / $chain_count - 1}]
      set strip [lmap item [lrange $by_x $first $last] {lindex $item 1}]

      # scan input buffer
      set in_bterm [$block findBTerm "scan_in\[$bit\]"]
      set in_net [$in_bterm getNet]
      if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$bit\]"]
        $in_bterm connect $in_net
      }
      set in_buffer [scan_port_buffer $in_bterm scan_in_buffer_$bit]
      [$in_buffer findITerm A] connect $in_net
      set previous [odb::dbNet_create $block scan_chain_${bit}_in]
      [$in_buffer findITerm Y] connect $previous

      set order [scan_serpentine $strip $band_height [[$in_bterm getBBox] yMin]]
      set length 0
      set link_dbu 0
      lassign [scan_centre $in_buffer] last_x last_y
      foreach inst $order {
        scan_connect_si $inst $previous
        set se [$inst findITerm SE]
        if {[$se getNet] eq "NULL"} {
          $se connect $scan_net
        }
        set previous [[$inst findITerm QN] getNet]
        lassign [scan_centre $inst] x y
        incr link_dbu [expr {abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        incr length
      }

      # The tie net stays where it still drives other pins, under a new
      # name, so that the port keeps a net of its own name.
      set out_bterm [$block findBTerm "scan_out\[$bit\]"]
      set tie_net [$out_bterm getNet]
      if {$tie_net ne "NULL"} {
        $out_bterm disconnect
        if {[scan_net_loads $tie_net] == 0 && [llength [$tie_net getBTerms]] == 0} {
          set tie [scan_net_driver $tie_net]
          if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$tie getInst]
          }
          odb::dbNet_destroy $tie_net
        } elseif {[$tie_net getName] eq "scan_out\[$bit\]"} {
          $tie_net rename scan_tie_low_[$tie_net getId]
        }
      }
      set out_net [odb::dbNet_create $block "scan_out\[$bit\]"]
      $out_bterm connect $out_net
      set out_buffer [scan_port_buffer $out_bterm scan_out_buffer_$bit]
      [$out_buffer findITerm A] connect $previous
      [$out_buffer findITerm Y] connect $out_net
      lassign [scan_centre $out_buffer] x y
      incr link_dbu [expr {abs($x - $last_x) + abs($y - $last_y)}]

      set link_um [expr {double($link_dbu) / [$block getDbUnitsPerMicron]}]
      puts $report [format "%-6d %-12s %-12s %7d %12.1f" $bit "scan_in\[$bit\]" $port $length $link_um]
      puts "stitch_scan_chains: chain $bit in $port, $length flops, [format %.0f $link_um] um of links"
      dict set orders $bit $order
    }
  }

  # Partition chains pass through the top untouched, so only their ports
  # are listed.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match scan_in* $pin] && ![string match scan_out* $pin]} continue
      set net [$iterm getNet]
      set port ""
      while {$net ne "NULL" && $port eq ""} {
        foreach bterm [$net getBTerms] {
          set port [$bterm getName]
        }
        if {$port ne ""} break
        if {[string match scan_in* $pin]} {
          set driver [scan_net_driver $net]
          if {$driver eq "NULL" || ![scan_is_buffer [[$driver getInst] getMaster]]} break
          set net [[[$driver getInst] findITerm A] getNet]
        } else {
          set next NULL
          foreach load [$net getITerms] {
            if {[$load isInputSignal] && [scan_is_buffer [[$load getInst] getMaster]]} {
              set next [[[$load getInst] findITerm Y] getNet]
            }
          }
          set net $next
        }
      }
      if {$port eq ""} {
        error "scan_stitch: [$inst getName]/$pin reaches no scan port"
      }
      puts $report "partition [$inst getName]/$pin $port"
    }
  }

  puts $report ""
  puts $report "synchronizer flops left out"
  foreach name [lsort [dict keys $excluded]] {
    puts $report $name
  }
  dict for {bit order} $orders {
    puts $report ""
    puts $report "chain $bit"
    foreach inst $order {
      puts $report [$inst getName]
    }
  }
  close $report
  puts "stitch_scan_chains: [dict size $excluded] synchronizer flops left out of the chains"
}
