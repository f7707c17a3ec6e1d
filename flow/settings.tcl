set_thread_count 8

# floorplan
# The die was fixed at RTL freeze (floorplan document, Outline); its core must hold whole sites and rows.
set die_width 252.072
set die_height 168.750
set core_utilization 0.52
set core_aspect 1.5
set core_margin 1.08
set macro_halo 2.0
set merge_channel 45.0
set tap_distance 25

# pin edge of each macro, as seen from the logic that drives it
set macro_pins_face {
  fakeram7_64x256    channel
  fakeram7_128x64    east
  fakeregfile_64x64  west
  fakeregfile_128x64 east
}

# ports by edge, as shares of the edge from its west or south end
set pin_plan {
  {s_axis_*}                  left   0.50 1.00
  {m_axis_*}                  left   0.00 0.50
  {m_axi_ar*}                 right  0.50 1.00
  {m_axi_r*}                  right  0.00 0.50
  {core_clk core_rst_n}       bottom 0.40 0.60
  {mc_clk mc_rst_n}           bottom 0.85 1.00
  {scan_en scan_in* scan_out*} bottom 0.00 1.00
}

# macro rows along the south edge: the return FIFO row's strip for the mc_clk logic and its gaps,
# and the packer's strip and the gaps of the permutation row. return_fifo_place is south (a row
# along the south edge) or east (a column along the east edge, as the compact places it).
set return_fifo_place south
set mc_strip 14.0
set return_gap 10.0
set packer_strip 20.0
set perm_gap 12.0

# power grid
set supply_layers {M8 M9}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
# share of every signal layer that global routing leaves to detailed routing, as the platform does
set grt_layer_adjustment 0.25

# scan chains by clock, numbered in this order
set scan_chains {core_clk 15 mc_clk 1}

# placement
set place_density 0.62
# keep each port buffer by its pin through repair (see flow/place.tcl)
set keep_port_buffers 0
set channel_density_limit 0.65
# every other region (west and east of the cluster, the south band) at placement, which leaves
# room below the channel's 72% that did not route for the clock tree and hold buffers
set region_density_limit 0.65

# A grade's own settings, named by its build (GRADE_SETTINGS), come last and override these.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
