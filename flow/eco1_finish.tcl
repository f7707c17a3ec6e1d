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
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Timing is judged as sign-off judges it, without a stage margin.
set setup_margin 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

proc misses {{delays {max min}}} {
  set found 0
  foreach clock {core_clk mc_clk} {
    foreach corner {ss ff} {
      foreach delay $delays {
        incr found [lindex [clock_slack $clock $corner $delay] 2]
      }
    }
  }
  return $found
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
foreach name [split [string trim [read [open $::env(REPORTS_DIR)/eco1_new_cells.txt]]] \n] {
  dict set made $name 1
}
source $::env(MARGINS_TCL)

# repair on extracted wires
# Only cells that the edit made may change: every cell and net of the start
# is held, and the nets of each changed cell are routed again. A round aims
# at the global route stage's margin, which covers the change that routing
# the repair again brings, and the rounds end when nothing misses.
proc repair_round {round} {
  global block made results_dir reports_dir signal_layers stage_setup_margin stage_hold_margin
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

  set rewired 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "eco finish: round $round took up the wires of $rewired nets"
  global_route -end_incremental
  set violations [route_again $reports_dir/eco1_repair_drc.rpt]
  if {$violations} {
    error "eco finish: $violations routing violations after round $round, see $reports_dir/eco1_repair_drc.rpt"
  }
}

set rounds 3
for {set round 0} {1} {incr round} {
  extract $results_dir/2_round_$round.spef
  report_stage "eco round $round, extracted" {ss ff} $reports_dir/eco1_round_$round.rpt
  set misses [misses]
  set over [electrical_misses]
  puts "eco finish: round $round, $misses ends miss setup or hold, $over pins break a slew or load limit"
  if {!($misses || $over) || $round == $rounds} break
  repair_round [expr {$round + 1}]
}
if {$misses || $over} {
  puts "eco finish: $misses ends miss setup or hold and $over pins break a limit after $rounds rounds"
}
set new_log [open $reports_dir/eco1_finish_new_cells.txt w]
puts $new_log [join [lsort [dict keys $made]] \n]
close $new_log

# fill, as the 1.0 finish lays it
filler_placement [lmap name $::env(FILL_CELLS) {regsub {[^_]+$} $name *}]
check_placement
check_filled
global_connect

drt::check_drc -output_file $reports_dir/eco1_finish_drc.rpt
set violations [violations_in $reports_dir/eco1_finish_drc.rpt]
puts "eco finish: $violations violations after fill"

write_db $results_dir/2_finish.odb
write_def $results_dir/2_finish.def
write_verilog $results_dir/2_finish.v

extract $results_dir/2_finish.spef
report_stage "eco finish" {ss ff} $reports_dir/eco1_finish.rpt
report_design_area
with_scan_enable_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco1_finish_electrical.rpt
}
check_skew $skew_limit
set bare [lmap bterm [bare_ports] {$bterm getName}]
if {[llength $bare]} {
  error "eco finish: [llength $bare] ports meet logic: [join $bare {, }]"
}
if {$violations} {
  error "eco finish: $violations routing violations after fill, see $reports_dir/eco1_finish_drc.rpt"
}
