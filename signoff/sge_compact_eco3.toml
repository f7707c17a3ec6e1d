include = ["signoff/sge_compact.limits.toml", "signoff/sge_base.toml"]
name = "sge_compact-eco3"
design = "build/eco2/design.json"

# Release 1.5 adds groups of spare cells to the compact's routed layout for later metal-only fixes. Function,
# synthesized netlist, clocks, modes, ports and port budgets are the compact's (sge_compact).
[vars]
stage = "2_finish"

[files]
synth = "build/eco2/synth/sge.v"
def = "build/compact/eco3/$stage.def"
gds = "build/compact/eco3/$stage.gds"

# release 1.3's crossings, as sge_compact lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_status"]
gated_by = ["u_reset_ctrl.mc_rst", "u_reset_ctrl.core_into_mc_stage"]
reason = "core pointers-cleared status into the memory side, whose crossing reset clears both stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.mc_ready"]
gated_by = ["u_reset_ctrl.core_rst", "u_reset_ctrl.mc_into_core_stage"]
reason = "memory side ready level, whose synchronizer the core's crossing reset clears from release 1.3"

[frozen]
start = "build/compact/layout/10_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare*"]
reason = "the spare groups and their tie nets are the only change: every spare cell and tie net is named spare_<column>_<row>_..., so that this one pattern takes them out of the comparison while every cell, net, pin and wire of release 1.4 is held to its start"

# goals on the frozen figures, set from the spare plan in the release's document before the first run
[[goal]]
figure = "cells_added"
min = 1750
max = 1750

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The command counts a net that the start lacks as rerouted, so each new tie net, four a group of 25 cells, is in
# nets_rerouted. The goal holds the nets rerouted beyond those to 0: no net of release 1.4 may be routed again.
[[goal]]
figure = "nets_rerouted_beyond_ties"
value = "nets_rerouted - 4 * cells_added / 25"
max = 0
