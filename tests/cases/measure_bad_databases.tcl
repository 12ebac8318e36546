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
    # hold repair against a 120 ps margin, far more buffering than the
    # 8% of cell area allows
    measure_read_liberty SS
    measure_read_sdc [$chip_block getName] func
    measure_parasitics SPEF
    set_dont_use $dont_use_cells
    repair_timing -hold -hold_margin 120 -max_buffer_percent 60 -skip_last_gasp
  }
  partition_clock {
    # the clock buffer in front of u_lane3 shrunk to BUFx2, which makes the
    # partition's registers late
    set net [[[$chip_block findInst u_lane3] findITerm core_clk] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] swapMaster [find_master BUFx2_ASAP7_75t_L]
      }
    }
  }
  default {
    error "unknown CASE $fault"
  }
}

write_db [measure_setting OUT]
