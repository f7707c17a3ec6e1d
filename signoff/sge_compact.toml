include = ["signoff/sge_compact.limits.toml", "signoff/sge_base.toml"]
design = "build/eco2/design.json"

# The compact derivative (release 1.4) lays out release 1.3's synthesized netlist afresh in a smaller
# die: the same function, netlist, clocks, modes, ports and port budgets as sge-eco2.
[files]
synth = "build/eco2/synth/sge.v"
def = "build/compact/layout/10_finish.def"
gds = "build/compact/layout/10_finish.gds"

# release 1.3's crossings, as sge-eco2 lists them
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

# The compact is a second footprint of release 1.3's DDR5-6400 part: the controller wires it in the
# same order, so its ports and the edge and order of every pin are release 1.3's. The outline, the
# pins' places along each edge, the cells, tree and wires are laid out afresh.
[frozen]
start = "build/eco2/layout/2_finish.def"
keep = ["ports", "pin_order"]
reason = "the compact keeps release 1.3's ports and the edge and order of every pin, so that the controller's wiring order stays; its outline is smaller, so the pins' places along each edge are scaled and everything inside is laid out afresh"
