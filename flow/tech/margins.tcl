# Setup margin of each stage in ps: the loss expected from that stage to extracted timing after routing.
# The stage adds it to the setup uncertainty of every clock (variable setup_margin, read by the SDC).
# These are starting values until the correlation of the first routed layout replaces them.

# 45 ps (5% of the core period) for the wire and tree estimate of synthesis, 20 ps for the scan flops
set stage_setup_margin(synthesis) 65

# the scan flops are in, but no cell is placed, so wires and the tree are still missing
set stage_setup_margin(floorplan) 90

# ideal clocks: local skew after the tree (up to 30 ps on near registers) and the hold cells still to come
set stage_setup_margin(place) 40

# wire detours of routing beyond the placement estimate, and hold cells at the macro pins
set stage_setup_margin(cts) 20

# ASAP7 setup after detailed routing has read 20 to 45 ps better than at global route
set stage_setup_margin(grt) 10

# Hold margin in ps, beyond the SDC's 8 ps uncertainty, for repair with several corners in one session.
set stage_hold_margin(cts) 5
set stage_hold_margin(grt) 5
