include = ["signoff/prach_top.limits.toml", "signoff/prach_top.power.toml", "signoff/prach_top.common.toml"]
design = "build/eco/turnaround_late/design.json"

# patched copy of the sources and its synthesis (make eco-turnaround-synth),
# and the ECO's layout (make eco-turnaround-gds)
[files]
synth = "build/eco/turnaround_late/flow/prach_top/synth.v"
odb = "build/eco/turnaround_late/flow/prach_top/final.odb"
gds = "build/eco/turnaround_late/flow/prach_top/final.gds"

# Kept: the ports, their pins and order, the outline, the placement of every
# start cell and the clock tree. Not kept:
#   netlist and logic, because the change adds a register and moves the
#     input of global_read[8] to new logic (equiv and rtl judge the function);
#   base_layers, because the new cells stand in the base layers;
#   layers, because the rerouted nets may use any routing layer.
# Fill is not compared by placement, so the fill that gives way to the new
# cells needs no entry.
#
# Except:
#   turnaround_late, the new flop, is a new sink of a core_clk leaf net;
#   _58158_ to _58166_ are the frozen cone of global_read[8]'s next state
#     (the remove lines of make eco-turnaround-diff), which drive nothing
#     once the register reads the new cone, and are taken out.
[frozen]
start = "build/flow/prach_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.u_regs_file.turnaround_late*", "_58158_", "_58159_", "_58160_", "_58161_", "_58162_",
  "_58163_", "_58164_", "_58165_", "_58166_"]
reason = "STATUS bit 8 adds one flop on a core_clk leaf and replaces the nine-cell cone of global_read[8]"

# Bounds from the netlist difference (make eco-turnaround-diff on release
# 1.2's netlist): 24 cells added, 9 removed, one register input moved. The
# new cells drive 24 new nets and read 40 frozen ones, the removed cone has
# 10 nets that no new cell reads, and the clock leaf, the scan link and the
# scan enable each gain a pin, so 77 nets change their pins. Repair may
# buffer each new net once, which adds at most 24 cells and 24 nets.
[[goal]]
figure = "cells_added"
max = 48

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 101
