# Spoiled copies of a placed database, one fault each for the measurement scripts

source [file dirname [info script]]/../../scripts/measure/measure.tcl

set fault [measure_setting CASE]
set chip_block [measure_open_db DB]
set um [$chip_block getDbUnitsPerMicron]

proc find_master {name} {
  foreach library [[ord::get_db] getLibs] {
    set master [$library findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "no master $name"
}

# every instance whose name matches PATTERN swapped to BUFx2 (LVT); a
# pattern that matches nothing is an error, since the case would then leave
# the database unspoiled
proc shrink_to_bufx2 {chip_block pattern what} {
  set small [find_master BUFx2_ASAP7_75t_L]
  set shrunk 0
  foreach inst [$chip_block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst swapMaster $small
      incr shrunk
    }
  }
  if {!$shrunk} {
    error "no instance matches $pattern"
  }
  puts "$shrunk $what ($pattern) shrunk to BUFx2"
}

switch $fault {
  channel {
    # u_lane2 moved 5 um east widens its west channel to about 17 um
    set partition [$chip_block findInst u_lane2]
    lassign [$partition getLocation] x y
    $partition setPlacementStatus PLACED
    $partition setLocation [expr {$x + 5 * $um}] $y
  }
  partition_missing {
    # a top with three partitions can't give the utilization as defined
    odb::dbInst_destroy [$chip_block findInst u_lane3]
  }
  slvt {
    # every LVT and RVT cell swapped for its SLVT twin, which has the same
    # footprint
    foreach inst [$chip_block getInsts] {
      set master [$inst getMaster]
      if {[measure_class $master] ne "cell"} continue
      if {[regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} twin]} {
        $inst swapMaster [find_master $twin]
      }
    }
  }
  hold {
    # unplaced buffers named as repair_timing -hold names its own, until
    # they make 10% of the cell area, over the 8% allowed (a hold repair
    # against a 120 ps margin did this before, but it ran for over 40
    # minutes on the routed partition without finishing its first pass)
    set cell_area 0.0
    foreach inst [$chip_block getInsts] {
      if {[measure_class [$inst getMaster]] in {cell tap}} {
        set cell_area [expr {$cell_area + [measure_area [$inst getMaster]]}]
      }
    }
    set buffer [find_master BUFx2_ASAP7_75t_R]
    set added 0.0
    for {set index 900000} {$added < 0.1 * $cell_area} {incr index} {
      odb::dbInst_create $chip_block $buffer hold$index
      set added [expr {$added + [measure_area $buffer]}]
    }
  }
  partition_clock {
    # every repeater of the branch from the core_clk port to the four
    # partition pins (the trunk and the H-tree) shrunk to BUFx2, which
    # makes every partition register late against the top's. The buffer at
    # u_lane3's pin alone added 23 ps (run 18), which left the window under
    # 100 ps, so this case now spoils the whole branch.
    shrink_to_bufx2 $chip_block partition_clock_* "repeaters of the partition branch"
  }
  clock_root {
    # every buffer of the core tree shrunk to BUFx2, which makes every core
    # register late, the top's beyond 350 ps (the two at the root alone
    # added only about 30 ps)
    shrink_to_bufx2 $chip_block clkbuf_*core_clk "buffers of the core tree"
  }
  default {
    error "unknown CASE $fault"
  }
}

write_db [measure_setting OUT]
