include = ["signoff/sge_ddr5_8000.limits.toml", "signoff/sge_ddr5_8000_base.toml"]
name = "sge_ddr5_8000-eco2"
design = "build/ddr5_8000/eco2/design.json"

[files]
synth = "build/eco2/synth/sge.v"
def = "build/ddr5_8000/eco2/layout/2_finish.def"
gds = "build/ddr5_8000/eco2/layout/2_finish.gds"

# the core's pointers-cleared status and the memory side's ready level, each through a
# two-flop synchronizer that the receiving side's crossing reset clears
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
start = "build/ddr5_8000/layout/10_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.3 changes the next state of the two crossing holds and the ready synchronizer, and adds the core's status register and its synchronizer. The three new flops join the clock tree's leaf nets, which the clock tree item counts as changes, and the 19 cells of the four peer-zero comparators and the old hold logic, which drive nothing once the holds read the status, are removed, which the placement item counts"
except = [
  "u_reset_ctrl.core_status$_DFF_P_",
  "u_reset_ctrl.u_status_sync.stage1$_DFF_P_",
  "u_reset_ctrl.u_status_sync.stage2$_DFF_P_",
  "_064849_",
  "_065211_",
  "_065212_",
  "_065213_",
  "_065478_",
  "_065480_",
  "_065481_",
  "_065482_",
  "_065483_",
  "_066334_",
  "_099218_",
  "_099219_",
  "_099220_",
  "_099221_",
  "_099285_",
  "_100074_",
  "_100195_",
  "rebuffer2421",
  "rebuffer6669"
]

# goals on the frozen figures, set from the estimate in the ECO's document before the first run
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
