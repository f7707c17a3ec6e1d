# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mc_clk -period 10000 [get_ports mc_clk]

# A flow stage sets setup_margin before reading this file. Sign-off sets none.
if {![info exists setup_margin]} {
  set setup_margin 0
}
set_clock_uncertainty -setup [expr {27 + $setup_margin}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {38 + $setup_margin}] [get_clocks mc_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk mc_clk}]

# Scan shift is on, which also holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have typical views only, which are derated by 10%.
set macros [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mc_outside [at_mean_arrival mc_clk]

# core_clk: index stream
set index_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core_outside -max 365 $index_inputs
set_input_delay {*}$core_outside -min 0 $index_inputs
set_output_delay {*}$core_outside -max 410 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# core_clk: gathered stream
set gathered_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core_outside -max 410 $gathered_outputs
set_output_delay {*}$core_outside -min 0 $gathered_outputs
set_input_delay {*}$core_outside -max 365 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# mc_clk: read address and read data channels
set axi_inputs [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_araddr[*] m_axi_arvalid m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_rready}]
set_input_delay {*}$mc_outside -max 625 $axi_inputs
set_input_delay {*}$mc_outside -min 0 $axi_inputs
set_output_delay {*}$mc_outside -max 625 $axi_outputs
set_output_delay {*}$mc_outside -min 0 $axi_outputs

# scan chains 0 to 14 on core_clk, chain 15 on mc_clk, with 4 ns outside the block each way
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$mc_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$mc_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$mc_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$mc_outside -min 0 [get_ports {scan_out[15]}]

# crossings
# The functional crossings stay in place under shift, and keep the grade's functional bound of 704 ps,
# the share of the core period that release 1.1's 800 ps bound takes of 909 ps.
set_max_delay 704 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mc_clk]
set_max_delay 704 -ignore_clock_latency -from [get_clocks mc_clk] -to [get_clocks core_clk]
# The synchronizers and the pointer that qualifies each held word take care of hold between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mc_clk]
set_false_path -hold -from [get_clocks mc_clk] -to [get_clocks core_clk]

# asynchronous resets
# Both resets are asserted asynchronously and released through synchronizers in each domain, under the same bound.
set_max_delay 704 -ignore_clock_latency -from [get_ports {core_rst_n mc_rst_n}]
# Release is timed by the synchronizers, so no hold check applies at their clear pins.
set_false_path -hold -from [get_ports {core_rst_n mc_rst_n}]
