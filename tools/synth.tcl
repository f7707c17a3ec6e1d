set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(NUM_CORES)

# libraries and wires
foreach lib $::env(SS_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE_CELLS)
source $::env(SET_RC_TCL)

# Registers keep their names and stay even where constant or equal, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set parameters {}
foreach {name value} $::env(VERILOG_TOP_PARAMS) {
  lappend parameters -parameter $name=$value
}
read_rtl -top $::env(DESIGN_NAME) {*}$parameters {*}$::env(VERILOG_FILES)

# constraints with the stage margin
source $::env(MARGINS_TCL)
set setup_margin $stage_setup_margin(synthesis)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $results/stages
write_netlist $results/$::env(DESIGN_NAME).v

# reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
set channel [open $reports/synth_paths.txt w]
close $channel
foreach clock [all_clocks] {
  report_checks -path_count 1 -group_path_count 20 -format end -to $clock >> $reports/synth_paths.txt
  report_checks -to $clock >> $reports/synth_paths.txt
}

# Counts and areas, with each flop taken at the area of its scan twin.
set counts [dict create cells 0 logic_cells 0 buffers 0 ties 0 macros 0 flops 0 clock_gates 0 slvt_cells 0]
set area 0.0
set scan_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  dict incr counts cells
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  set area [expr {$area + $cell_area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    dict incr counts flops
    set cell_area [get_property [lindex [get_lib_cells */SDFHx${drive}_ASAP7_75t_$flavour] 0] area]
  } elseif {[string match DFF* $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
  set scan_area [expr {$scan_area + $cell_area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt_cells
  }
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match TIE* $name]} {
    dict incr counts ties
  } else {
    dict incr counts logic_cells
  }
}
set channel [open $reports/synth_figures.txt w]
dict for {name value} $counts {
  puts $channel "$name $value"
}
set standard [expr {[dict get $counts cells] - [dict get $counts macros]}]
puts $channel "slvt_percent [format %.1f [expr {100.0 * [dict get $counts slvt_cells] / max(1, $standard)}]]"
puts $channel "cell_area_um2 [format %.1f $area]"
puts $channel "scan_cell_area_um2 [format %.1f $scan_area]"
puts $channel "macro_area_um2 [format %.1f $macro_area]"
puts $channel "worst_slack_ps [format %.1f [worst_slack -max]]"
close $channel
