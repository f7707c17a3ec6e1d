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

# The fix changes no layer above M5: the changed nets' start wires lie on M2 to
# M5, so signals and the clock leaf are routed on M2 to M5 and M4 to M5.
set_routing_layers -signal $::env(ECO4_SIGNAL_LAYERS) -clock $::env(ECO4_CLOCK_LAYERS)
set block [ord::get_db_block]

# wires of the start
# Only the nets that the patch listed are routed. Every other net keeps its
# wires, or stays without one as in the start (nets of a single pin).
set channel [open $results_dir/eco4_nets.txt]
set routed [split [string trim [read $channel]] \n]
close $channel
set start_wires [dict create]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $routed} continue
  $net setDoNotTouch 1
  lappend held $net
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    dict set start_wires [$net getName] none
    continue
  }
  dict set start_wires [$net getName] [list [$wire getLength] [$wire count]]
  $net setWireType FIXED
}
puts "eco4 finish: [llength $routed] nets to route, [llength $held] held"

global_route -start_incremental
global_route -end_incremental
set violations ""
for {set call 0} {$call < 3} {incr call} {
  detailed_route -output_drc $reports_dir/eco4_drc.rpt \
    -bottom_routing_layer [lindex [split $::env(ECO4_SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(ECO4_SIGNAL_LAYERS) -] 1] \
    -verbose 1
  set before $violations
  set violations [violations_in $reports_dir/eco4_drc.rpt]
  if {$violations == 0 || ($before ne "" && $violations >= $before)} break
}
foreach net $held {
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    $net setWireType ROUTED
  }
}

set changed {}
dict for {name figures} $start_wires {
  set wire [[$block findNet $name] getWire]
  set now [expr {$wire eq "NULL" ? "none" : [list [$wire getLength] [$wire count]]}]
  if {$now ne $figures} {
    lappend changed $name
  }
}
set unrouted {}
foreach name $routed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
puts "eco4 finish: $violations violations left by the router, [llength $changed] held nets with other wires,\
  [llength $unrouted] of [llength $routed] nets without wires"

# M1 carries no routed wire: a routed net may only land on a pin by a V1 via
# from M2, whose M1 enclosure lies on the pin.
set m1_wires {}
foreach name $routed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    set on_m1 [expr {$layer ne "NULL" && [$layer getName] eq "M1"}]
    if {$op == $odb::dbWireDecoder_RECT && $on_m1} {
      lappend m1_wires $name
      break
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$on_m1 && $last ne "" && $last ne $point} {
        lappend m1_wires $name
        break
      }
      set last [expr {$on_m1 ? $point : ""}]
    } elseif {$op != $odb::dbWireDecoder_POINT} {
      set last [expr {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ? "" : $last}]
    }
  }
}
puts "eco4 finish: [llength $m1_wires] routed nets with a wire on M1"

# fill is untouched, since no cell moved
check_placement
check_filled
global_connect
drt::check_drc -output_file $reports_dir/eco4_finish_drc.rpt
set final_violations [violations_in $reports_dir/eco4_finish_drc.rpt]
puts "eco4 finish: $final_violations violations in the final check"

write_db $results_dir/2_finish.odb
write_def $results_dir/2_finish.def
write_verilog $results_dir/2_finish.v

set setup_margin 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract $results_dir/2_finish.spef
report_stage "eco4 finish" {ss ff} $reports_dir/eco4_finish.rpt
report_design_area
with_scan_enable_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco4_finish_electrical.rpt
}

# the new terms at both corners
foreach corner {ss ff} {
  report_checks -through [get_nets eco4_pass] -scenes $corner -digits 1 -format full_clock_expanded \
    > $reports_dir/eco4_pass_$corner.rpt
  report_checks -to [get_pins spare_55_46_flop1/D] -scenes $corner -digits 1 -format full_clock_expanded \
    > $reports_dir/eco4_next_setup_$corner.rpt
  report_checks -to [get_pins spare_55_46_flop1/D] -scenes $corner -path_delay min -digits 1 \
    -format full_clock_expanded > $reports_dir/eco4_next_hold_$corner.rpt
}

if {[llength $changed]} {
  error "eco4 finish: the router changed [llength $changed] held nets: [lrange $changed 0 4]"
}
if {[llength $m1_wires]} {
  error "eco4 finish: [llength $m1_wires] routed nets have a wire on M1: [lrange $m1_wires 0 4]"
}
if {[llength $unrouted]} {
  error "eco4 finish: [llength $unrouted] nets have no wires: [lrange $unrouted 0 4]"
}
if {$violations || $final_violations} {
  error "eco4 finish: routing violations, see $reports_dir/eco4_drc.rpt and eco4_finish_drc.rpt"
}
