source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir
source $::env(CONES_TCL)
set prefix $eco_prefix

define_corners ss ff
foreach lib $::env(SS_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $results_dir/1_patch.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Timing is judged as sign-off judges it, without a stage margin, in both
# modes at once: func in scenes ss and ff, shift in ss_shift and ff_shift.
set setup_margin 0
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene ss_shift -mode shift -liberty $::env(SS_LIB_FILES)
define_scene ff_shift -mode shift -liberty $::env(FF_LIB_FILES)
set scenes {ss ff ss_shift ff_shift}

proc extract_all {spef} {
  extract $spef
  read_spef -corner ss_shift $spef
  read_spef -corner ff_shift $spef
}

proc misses {{delays {max min}}} {
  global scenes
  set found 0
  foreach clock {core_clk mc_clk} {
    foreach scene $scenes {
      foreach delay $delays {
        incr found [lindex [clock_slack $clock $scene $delay] 2]
      }
    }
  }
  return $found
}

# worst slack, total and failing ends of each clock in the shift scenes
proc report_shift {stage file} {
  set channel [open $file w]
  puts $channel [format "%-8s %-9s %10s %12s %6s %10s %12s %6s" clock scene "setup WNS" "setup TNS" ends "hold WNS" "hold TNS" ends]
  foreach clock {core_clk mc_clk} {
    foreach scene {ss_shift ff_shift} {
      lassign [clock_slack $clock $scene max] setup_worst setup_total setup_count
      lassign [clock_slack $clock $scene min] hold_worst hold_total hold_count
      puts $channel [format "%-8s %-9s %10s %12.1f %6d %10s %12.1f %6d" $clock $scene \
        $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
    }
  }
  close $channel
  puts "$stage figures, shift:"
  puts [exec cat $file]
}

# The router is called again from its own wires while that still lowers the
# count of violations.
proc route_again {report} {
  global signal_layers
  set violations ""
  for {set call 0} {$call < 3} {incr call} {
    detailed_route -output_drc $report \
      -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer [lindex [split $signal_layers -] 1] \
      -verbose 1
    set before $violations
    set violations [violations_in $report]
    if {$violations == 0 || ($before ne "" && $violations >= $before)} break
  }
  return $violations
}

set block [ord::get_db_block]
set made {}
foreach name [split [string trim [read [open $reports_dir/${prefix}_new_cells.txt]]] \n] {
  dict set made $name 1
}
source $::env(MARGINS_TCL)

# repair on extracted wires
# Only cells that the edit made may change: every cell and net of the start
# is held, and the nets of each changed cell are routed again. A round aims
# at the global route stage's margin, which covers the change that routing
# the repair again brings, and the rounds end when nothing misses.
proc repair_round {round} {
  global block made results_dir reports_dir prefix signal_layers stage_setup_margin stage_hold_margin
  set start_cells [dict create]
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set free 0
    foreach iterm [$net getITerms] {
      if {[dict exists $made [[$iterm getInst] getName]]} {
        set free 1
        break
      }
    }
    if {!$free} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $made [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  if {[electrical_misses]} {
    with_scan_enable_free {
      repair_design -slew_margin 10
    }
  }
  if {[misses max]} {
    repair_timing -setup -setup_margin $stage_setup_margin(grt)
  }
  if {[misses min]} {
    repair_timing -hold -hold_margin $stage_hold_margin(grt)
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      dict set made $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect

  # The repair itself takes up the wires of a net that it splits, so a net
  # of a changed cell may have none left here.
  set rewired 0
  set bare 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getWire] eq "NULL"} {
        incr bare
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "eco finish: round $round took up the wires of $rewired nets, and $bare pins of changed cells are on nets without wires"
  global_route -end_incremental
  set violations [route_again $reports_dir/${prefix}_repair_drc.rpt]
  if {$violations} {
    error "eco finish: $violations routing violations after round $round, see $reports_dir/${prefix}_repair_drc.rpt"
  }
}

set rounds 3
for {set round 0} {1} {incr round} {
  extract_all $results_dir/2_round_$round.spef
  report_stage "eco round $round, extracted" {ss ff} $reports_dir/${prefix}_round_$round.rpt
  report_shift "eco round $round, extracted" $reports_dir/${prefix}_round_${round}_shift.rpt
  set misses [misses]
  set over [electrical_misses]
  puts "eco finish: round $round, $misses ends miss setup or hold, $over pins break a slew or load limit"
  if {!($misses || $over) || $round == $rounds} break
  repair_round [expr {$round + 1}]
}
if {$misses || $over} {
  puts "eco finish: $misses ends miss setup or hold and $over pins break a limit after $rounds rounds"
}
set new_log [open $reports_dir/${prefix}_finish_new_cells.txt w]
puts $new_log [join [lsort [dict keys $made]] \n]
close $new_log

# fill, as the release finish lays it
filler_placement [lmap name $::env(FILL_CELLS) {regsub {[^_]+$} $name *}]
check_placement
check_filled
global_connect

drt::check_drc -output_file $reports_dir/${prefix}_finish_drc.rpt
set violations [violations_in $reports_dir/${prefix}_finish_drc.rpt]
puts "eco finish: $violations violations after fill"

write_db $results_dir/2_finish.odb
write_def $results_dir/2_finish.def
write_verilog $results_dir/2_finish.v

extract_all $results_dir/2_finish.spef
report_stage "eco finish" {ss ff} $reports_dir/${prefix}_finish.rpt
report_shift "eco finish" $reports_dir/${prefix}_finish_shift.rpt
report_design_area
with_scan_enable_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/${prefix}_finish_electrical.rpt
}

# clock arrival of each new register against the other registers of its clock
set channel [open $reports_dir/${prefix}_clock.rpt w]
puts $channel [format "%-44s %-8s %-6s %8s %8s %8s %8s" register clock corner arrival earliest mean latest]
foreach entry $eco_registers {
  set name [lindex $entry 0]
  set pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "eco finish: the clock pin of $name has [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  foreach corner {ss ff} {
    set arrivals [register_arrivals $clock $corner]
    set arrival [pin_arrival $pin $clock $corner]
    dict unset arrivals [get_full_name $pin]
    set others [dict values $arrivals]
    puts $channel [format "%-44s %-8s %-6s %8.1f %8.1f %8.1f %8.1f" $name $clock $corner $arrival \
      [tcl::mathfunc::min {*}$others] [expr {[tcl::mathop::+ {*}$others] / [llength $others]}] [tcl::mathfunc::max {*}$others]]
  }
}
close $channel
puts "eco finish: clock arrival of the new registers in ps"
puts [exec cat $reports_dir/${prefix}_clock.rpt]

check_skew $skew_limit
set bare [lmap bterm [bare_ports] {$bterm getName}]
if {[llength $bare]} {
  error "eco finish: [llength $bare] ports meet logic: [join $bare {, }]"
}
if {$violations} {
  error "eco finish: $violations routing violations after fill, see $reports_dir/${prefix}_finish_drc.rpt"
}
