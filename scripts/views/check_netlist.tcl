# Read-back of a block's netlist in sta, linked on the kit's cells

source [file dirname [info script]]/check.tcl

view_main {
  set unknown [view_link netlist]
  if {$unknown >= 0} {
    set path $view_folder/$view_block.v
    set instances [llength [get_cells -hierarchical *]]
    set ports [llength [get_ports *]]
    if {$unknown || $::view_warnings} {
      view_fail netlist $path "$unknown instances of cells without Liberty, $::view_warnings warnings"
    } else {
      view_pass netlist $path "$instances instances, $ports ports"
    }
  }
}
