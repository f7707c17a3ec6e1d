source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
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

# Where keep_port_buffers is set, each port buffer is set at its pin, and it and
# the net between it and the pin are kept from repair, so that a port whose logic
# lies far from its pin keeps its buffer by the pin and the long wire behind the
# buffer. A port that synthesis gave a buffer already keeps that one, which
# global placement may have taken to the logic. The legalizer finds each buffer
# the nearest free site.
if {$keep_port_buffers} {
  set kept 0
  set moved 0
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[is_buffer [$iterm getInst]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} continue
    set buffer [lindex $buffers 0]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set master [$buffer getMaster]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$buffer getLocation] old_x old_y
    if {abs($old_x - $x) + abs($old_y - $y) > 20 * [$block getDbUnitsPerMicron]} {
      incr moved
    }
    $buffer setLocation $x $y
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [$net getName]]
    incr kept
  }
  puts "place: $kept port buffers set at their pins and kept from repair with their port nets, $moved of them from more than 20 um away"
}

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
