# Setup margin of each stage in ps, added by the stage to the setup uncertainty of every clock (variable setup_margin,
# read by the SDC). Each is the worst loss of setup slack over both clocks from that stage to the extracted layout
# of route-5, at least 0, plus 20 ps, rounded up to 5 ps. The 20 ps is the largest change of one stage's loss
# between route-4 and route-5 (clock tree stage), since a margin must hold for the next layout and not only for the
# one it was measured on.

# synthesis and floorplan are timed with no wires and unbuffered high-fanout nets, and read far worse than routed
set stage_setup_margin(synthesis) 20
set stage_setup_margin(floorplan) 20

# ideal clocks: 43.2 ps lost on core_clk once the tree, its skew and the hold cells are in
set stage_setup_margin(place) 65

# 1.8 ps lost on core_clk
set stage_setup_margin(cts) 25

# global routes read worse than extracted wires on both clocks
set stage_setup_margin(grt) 20

# Hold margin in ps, beyond the SDC's 8 ps uncertainty, for repair with several corners in one session.
set stage_hold_margin(cts) 5
set stage_hold_margin(grt) 5
