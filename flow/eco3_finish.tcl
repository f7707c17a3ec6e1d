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
read_db $results_dir/1_patch.odb
source $::env(SET_RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# wires of the start
# Each net of the start keeps its wires: all are held, and only the tie nets,
# which have none yet, are routed.
set start_wires [dict create]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match spare_* [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set start_wires [$net getName] [$wire getLength]
    $net setWireType FIXED
  }
}

global_route -start_incremental
global_route -end_incremental
set violations ""
for {set call 0} {$call < 3} {incr call} {
  detailed_route -output_drc $reports_dir/eco3_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
  set before $violations
  set violations [violations_in $reports_dir/eco3_drc.rpt]
  if {$violations == 0 || ($before ne "" && $violations >= $before)} break
}
foreach net $held {
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    $net setWireType ROUTED
  }
}

set changed {}
dict for {name length} $start_wires {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [$wire getLength] != $length} {
    lappend changed $name
  }
}
set unrouted {}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "eco3 finish: $violations violations left by the router, [llength $changed] start nets with other wire lengths,\
  [llength $unrouted] tie nets without wires"

# fill, as the release 1.4 finish lays it, in the gaps beside the groups
filler_placement -prefix ECO3_FILLER_ [lmap name $::env(FILL_CELLS) {regsub {[^_]+$} $name *}]
check_placement
check_filled
global_connect

drt::check_drc -output_file $reports_dir/eco3_finish_drc.rpt
set final_violations [violations_in $reports_dir/eco3_finish_drc.rpt]
puts "eco3 finish: $final_violations violations after fill"

write_db $results_dir/2_finish.odb
write_def $results_dir/2_finish.def
write_verilog $results_dir/2_finish.v

set setup_margin 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract $results_dir/2_finish.spef
report_stage "eco3 finish" {ss ff} $reports_dir/eco3_finish.rpt
report_design_area
with_scan_enable_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco3_finish_electrical.rpt
}

if {[llength $changed]} {
  error "eco3 finish: the router changed [llength $changed] start nets: [lrange $changed 0 4]"
}
if {[llength $unrouted]} {
  error "eco3 finish: [llength $unrouted] tie nets have no wires: [lrange $unrouted 0 4]"
}
if {$violations || $final_violations} {
  error "eco3 finish: routing violations, see $reports_dir/eco3_drc.rpt and eco3_finish_drc.rpt"
}
