# prach_top settings by stage

# synthesis
set synth_flavours {L R}
set primary_flavour L
set black_boxes {prach_lane}
set keep_modules {}
set abc_target_ps 1000
set carry_map kogge-stone

# views of the placed partition
set views [file normalize [file dirname [info script]]/../../build/flow/prach_lane/views]
set block_lefs [list $views/prach_lane.lef]
set block_libs [list $views/prach_lane_CORNER.lib]

# floorplan
set utilization 54
set aspect_ratio [expr {1.0 / 1.5}]
set core_margin 2.16
set partition_channel 12.0
set partition_lift 8.0
set sram_channel 14.0
set sram_pair_gap 5.0
set macro_halo 2.0
set min_layer M2
set max_layer M7
set clock_layer M5

# placement
# scan chains of each clock port, by scan_in bit
set scan_chains {core_clk {16 17 18} fabric_clk {19}}
set place_density 0.70
set setup_margin_ps 0
