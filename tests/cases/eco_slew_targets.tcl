# Checks of the ECO's slew targets (flow/lib/eco.tcl) on a netlist written
# here: four buffers, each driving one load through a fixed wire load, at SS
# without parasitics.
#   - tight_stub drives a partition pin whose view sets max_transition 40 ps,
#     tight_sram an SRAM input (library default 227 ps, which sta's own check
#     leaves out); each reads under 272 ps but above its limit less 15%, so
#     an absolute target of 272 ps misses both;
#   - loose reads about as slow as tight_sram into a cell input (320 ps) and
#     must not be taken, over reads above 272 ps and must be.
# Each case prints PASS or FAIL; the script fails if any case failed.
#   openroad -no_init -no_splash -exit tests/cases/eco_slew_targets.tcl

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/lib/asap7.tcl
source $root/flow/lib/eco.tcl

set failures 0
proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# a partition stand-in, its view at both corners and its abstract
set folder [file join [pwd] eco_slew_targets.[pid]]
file mkdir $folder
foreach corner {ss ff} {
  set file [open $folder/lane_stub_$corner.lib w]
  puts $file {library (lane_stub) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  cell ("lane_stub") {
    area : 100;
    pin("cfg_word") {
      direction : input;
      capacitance : 0.6;
      max_transition : 40;
    }
  }
}}
  close $file
}
set file [open $folder/lane_stub.lef w]
puts $file {VERSION 5.8 ;
MACRO lane_stub
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 10.8 ;
  PIN cfg_word
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1 0.024 1.1 ;
    END
  END cfg_word
END lane_stub
END LIBRARY}
close $file
set block_libs [list $folder/lane_stub_CORNER.lib]

suppress_message STA 1212
read_lef [technology_lef]
foreach lef [cell_lefs {R}] {
  read_lef $lef
}
read_lef [sram_lef]
read_lef $folder/lane_stub.lef
foreach library [concat [cell_libraries SS {R}] [sram_library] [list $folder/lane_stub_ss.lib]] {
  read_liberty $library
}
set file [open $folder/slew_targets.v w]
puts $file {module slew_targets (in, clk, out_loose, out_over);
  input in;
  input clk;
  output out_loose;
  output out_over;
  wire tight_stub;
  wire tight_sram;
  wire loose;
  wire over;
  BUFx2_ASAP7_75t_R stub_driver (.A(in), .Y(tight_stub));
  BUFx2_ASAP7_75t_R sram_driver (.A(in), .Y(tight_sram));
  BUFx2_ASAP7_75t_R loose_driver (.A(in), .Y(loose));
  BUFx2_ASAP7_75t_R over_driver (.A(in), .Y(over));
  lane_stub u_lane (.cfg_word(tight_stub));
  fakeram_256x64 u_ram (.clk(clk), .we_in(tight_sram));
  BUFx2_ASAP7_75t_R loose_load (.A(loose), .Y(out_loose));
  BUFx2_ASAP7_75t_R over_load (.A(over), .Y(out_over));
endmodule}
close $file
read_verilog $folder/slew_targets.v
link_design slew_targets
create_clock -name clk -period 1000 [get_ports clk]
set_load 8 [get_nets tight_stub]
set_load 26 [get_nets tight_sram]
set_load 31 [get_nets loose]
set_load 50 [get_nets over]

set slews {}
foreach name {tight_stub tight_sram loose over} {
  lappend slews $name [format %.1f [net_max_slew [get_nets $name]]]
}
puts "slews (ps): $slews"
verdict setup [expr {[dict get $slews tight_stub] > 34.0 && [dict get $slews tight_stub] < 272.0
  && [dict get $slews tight_sram] > 193.0 && [dict get $slews tight_sram] < 272.0
  && [dict get $slews loose] < 272.0 && [dict get $slews over] > 272.0}] \
  "the wire loads do not give the slews that the cases need: $slews"

set picked [lsort [lmap item [slew_nets 0.85] {lindex $item 0}]]
verdict picked [expr {$picked eq {over tight_sram tight_stub}}] "picked $picked"

set failed [catch {
  set limits {}
  foreach name {tight_stub tight_sram loose over} {
    lappend limits $name [net_slew_limit [get_nets $name]]
  }
  set limits
} limits]
verdict limits [expr {!$failed && $limits eq {tight_stub 40.00 tight_sram 227.0 loose 320.00 over 320.00}}] $limits

file delete -force $folder
if {$failures} {
  error "$failures of the ECO slew target checks failed"
}
puts "eco slew target checks: all passed"
