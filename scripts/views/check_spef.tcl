# Read-back of a block's SPEF, each corner under its own name, on its netlist
# in sta

source [file dirname [info script]]/check.tcl

# Driver pins that one SPEF leaves unannotated, less those with no net or a
# net without loads (the clock tree's dummy loads)
proc unannotated_drivers {name} {
  sta::redirect_string_begin
  report_parasitic_annotation -name $name -report_unannotated
  set report [sta::redirect_string_end]
  set found {}
  foreach line [split $report \n] {
    if {![string match " *" $line]} continue
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "NULL"} {
      error "report_parasitic_annotation names an unknown pin: $line"
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -of_objects $net]] > 1} {
      lappend found [string trim $line]
    }
  }
  return $found
}

view_main {
  if {[view_link spef] == 0} {
    foreach corner [view_setting SPEF_CORNERS] {
      set path [view_file spef ${view_block}_$corner.spef]
      if {$path eq ""} continue
      set warnings $::view_warnings
      if {[catch {read_spef -name $corner $path} message]} {
        view_fail spef $path $message
        continue
      }
      set missing [unannotated_drivers $corner]
      set warnings [expr {$::view_warnings - $warnings}]
      if {[llength $missing] || $warnings} {
        view_fail spef $path "[llength $missing] loaded nets unannotated ([lindex $missing 0] first), $warnings warnings"
      } else {
        view_pass spef $path "every loaded net annotated"
      }
    }
  } else {
    view_fail spef $view_folder/$view_block.v "no netlist to annotate"
  }
}
