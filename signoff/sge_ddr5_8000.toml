include = ["signoff/sge_ddr5_8000.limits.toml", "signoff/sge_ddr5_8000_base.toml"]
design = "build/ddr5_8000/design.json"

# The grade is laid out from release 1.1's synthesized netlist, which is not synthesized again.
[files]
synth = "build/eco1/synth/sge.v"
def = "build/ddr5_8000/layout/10_finish.def"
gds = "build/ddr5_8000/layout/10_finish.gds"

# The grade is a second part of the same block: the controller takes either part in the same footprint,
# so its abstract must be release 1.1's pin for pin. The cells, tree and wires are laid out afresh.
[frozen]
start = "build/eco1/layout/2_finish.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the DDR5-8000 grade keeps release 1.1's footprint, ports and pins, so that either part fits the same place in the controller; the cells, clock tree and wires are laid out afresh at 800 ps"
