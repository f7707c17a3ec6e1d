source [file dirname [info script]]/timer.tcl

if {![info exists ::env(STAGE)]} {
  stop check-margins "STAGE names no stage"
}
set stage $::env(STAGE)
set source [input_file check-margins STAGE_FILE]
set sdc [input_file check-margins SDC]
set result $::env(RESULT)

# each stage on its own estimate, without its margin
# Synthesis is timed without wires, since its own estimate belongs to the
# synthesis tool.
set kinds {
  synthesis {netlist none 0}
  floorplan {layout none 0}
  place {layout placement 0}
  cts {layout placement 1}
  grt {layout global_routing 1}
  final {layout spef 1}
}
if {![dict exists $kinds $stage]} {
  stop check-margins "no way to time the stage $stage"
}
lassign [dict get $kinds $stage] form estimate built

lassign [routing_layers] signal_layers clock_layers

read_corners ss
if {$form eq "netlist"} {
  read_lefs
  read_verilog $source
  link_design $::env(TOP)
} else {
  read_layout $source
}

# wires before constraints, as read_constraints says
if {$estimate eq "spef"} {
  read_parasitics [input_file check-margins SPEF] ss
} elseif {$estimate in {placement global_routing}} {
  source $::env(SET_RC_TCL)
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {$estimate eq "global_routing"} {
    set_global_routing_layer_adjustment $signal_layers 0.25
    global_route
  }
  estimate_parasitics -$estimate
}
read_constraints $sdc $built

set spares [spare_summary]
set channel [open $result w]
puts $channel "spares [dict get $spares cells] [dict get $spares timed]"
foreach clock [all_clocks] {
  if {[catch {setup_wns [get_name $clock] ss} worst]} {
    stop check-margins "$stage: $worst"
  }
  puts $channel "[get_name $clock] $worst"
}
close $channel
