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
read_db $results_dir/7_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
source $::env(MARGINS_TCL)
set setup_margin $stage_setup_margin(grt)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# macro pin edges
# A via from M5 dropped onto a macro pin reaches past the pin's inner end,
# toward the macro's own supply rails 24 nm further in, and breaks their
# spacing. A strip of V4 blockage along each pin edge keeps those vias off the
# pins, so the router leaves them along M4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set via_layer [[ord::get_db_tech] findLayer V4]
set strip [expr {round(0.1 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr west
    } else {
      incr east
    }
  }
  if {$west > $east} {
    odb::dbObstruction_create $block $via_layer [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $via_layer [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
  }
}

# global route
# M8 and M9 carry the grid alone. A share of every signal layer
# (grt_layer_adjustment of the settings) is held back for detailed routing, and
# the use of that reserve is counted from the congestion report.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $grt_layer_adjustment

proc overflow {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set gcells 0
  set tracks 0
  foreach {- capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    incr gcells
    incr tracks [expr {$usage - $capacity}]
  }
  puts "route: $gcells gcells over the derated capacity by $tracks tracks"
}

global_route -congestion_report_file $reports_dir/route_congestion.rpt -verbose
overflow $reports_dir/route_congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
report_stage "global route, before repair" {ss ff} $reports_dir/route_grt_before.rpt
global_route -start_incremental
with_scan_enable_free {
  repair_design -slew_margin 10
}
repair_timing -setup
repair_timing -hold -hold_margin $stage_hold_margin(grt)
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/route_congestion.rpt
overflow $reports_dir/route_congestion.rpt
check_placement
global_connect

estimate_parasitics -global_routing
report_stage "global route" {ss ff} $reports_dir/route_grt.rpt

# antennas
# The technology LEF of ASAP7 has no antenna rules, so this finds nothing, and
# the kit has no diode cell to repair with.
set antennas [check_antennas -report_file $reports_dir/route_antennas.rpt]
puts "route: $antennas nets break antenna rules after global routing"

# detailed route
detailed_route -output_drc $reports_dir/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
set antennas [check_antennas -report_file $reports_dir/route_antennas.rpt]
puts "route: $antennas nets break antenna rules after detailed routing"

# extraction drops the router's patches, so the database is written first
write_db $results_dir/8_route.odb
write_def $results_dir/8_route.def

set violations [violations_in $reports_dir/route_drc.rpt]
puts "route: $violations violations left by the router"
if {$violations} {
  error "detailed route: $violations violations, see $reports_dir/route_drc.rpt"
}

# timing on extracted wires
extract $results_dir/8_route.spef
report_stage route {ss ff} $reports_dir/route.rpt
report_design_area
check_skew $skew_limit
