# worst and total negative slack of the ends of one clock at one corner
proc clock_slack {clock corner delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -path_group $clock -scenes $corner \
    -format end -group_path_count 100000 -slack_max 0 -digits 2]
  set worst ""
  set total 0.0
  set count 0
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
      set total [expr {$total + $slack}]
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    with_output_to_variable text [list report_checks -path_delay $delay -path_group $clock -scenes $corner \
      -format end -group_path_count 1 -digits 2]
    regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $text -> worst
  }
  return [list $worst $total $count]
}

proc macro_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend cells [get_cells [$inst getName]]
    }
  }
  return $cells
}

# mid arrival, between early and late, of the rising edge of a clock at a pin
proc pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# the same at every rising-edge register of a clock
# Macros and clock gates are left out, as the port budgets leave them out.
proc register_arrivals {clock corner} {
  set found {}
  set macros [lmap cell [macro_cells] {get_full_name $cell}]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name [$pin instance]] in $macros} continue
    set arrival [pin_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      dict set found [get_full_name $pin] $arrival
    }
  }
  return $found
}

# setup and hold per clock and corner, skew of the register arrivals, macro clock pins against their clock
proc report_stage {stage corners file} {
  global skew_of
  set channel [open $file w]
  puts $channel [format "%-8s %-6s %10s %12s %6s %10s %12s %6s" clock corner "setup WNS" "setup TNS" ends "hold WNS" "hold TNS" ends]
  foreach clock {core_clk mc_clk} {
    foreach corner $corners {
      lassign [clock_slack $clock $corner max] setup_worst setup_total setup_count
      lassign [clock_slack $clock $corner min] hold_worst hold_total hold_count
      puts $channel [format "%-8s %-6s %10s %12.1f %6d %10s %12.1f %6d" $clock $corner \
        $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
    }
  }

  puts $channel ""
  puts $channel [format "%-8s %-6s %8s %8s %8s %8s %8s" clock corner registers earliest mean latest skew]
  foreach clock {core_clk mc_clk} {
    foreach corner $corners {
      set arrivals [register_arrivals $clock $corner]
      set values [dict values $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set earliest [tcl::mathfunc::min {*}$values]
      set latest [tcl::mathfunc::max {*}$values]
      set skew_of($clock,$corner) [expr {$latest - $earliest}]
      set mean_of($clock,$corner) $mean
      puts $channel [format "%-8s %-6s %8d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] \
        $earliest $mean $latest $skew_of($clock,$corner)]
    }
  }

  puts $channel ""
  puts $channel [format "%-48s %-8s %s" "macro clock pin" clock "arrival less the mean, per corner"]
  foreach pin [get_pins -of_objects [macro_cells]] {
    if {![get_property $pin is_clock]} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      puts $channel [format "%-48s %s" [get_full_name $pin] "no clock"]
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set offsets {}
    foreach corner $corners {
      set arrival [pin_arrival $pin $clock $corner]
      lappend offsets [expr {$arrival eq "" ? "-" : [format "%s %+.1f" $corner [expr {$arrival - $mean_of($clock,$corner)}]]}]
    }
    puts $channel [format "%-48s %-8s %s" [get_full_name $pin] $clock [join $offsets ", "]]
  }
  close $channel
  puts "$stage figures:"
  puts [exec cat $file]
}

# unit clock gates against the registers behind them
# A unit gate is the one clock gate of a unit (u_NAME_gate or u_NAME.u_unit_gate).
proc report_unit_gates {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $file w]
  puts $channel [format "%-32s %-22s %8s %8s %8s %8s %10s" gate cell x y registers spread "to centre"]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_[a-z_]+_gate\.u_icg$|^u_[a-z_]+\.u_unit_gate\.u_icg$} $name]} continue
    set todo [list [[$inst findITerm GCLK] getNet]]
    set xs {}
    set ys {}
    while {[llength $todo]} {
      set todo [lassign $todo net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set output ""
        foreach other [$load getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set output [$other getNet]
          }
        }
        set master [[$load getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
          lassign [$load getLocation] x y
          lappend xs $x
          lappend ys $y
        } elseif {$output ne "" && ([[$iterm getMTerm] getName] eq "CLK" || [is_buffer $load])} {
          lappend todo $output
        }
      }
    }
    lassign [$inst getLocation] gate_x gate_y
    set count [llength $xs]
    if {!$count} {
      puts $channel [format "%-32s %-22s %8.1f %8.1f %8d" $name [[$inst getMaster] getName] \
        [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}] 0]
      continue
    }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / double($count)}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / double($count)}]
    set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    puts $channel [format "%-32s %-22s %8.1f %8.1f %8d %8.1f %10.1f" $name [[$inst getMaster] getName] \
      [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}] $count $spread \
      [expr {(abs($gate_x - $centre_x) + abs($gate_y - $centre_y)) / $dbu}]]
  }
  close $channel
  puts [exec cat $file]
}

# skew of the register arrivals, as report_stage measured it, against the specification's limit
set skew_limit 80

proc check_skew {limit} {
  global skew_of
  set faults {}
  foreach key [lsort [array names skew_of]] {
    if {$skew_of($key) > $limit} {
      lappend faults [format "%s %.1f ps" $key $skew_of($key)]
    }
  }
  if {[llength $faults]} {
    error "clock skew over $limit ps: [join $faults {, }]"
  }
}

# slew and load
# The functional constraints hold scan_en at 0, which leaves its buffer tree
# without slews. Limits are checked and repaired with that case lifted.
proc with_scan_enable_free {script} {
  unset_case_analysis [get_ports scan_en]
  set code [catch {uplevel 1 $script} result]
  set_case_analysis 0 [get_ports scan_en]
  return -code $code $result
}

proc electrical_misses {} {
  with_scan_enable_free {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  }
  return [regexp -all {\(VIOLATED\)} $text]
}

# ports that meet logic
# An input must reach only buffers or inverters, an output must be driven by
# one. Clock ports and ports tied to a constant are left out.
proc is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc bare_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
    set bare 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        set bare 0
        break
      }
      if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
      if {![is_buffer $inst]} {
        set bare 1
      }
    }
    if {$bare} {
      lappend found $bterm
    }
  }
  return $found
}

# every site of every row holds a cell
proc check_filled {} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set empty [expr {($row_area - $cell_area) / $dbu / $dbu}]
  puts [format "rows: %.3f um2 left empty" $empty]
  if {$empty > 0} {
    error "the rows are not filled"
  }
}

# parasitics of the routed layout
# The kit has one set of extraction rules, so both corners read the same SPEF.
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

# violations in a report of the router
proc violations_in {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
