# Synthesis of one level, run by yosys -c with BLOCK, RTL_FILES and BUILD_DIR set

yosys -import
set root [file normalize [file dirname [info script]]/..]
source $root/flow/lib/asap7.tcl
source $root/flow/$::env(BLOCK)/setup.tcl

set block $::env(BLOCK)
set build $::env(BUILD_DIR)
set libraries [concat [cell_libraries SS $synth_flavours] [sram_library]]

# cells and macros as black boxes
foreach library $libraries {
  read_liberty -overwrite -setattr liberty_cell -lib $library
}

# design
set slang_args [list -D SYNTHESIS --top $block --compat vcs --ignore-assertions --keep-hierarchy]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $block

# coarse synthesis, keeping the modules named in setup
synth -top $block -run :fine
foreach module $keep_modules {
  select -module $module
  setattr -mod -set keep_hierarchy 1
  select -clear
}
# Booth multipliers, and parallel-prefix carries in place of the ripple
# default: Kogge-Stone, or Han-Carlson where setup asks for it (half the
# prefix cells for one more level)
set carry_maps [dict create \
  kogge-stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v \
  han-carlson +/choices/han-carlson.v]
synth -top $block -flatten -booth -run coarse:fine
synth -top $block -run fine: -noabc -extra-map [dict get $carry_maps $carry_map]
opt -purge

# Register cells take the name of the register they hold, which keeps
# the names that equivalence and the scan checks look for.
yosys rename -wire t:*DFF*

# flops
set dont_use_args {}
foreach cell $synth_dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex $libraries 0] {*}$dont_use_args
opt
setundef -zero

# Mapping for delay. The port load is four BUFx1 inputs, as the platform sets it.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx4_ASAP7_75t_$primary_flavour"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach library [cell_libraries SS $synth_flavours] {
  lappend liberty_args -liberty $library
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $build/abc.constr -D $abc_target_ps

# clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_flavour H -locell TIELOx1_ASAP7_75t_$primary_flavour L
insbuf -buf BUFx2_ASAP7_75t_$primary_flavour A Y

# reports and netlist
tee -o $build/synth_check.txt check -mapped
set stat_args {}
foreach library $libraries {
  lappend stat_args -liberty $library
}
tee -o $build/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
