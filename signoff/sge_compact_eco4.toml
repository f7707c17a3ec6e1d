include = ["signoff/sge_compact.limits.toml", "signoff/sge_base.toml"]
name = "sge_compact-eco4"
design = "build/eco4/design.json"

# Release 1.6 changes the rule for a poisoned line on the compact, as a metal-only fix on release 1.5's spare
# cells. Clocks, modes, ports and port budgets are the compact's (sge_compact).
[vars]
stage = "2_finish"

[files]
synth = "build/eco4/synth/sge.v"
def = "build/compact/eco4/$stage.def"
gds = "build/compact/eco4/$stage.gds"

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
start = "build/compact/eco3/2_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
except = ["spare*"]
reason = "the fix changes metal and vias on M2 to M5 only, on release 1.5's cells, taps and fill: the changed nets' start wires lie on M2 to M5 and the fix is routed there (clocks on M4 and M5), so the layers above M5 and their vias stay as they are; M1 gets no wire, but each new pin connection is a V1 via, which is counted on M1, so M1 is left open and the finish stage stops on any M1 wire of a routed net (the M1 mask is compared with release 1.5's in the hand-off); the used spare flop is a new sink of a leaf of the read unit's gated clock, and spare cells are named spare_<column>_<row>_..., so the exception takes it out of the clock tree comparison; logic is not kept, because the function changes"

# goals on the frozen figures, set from the mapping in the release's document before the first run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# thirteen nets of release 1.5 change pins (six signals, the clock leaf, a scan link, scan_en and four tie
# nets) and ten are new
[[goal]]
figure = "nets_rerouted"
max = 23
