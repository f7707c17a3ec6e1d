source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

define_corners ss ff
foreach lib $::env(SS_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $results_dir/9_eco.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# fill
# Every gap in the rows gets filler, the taps stay where they are. The filler
# must match the threshold implant of its neighbours, so FILL_CELLS, which
# names one flavour, is widened to all three.
filler_placement [lmap name $::env(FILL_CELLS) {regsub {[^_]+$} $name *}]
check_placement
check_filled

# supplies of the fill, by the rules of the power grid stage
global_connect

# design rules after fill
drt::check_drc -output_file $reports_dir/finish_drc.rpt
set violations [violations_in $reports_dir/finish_drc.rpt]
puts "finish: $violations violations after fill"

write_db $results_dir/10_finish.odb
write_def $results_dir/10_finish.def
write_verilog $results_dir/10_finish.v

# timing of the final layout, without a stage margin
set setup_margin 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract $results_dir/10_finish.spef
report_stage finish {ss ff} $reports_dir/finish.rpt
report_design_area
with_scan_enable_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/finish_electrical.rpt
}
check_skew $skew_limit
set bare [lmap bterm [bare_ports] {$bterm getName}]
if {[llength $bare]} {
  error "finish: [llength $bare] ports meet logic: [join $bare {, }]"
}
if {$violations} {
  error "finish: $violations routing violations after fill, see $reports_dir/finish_drc.rpt"
}
