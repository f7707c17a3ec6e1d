set checks_dir [file dirname [file normalize [info script]]]

# A check's own lines go to standard error, since the tool's messages fill
# standard output.
proc say {text} {
  puts stderr $text
}

proc stop {check text {status 2}} {
  puts stderr "$check: $text"
  flush stdout
  exit $status
}

proc input_file {check variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop $check "$variable names no file"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    stop $check "cannot read $path"
  }
  return $path
}

# corners of tech.sh, macros included
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}

# The place-and-route tool reads its own database, OpenROAD a DEF with the LEFs.
proc read_layout {path} {
  if {[file extension $path] eq ".odb"} {
    read_db $path
    return
  }
  read_lefs
  read_def $path
}

# one SPEF for every corner
proc read_parasitics {spef corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Parasitics come first, since the SDC takes its port budgets from the tree's
# mean arrival once the tree is built.
proc read_constraints {sdc built} {
  set ::clock_tree_built $built
  read_sdc $sdc
  if {$built} {
    set_propagated_clock [all_clocks]
  }
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# signal and clock layers of the flow
# The flow's settings also set its thread count, so they are read in an
# interpreter of their own.
proc routing_layers {} {
  set settings [interp create]
  $settings eval {proc set_thread_count {count} {}}
  $settings eval [list source $::checks_dir/../flow/settings.tcl]
  set layers [$settings eval {list $signal_layers $clock_layers}]
  interp delete $settings
  return $layers
}

# worst setup slack of a clock
proc setup_wns {clock corner} {
  with_output_to_variable text [list report_checks -path_delay max -path_group $clock -scenes $corner \
    -format end -group_path_count 1 -digits 3]
  if {![regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $text -> worst]} {
    error "no setup path captured by $clock at $corner"
  }
  return $worst
}

# Spare cells (spare_*) have their inputs tied low and their outputs open
# until a fix uses them: their count, their flops, and whether any timed path
# passes through one.
proc spare_summary {} {
  set timed 0
  set pins [get_pins -quiet spare_*/*]
  if {[llength $pins]} {
    with_output_to_variable text [list report_checks -path_delay min_max -through $pins -format end]
    set timed [expr {![string match "*No paths found.*" $text]}]
  }
  return [dict create cells [llength [get_cells -quiet spare_*]] flops [llength [get_pins -quiet spare_*/CLK]] timed $timed]
}
