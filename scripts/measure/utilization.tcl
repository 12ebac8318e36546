# Utilization as the floorplan defines it, in openroad

source [file dirname [info script]]/measure.tcl

measure_main {
  set block_name [measure_setting BLOCK]
  set chip_block [measure_open_db DB]
  if {[$chip_block getName] ne $block_name} {
    error "DB holds [$chip_block getName], not $block_name"
  }
  set um [$chip_block getDbUnitsPerMicron]
  set core [$chip_block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $um / $um}]

  set cell_area 0.0
  set sram_area 0.0
  set partition_area 0.0
  set srams 0
  set partitions 0
  foreach inst [$chip_block getInsts] {
    set master [$inst getMaster]
    switch [measure_class $master] {
      cell - tap {
        set cell_area [expr {$cell_area + [measure_area $master]}]
      }
      macro {
        switch [$master getName] {
          fakeram_256x64 {
            set sram_area [expr {$sram_area + [measure_area $master]}]
            incr srams
          }
          prach_lane {
            set partition_area [expr {$partition_area + [measure_area $master]}]
            incr partitions
          }
          default {
            error "unexpected macro [$inst getName] ([$master getName])"
          }
        }
      }
    }
  }

  # The partition counts its standard cells only. The top counts its own
  # cells, the SRAMs and the four partitions, so all of them must be there.
  if {$block_name eq "prach_lane"} {
    set start 58
    if {$srams || $partitions} {
      error "the partition holds $srams SRAMs and $partitions partitions"
    }
  } else {
    set start 54
    set carriers [measure_setting CARRIERS_PER_LANE 2]
    if {$partitions != 4 || $srams != 4 * $carriers + 2} {
      error "the top holds $partitions partitions and $srams SRAMs, expected 4 and [expr {4 * $carriers + 2}]"
    }
  }
  set used [expr {$cell_area + $sram_area + $partition_area}]
  set utilization [format %.1f [expr {100.0 * $used / $core_area}]]
  puts [format "cells %.1f um2, SRAMs %.1f um2, partitions %.1f um2, core %.1f um2" \
    $cell_area $sram_area $partition_area $core_area]

  # The figure is judged only against a ceiling given in UTILIZATION_MAX.
  # Without one the line carries the start value, and only a figure that
  # can't be computed as defined fails.
  if {[info exists ::env(UTILIZATION_MAX)] && $::env(UTILIZATION_MAX) ne ""} {
    measure_report utilization_pct_$block_name $utilization $::env(UTILIZATION_MAX)
  } else {
    puts "MEASURE utilization_pct_$block_name $utilization $start PASS"
  }
}
