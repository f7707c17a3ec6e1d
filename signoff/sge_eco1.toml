include = ["signoff/sge.limits.toml", "signoff/sge_base.toml"]
name = "sge-eco1"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/sge.v"
def = "build/eco1/layout/2_finish.def"
gds = "build/eco1/layout/2_finish.gds"

# The ECO starts from the 1.0 final layout and only adds cells and rewires
# pins, so nothing needs an exception.
[frozen]
start = "build/layout/10_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 changes the data inputs of the 256 write-data registers of the return buffer"

# goals on the frozen figures, set from the estimate in the ECO's document before the first run
[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "cells_removed"
max = 900

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000
