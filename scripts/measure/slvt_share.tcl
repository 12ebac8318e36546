# Share of SLVT cells, in openroad

source [file dirname [info script]]/measure.tcl

measure_main {
  set block_name [measure_setting BLOCK]
  set chip_block [measure_open_db DB]

  # fillers, decaps, taps and macros are left out of both counts
  set cells 0
  set slvt_cells 0
  foreach inst [$chip_block getInsts] {
    set master [$inst getMaster]
    if {[measure_class $master] ne "cell"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
  if {!$cells} {
    error "no standard cells in [measure_setting DB]"
  }
  puts "$slvt_cells SLVT cells of $cells"
  measure_report slvt_pct_$block_name [format %.1f [expr {100.0 * $slvt_cells / $cells}]] 35
}
