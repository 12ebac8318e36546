# Hold-buffer area against standard-cell area, in openroad

source [file dirname [info script]]/measure.tcl

measure_main {
  set block_name [measure_setting BLOCK]
  set chip_block [measure_open_db DB]

  # repair_timing -hold names each buffer it inserts hold<N>
  set cell_area 0.0
  set hold_area 0.0
  set hold_buffers 0
  foreach inst [$chip_block getInsts] {
    set master [$inst getMaster]
    if {[measure_class $master] ni {cell tap}} continue
    set area [measure_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|[./])hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_buffers
    }
  }
  if {$cell_area == 0.0} {
    error "no standard cells in [measure_setting DB]"
  }
  puts [format "%d hold buffers, %.1f of %.1f um2" $hold_buffers $hold_area $cell_area]
  measure_report hold_buffer_area_pct_$block_name [format %.2f [expr {100.0 * $hold_area / $cell_area}]] 8
}
