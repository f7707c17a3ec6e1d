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
read_db $results_dir/8_route.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Timing is judged as sign-off judges it, without a stage margin.
set setup_margin 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

proc misses {} {
  set found 0
  foreach clock {core_clk mc_clk} {
    foreach corner {ss ff} {
      foreach delay {max min} {
        incr found [lindex [clock_slack $clock $corner $delay] 2]
      }
    }
  }
  return $found
}

extract $results_dir/9_eco_before.spef
report_stage "routed, extracted" {ss ff} $reports_dir/eco_before.rpt
set misses [misses]
set over [electrical_misses]
puts "eco: $misses ends miss setup or hold, $over pins break a slew or load limit"

# repair on extracted wires
# Cells that the repair adds, removes, resizes or moves are noted, and the
# wires of every net on them are taken up so that the router lays them again.
if {$misses || $over} {
  proc nets_of {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
      }
    }
    return $names
  }

  proc state_of {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [nets_of $inst]]
  }

  set block [ord::get_db_block]
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [state_of $inst]
  }

  global_route -start_incremental
  with_scan_enable_free {
    repair_design -slew_margin 10
  }
  repair_timing -setup
  repair_timing -hold
  detailed_placement
  check_placement
  global_connect

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set same [expr {[info exists before($name)] && $before($name) eq [state_of $inst]}]
    if {!$same} {
      foreach net_name [nets_of $inst] {
        dict set touched $net_name 1
      }
    }
    unset -nocomplain before($name)
  }
  foreach name [array names before] {
    foreach net_name [lindex $before($name) 2] {
      dict set touched $net_name 1
    }
  }
  set rewired 0
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
  puts "eco: wires of $rewired nets taken up"

  global_route -end_incremental
  detailed_route -output_drc $reports_dir/eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
}

write_db $results_dir/9_eco.odb
write_def $results_dir/9_eco.def

set violations 0
if {$misses || $over} {
  set violations [violations_in $reports_dir/eco_drc.rpt]
}
puts "eco: $violations violations left by the router"

if {$misses || $over} {
  extract $results_dir/9_eco.spef
  puts "eco: [misses] ends miss setup or hold, [electrical_misses] pins break a slew or load limit after repair"
}
report_stage eco {ss ff} $reports_dir/eco.rpt
report_design_area
check_skew $skew_limit
if {$violations} {
  error "eco: $violations routing violations, see $reports_dir/eco_drc.rpt"
}
