# prach_lane settings by stage

# synthesis
set synth_flavours {L R}
set primary_flavour L
set black_boxes {}
set keep_modules {}
set abc_target_ps 1000
# Han-Carlson carries take fewer prefix cells than Kogge-Stone, which keeps
# the partition inside its frozen outline at 58%.
set carry_map han-carlson

# views of instantiated blocks
set block_lefs {}
set block_libs {}

# floorplan
# The partitions stand side by side in the top's south band, so the outline
# is tall and narrow (height over width 1.44).
set utilization 58
set aspect_ratio 1.44
set core_margin 1.08
set min_layer M2
set max_layer M5
set clock_layer M5

# placement
# scan chains of each clock port, by scan_in bit
set scan_chains {core_clk {0 1 2} lane_clk {3}}
set place_density 0.70
set setup_margin_ps 0
