# Design-rule and setup repair after global placement, in LVT and RVT

source [file dirname [info script]]/lib/flow.tcl
open_stage global_place
set_parasitic_layers
set_dont_use $dont_use_cells
# The resizer takes its cell lists from the first repair of a session, so
# SLVT stays out here and is released in the next stage's own session.
set_dont_use *_ASAP7_75t_SL
estimate_wires -placement

repair_design
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp
estimate_wires -placement

global_connect
save_stage repair
report_stage repair
