# Setup margins of the DDR5-8000 grade's stages in ps, added by each stage to the setup uncertainty of every clock
# (variable setup_margin, read by the SDC). Each is the worst loss of setup slack over both clocks from that stage
# to release 1.1's extracted final layout (run signoff-2, make check-margins), at least 0, plus release 1.0's
# allowance of 20 ps, rounded up to 5 ps. The losses are taken in picoseconds, not scaled with the period, since
# they come from the clock tree and the wires, which do not shrink with the clock.

# The grade starts from release 1.1's netlist, so synthesis does not run; the floorplan is timed with no wires
# and unbuffered high-fanout nets, and gets the allowance alone, as in release 1.1.
set stage_setup_margin(synthesis) 20
set stage_setup_margin(floorplan) 20

# ideal clocks: 41.9 ps lost on core_clk in release 1.1
set stage_setup_margin(place) 65

# -5.8 ps (core_clk) and -1.4 ps (mc_clk): no loss
set stage_setup_margin(cts) 20

# 0.7 ps lost on mc_clk
set stage_setup_margin(grt) 25

# Hold margin in ps, beyond the SDC's 8 ps uncertainty, for repair with several corners in one session.
set stage_hold_margin(cts) 5
set stage_hold_margin(grt) 5
