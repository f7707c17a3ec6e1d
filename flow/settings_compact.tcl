# Settings of the compact derivative (release 1.4), read after flow/settings.tcl and overriding it.
# The derivation of each figure is in the floorplan document, section "Compact derivative".

# outline: a core of 4,200 sites by 560 rows (226.8 x 151.2 um, 1.5 to 1) and the four rows of margin
set die_width 228.96
set die_height 153.36
# release 1.3's synthesized netlist, flops as their scan twins, and the macros, on that core
set core_utilization 0.631

# the return FIFO stands along the east edge by the R pins, out of the south band
set return_fifo_place east

# placement density
# The free rows outside the channel hold cells at 59% on average (floorplan check, run compact-1:
# 10,868 um2 on 18,410 um2). The placer's bin target sits three points above that average, so that
# logic may gather at its pins, and three below the 65% region limit, so that no region reaches it.
set place_density 0.62

# global route reserve
# The regions are at 57 to 60% of their rows at placement, against 53% in the channel of release 1.0
# for which a quarter of every layer was held back. With that reserve the compact's first global route
# used it on 205 gcells and detailed routing closed without violations (run compact-1), so it stays.
set grt_layer_adjustment 0.25

# port buffers
# The R pins lie behind the return FIFO column, while each slice's capture registers sit by their
# macro's write pins up to 100 um north. Left free, repair took one port's buffer to its register
# and left the pin with a 107 um wire (m_axi_rdata[230], run compact-1), which the timing model
# misses by 2.4 ps. Each port buffer therefore stays by its pin, with the long wire behind it.
set keep_port_buffers 1
