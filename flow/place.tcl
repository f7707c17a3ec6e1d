source [file dirname [info script]]/settings.tcl
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

foreach lib $::env(SS_LIB_FILES) {
  read_liberty $lib
}
read_db $results_dir/5_scan_stitch.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
source $::env(MARGINS_TCL)
set setup_margin $stage_setup_margin(place)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers
# Every switching port gets a buffer of its own beside its pin, so that the
# port's load and drive do not reach the logic. The scan ports are in the
# netlist only since stitching, so this comes after it.
buffer_ports -inputs -outputs

# repair
# scan_en is held by case analysis in the functional constraints, so its net
# gets its buffer tree only through the repair options that REPAIR_DESIGN_ARGS
# gives.
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup

# legalize
# The hold buffer room has kept global placement and repair half empty at the
# macro pins. The legalizer refuses the tap cells under those blockages, so they
# go now and the room stays as placed.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
detailed_placement
improve_placement
check_placement

write_db $results_dir/6_place.odb
write_def $results_dir/6_place.def

# reports
estimate_parasitics -placement
report_design_area > $reports_dir/place_area.rpt
report_worst_slack -max > $reports_dir/place_timing.rpt
report_tns >> $reports_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $reports_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout} >> $reports_dir/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_electrical.rpt

# static drop with the macro powers of the limits (LIMITS_TOML names a grade's) and default activity
set limits_file [file dirname [info script]]/../signoff/sge.limits.toml
if {[info exists ::env(LIMITS_TOML)] && $::env(LIMITS_TOML) ne ""} {
  set limits_file $::env(LIMITS_TOML)
}
set limits [open $limits_file]
set macro_power [regexp -all -inline {macro_mw\.(\w+)\s*=\s*([0-9.]+)} [read $limits]]
close $limits
foreach inst [[ord::get_db_block] getInsts] {
  foreach {- master milliwatts} $macro_power {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}]
    }
  }
}
foreach {net volts} {VDD 0.63 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -source_type STRAPS
}

global_route -allow_congestion -verbose -congestion_report_file $reports_dir/place_congestion.rpt
