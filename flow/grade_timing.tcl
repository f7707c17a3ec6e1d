source [file dirname [info script]]/common.tcl

# inputs
foreach name {GRADE_DB GRADE_SPEF SDC_FILE REPORT_DIR SS_LIB_FILES FF_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grade timing: $name is not set"
  }
}
# GRADE_SPEF=placement times a placed database on placement estimates with ideal clocks, as the placement stage
# times it, without the stage's margin.
set placed [expr {$::env(GRADE_SPEF) eq "placement"}]
foreach file [concat $::env(GRADE_DB) [expr {$placed ? {} : $::env(GRADE_SPEF)}] $::env(SDC_FILE) $::env(SS_LIB_FILES) $::env(FF_LIB_FILES)] {
  if {![file readable $file]} {
    error "grade timing: missing file $file"
  }
}
set reports $::env(REPORT_DIR)
file mkdir $reports
set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}]
set path_limit 1000
set trials_per_class 5
set slvt_limit 0.35

# libraries, layout and constraints
define_corners ss ff
foreach lib $::env(SS_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $::env(GRADE_DB)
set setup_margin 0
set ::clock_tree_built [expr {!$placed}]
read_sdc $::env(SDC_FILE)
foreach clock {core_clk mc_clk} {
  if {![llength [get_clocks -quiet $clock]]} {
    error "grade timing: $::env(SDC_FILE) defines no clock $clock"
  }
  set period($clock) [get_property [get_clocks $clock] period]
}

# parasitics
set block [ord::get_db_block]
if {$placed} {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  puts "grade timing: placement estimates, ideal clocks"
} else {
  # Drivers that no SPEF net names are accepted only where nothing loads them
  # (unused macro outputs and unused cell outputs).
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(GRADE_SPEF)
  }
  report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
  set channel [open $reports/annotation.rpt]
  set found_lines 0
  set listed 0
  set loaded {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      incr found_lines
      continue
    }
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      error "grade timing: unparsed line in $reports/annotation.rpt: $line"
    }
    incr listed
    set name [string map {\\ {}} $name]
    if {[string first / $name] >= 0} {
      set term [$block findITerm $name]
    } else {
      set term [$block findBTerm $name]
    }
    if {$term eq "NULL" || $term eq ""} {
      error "grade timing: $name of the annotation report is not in the layout"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend loaded $name
    }
  }
  close $channel
  if {$found_lines == 0} {
    error "grade timing: $reports/annotation.rpt has no count of unannotated drivers"
  }
  if {[llength $loaded]} {
    error "grade timing: $::env(GRADE_SPEF) leaves [llength $loaded] loaded nets without parasitics, first [lindex $loaded 0]"
  }
  puts "grade timing: parasitics cover every loaded net ($listed unloaded drivers unannotated)"
}

# Glob characters in a name are matched as themselves.
proc exact {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

proc time_object {name} {
  if {[string first / $name] >= 0} {
    return [get_pins [exact $name]]
  }
  return [get_ports [exact $name]]
}

# endpoint reports: one line an endpoint, under a header for each path group
proc read_ends {file} {
  set ends {}
  set group ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(max_delay/setup|min_delay/hold) group (.+)$} $line -> - group]} {
      dict set ends $group {}
    } elseif {[regexp {^(\S+)(?: \(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin - - slack]} {
      if {$group eq ""} {
        error "grade timing: endpoint before any group in $file: $line"
      }
      dict lappend ends $group [list $pin $slack]
    } elseif {[string trim $line] eq "" || [regexp {^-+$} $line] || [regexp {^\s+Required\s+Actual$} $line] ||
        [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $line] || $line eq "No paths found."} {
      continue
    } else {
      error "grade timing: unparsed line in $file: $line"
    }
  }
  close $channel
  return $ends
}

# figures per path group, check and corner
set group_label {core_clk core_clk mc_clk mc_clk {path delay} crossings asynchronous resets}
set figures [open $reports/figures.rpt w]
puts $figures [format "%-10s %-6s %-6s %10s %12s %8s" group check corner "WNS ps" "TNS ps" failing]
foreach {check delay} {setup max hold min} {
  foreach corner {ss ff} {
    set worst_file $reports/worst_${check}_$corner.rpt
    set fail_file $reports/failing_${check}_$corner.rpt
    report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1 -digits 2 > $worst_file
    report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1000000 -slack_max 0 \
      -digits 2 > $fail_file
    set worst_ends [read_ends $worst_file]
    set failing_ends [read_ends $fail_file]
    foreach clock {core_clk mc_clk} {
      if {![dict exists $worst_ends $clock]} {
        error "grade timing: no $clock section in $worst_file"
      }
    }
    dict for {group label} $group_label {
      if {![dict exists $worst_ends $group]} {
        set wns($group,$check,$corner) ""
        puts $figures [format "%-10s %-6s %-6s %10s %12s %8s" $label $check $corner - - -]
        continue
      }
      set total 0.0
      set count 0
      if {[dict exists $failing_ends $group]} {
        foreach item [dict get $failing_ends $group] {
          set slack [lindex $item 1]
          if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr count
          }
        }
      }
      set worst [lindex [dict get $worst_ends $group] 0 1]
      set wns($group,$check,$corner) $worst
      set tns($group,$check,$corner) $total
      set failing($group,$check,$corner) $count
      puts $figures [format "%-10s %-6s %-6s %10.2f %12.2f %8d" $label $check $corner $worst $total $count]
    }
    foreach group [dict keys $worst_ends] {
      if {![dict exists $group_label $group]} {
        error "grade timing: unexpected path group '$group' in $worst_file"
      }
    }
  }
}
close $figures

# full path reports
# Every line is read. The delay column of each half of a path must add up
# to its arrival or required time, or the path was misread.
proc read_paths {file} {
  set paths {}
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set phase none
  set number {-?[0-9]+(?:\.[0-9]+)?}
  foreach line $lines {
    if {[regexp {^Startpoint: (\S+)(?: \((.*)\))?$} $line -> name kind]} {
      if {$phase ne "none"} {
        error "grade timing: path without a slack in $file before $line"
      }
      set path [dict create start $name start_kind $kind end "" end_kind "" group "" launch_edge 0.0 launch 0.0 \
        capture_edge 0.0 capture "" capture_pin "" launch_clock "" capture_clock "" crpr 0.0 uncertainty 0.0 setup 0.0 external 0.0 bound "" clk_to_q 0.0 \
        end_pin "" cells {} wire 0.0 levels 0 arrival "" required "" slack ""]
      set phase head
      set await start
      set started 0
      continue
    }
    if {$phase eq "none"} {
      if {[string trim $line] eq "" || $line eq "No paths found."} continue
      error "grade timing: unparsed line in $file: $line"
    }
    if {$phase eq "head"} {
      if {[regexp {^Endpoint: (\S+)(?: \((.*)\))?$} $line -> name kind]} {
        dict set path end $name
        dict set path end_kind $kind
        set await end
      } elseif {[regexp {^\s+\((.*)\)$} $line -> kind]} {
        dict set path ${await}_kind $kind
      } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
        dict set path group $group
      } elseif {[regexp {^(Path Type|Corner): } $line] || [string trim $line] eq "" ||
          [regexp {^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$} $line]} {
      } elseif {[regexp {^-+$} $line]} {
        set phase arrival
        set sum 0.0
        set count_lines 0
      } else {
        error "grade timing: unparsed line in $file: $line"
      }
      continue
    }
    if {$phase eq "tail"} {
      if {[regexp "^\\s+($number)\\s+slack \\((MET|VIOLATED)\\)$" $line -> slack]} {
        dict set path slack $slack
        lappend paths $path
        set phase none
      } elseif {![regexp {^-+$} $line] && ![regexp "^\\s+$number\\s+data (required|arrival) time$" $line]} {
        error "grade timing: unparsed line in $file: $line"
      }
      continue
    }
    if {[string trim $line] eq ""} continue
    if {![regexp "^\\s*((?:$number\\s+)+)(?:(\[v^\])\\s+)?(\\S.*)$" $line -> values edge text]} {
      error "grade timing: unparsed line in $file: $line"
    }
    set values [regexp -all -inline {\S+} $values]
    set time [lindex $values end]
    set delay [expr {[llength $values] >= 2 ? [lindex $values end-1] : 0.0}]
    if {$text eq "data arrival time" || $text eq "data required time"} {
      if {abs($sum - $time) > 0.01 * $count_lines + 0.02} {
        error "grade timing: delays of [dict get $path start] to [dict get $path end] add up to $sum, not $time, in $file"
      }
      if {$phase eq "arrival"} {
        if {!$started} {
          error "grade timing: no data path found from [dict get $path start] in $file"
        }
        dict set path arrival $time
        set phase required
        set sum 0.0
        set count_lines 0
      } else {
        dict set path required $time
        set phase tail
      }
      continue
    }
    incr count_lines
    set sum [expr {$sum + $delay}]
    set pin ""
    set cell ""
    if {[regexp {^(\S+) \((\S+)\)$} $text -> pin cell]} {
      set text pin
    }
    switch -regexp -matchvar match -- $text {
      {^clock (\S+) \((rise|fall) edge\)$} {
        dict set path [expr {$phase eq "arrival" ? "launch_edge" : "capture_edge"}] $time
        dict set path [expr {$phase eq "arrival" ? "launch_clock" : "capture_clock"}] [lindex $match 1]
      }
      {^clock source latency$} -
      {^clock network delay \((propagated|ideal)\)$} {
      }
      {^input external delay$} {
        dict set path external $delay
        dict set path launch [expr {$time - $delay - [dict get $path launch_edge]}]
        set started 1
      }
      {^output external delay$} {
        dict set path external [expr {-$delay}]
      }
      {^clock uncertainty$} {
        dict set path uncertainty [expr {-$delay}]
      }
      {^clock reconvergence pessimism$} {
        dict set path crpr $delay
      }
      {^library (setup|recovery) time$} {
        dict set path setup [expr {-$delay}]
      }
      {^library (hold|removal) time$} {
        dict set path setup $delay
      }
      {^(max|min)_delay$} {
        dict set path bound $delay
      }
      {^pin$} {
        set instance [expr {[string first / $pin] >= 0 ? [file dirname $pin] : $pin}]
        set driver [expr {[llength $values] >= 4}]
        if {$phase eq "required"} {
          dict set path capture [expr {$time - [dict get $path capture_edge]}]
          dict set path capture_pin $pin
        } elseif {!$started} {
          if {$instance eq [dict get $path start] && !$driver} {
            dict set path launch [expr {$time - [dict get $path launch_edge]}]
            set started 1
          }
        } elseif {$driver && $instance eq [dict get $path start]} {
          if {$cell eq "in"} {
            dict set path external [expr {[dict get $path external] + $delay}]
          } else {
            dict set path clk_to_q $delay
          }
        } elseif {$driver} {
          dict lappend path cells [list $instance $cell $delay]
          dict incr path levels
        } else {
          dict set path wire [expr {[dict get $path wire] + $delay}]
          dict set path end_pin $pin
        }
      }
      default {
        error "grade timing: unparsed line in $file: $line"
      }
    }
  }
  if {$phase ne "none"} {
    error "grade timing: $file ends inside a path"
  }
  return $paths
}

proc largest_stage {path} {
  set largest {- - 0.0}
  foreach item [dict get $path cells] {
    if {[lindex $item 2] > [lindex $largest 2]} {
      set largest $item
    }
  }
  return $largest
}

# cell delay of a path by threshold-voltage flavour
proc flavour_delays {path} {
  set delays {R 0.0 L 0.0 SL 0.0 other 0.0}
  foreach item [dict get $path cells] {
    lassign $item instance cell delay
    set flavour other
    regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour
    dict set delays $flavour [expr {[dict get $delays $flavour] + $delay}]
  }
  return $delays
}

# instances of the named parts of the design
# The database escapes brackets in names, which the reports do not.
set macros {}
set instance_names {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  lappend instance_names $name
  if {[[$inst getMaster] isBlock]} {
    dict set macros $name 1
  }
}
set select_pattern {^u_merger\.g_select\[\d+\]\.(smaller|copy)_q}
set lane_gate_pattern {^u_merger\.g_stream\[\d+\]\.g_lane\[\d+\]\.u_gate_lane\.}
set fanout_pattern {^u_scatter\.g_bank\[\d+\]\.(element|address|u_write_gate\.)|^u_perm_ram\.(write_enable|g_bank\[\d+\]\.(address|data|u_write_gate\.|u_macro$))}
foreach {label pattern} [list "select registers" $select_pattern "lane gates" $lane_gate_pattern \
    "permutation bank write side" $fanout_pattern] {
  set count [llength [lsearch -all -regexp $instance_names $pattern]]
  if {$count == 0} {
    error "grade timing: no $label found by $pattern"
  }
  puts "grade timing: $count instances of the $label"
}

# Max-delay paths go first, because their bound and not a port budget or the
# period is what fails. Reset ports are bounded so, and count as crossings.
proc classify {path} {
  global macros select_pattern lane_gate_pattern fanout_pattern
  set start [dict get $path start]
  set end [dict get $path end]
  if {[dict get $path bound] ne "" || [dict get $path group] ni {core_clk mc_clk}} {
    return crossings
  }
  if {[string match "input port*" [dict get $path start_kind]] || [string match "output port*" [dict get $path end_kind]]} {
    return ports
  }
  if {[regexp $select_pattern $end] || [regexp $lane_gate_pattern $end]} {
    return merge_select
  }
  if {[string match u_scatter.* $start] && [regexp $fanout_pattern $end]} {
    return scatter_fanout
  }
  if {[dict exists $macros $start] || [dict exists $macros $end]} {
    return macro_access
  }
  if {[dict get $path capture] ne "" && [dict get $path launch] - [dict get $path capture] - [dict get $path crpr] > -[dict get $path slack]} {
    return clock_skew
  }
  return rest
}
set classes {ports crossings merge_select scatter_fanout macro_access clock_skew rest}

# worst slack of the paths that leave or enter an instance, or "" if none
proc instance_slack {delay corner side instance} {
  if {$side eq "from"} {
    set objects [get_cells [exact $instance]]
  } else {
    set objects {}
    foreach pin [get_pins -of_objects [get_cells [exact $instance]] -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend objects $pin
      }
    }
    if {![llength $objects]} {
      return ""
    }
  }
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner -$side $objects \
    -format end -group_path_count 1 -digits 2]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc path_slack {path} {
  set from [dict get $path start]
  if {![string match "input port*" [dict get $path start_kind]]} {
    set from [get_cells [exact $from]]
  } else {
    set from [get_ports [exact $from]]
  }
  with_output_to_variable text [list report_checks -path_delay max -scenes ss -from $from \
    -to [time_object [dict get $path end_pin]] -format end -digits 2]
  if {![regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    error "grade timing: no path found again from [dict get $path start] to [dict get $path end_pin]"
  }
  return $slack
}

# the SLVT twin of a cell, unless it is on the don't-use list or not loaded
set twins {}
proc twin_of {cell} {
  global twins dont_use
  if {![dict exists $twins $cell]} {
    set twin ""
    if {[regsub {_ASAP7_75t_(R|L)$} $cell _ASAP7_75t_SL candidate] && $candidate ni $dont_use} {
      set found [get_lib_cells -quiet */$candidate]
      if {[llength $found]} {
        set twin $candidate
      }
    }
    dict set twins $cell $twin
  }
  return [dict get $twins $cell]
}

proc swappable {path} {
  set found {}
  foreach item [dict get $path cells] {
    lassign $item instance cell delay
    if {[twin_of $cell] ne ""} {
      lappend found $item
    }
  }
  return $found
}

# Every RVT and LVT cell of the data path takes its SLVT twin, the path is
# timed again and the cells go back.
proc trial_swap {path} {
  set before [path_slack $path]
  if {abs($before - [dict get $path slack]) > 0.5} {
    error "grade timing: [dict get $path end_pin] times at $before ps again, not [dict get $path slack] ps"
  }
  set swapped 0.0
  set undo {}
  foreach item [swappable $path] {
    lassign $item instance cell delay
    set object [get_cells [exact $instance]]
    replace_cell $object [lindex [get_lib_cells */[twin_of $cell]] 0]
    lappend undo $object $cell
    set swapped [expr {$swapped + $delay}]
  }
  set after [path_slack $path]
  foreach {object cell} $undo {
    replace_cell $object [lindex [get_lib_cells */$cell] 0]
  }
  if {abs([path_slack $path] - $before) > 0.01} {
    error "grade timing: [dict get $path end_pin] did not return to its slack after the trial swap"
  }
  return [list [expr {$after - $before}] $swapped [expr {[llength $undo] / 2}]]
}

# the parts of a path, for the table
proc path_parts {path} {
  set flavours [flavour_delays $path]
  set skew [expr {[dict get $path capture] eq "" ? "" : [dict get $path launch] - [dict get $path capture] - [dict get $path crpr]}]
  return [dict create slack [dict get $path slack] launch [dict get $path launch] capture [dict get $path capture] \
    crpr [dict get $path crpr] skew_lost $skew clk_to_q [dict get $path clk_to_q] external [dict get $path external] \
    cells_R [dict get $flavours R] cells_L [dict get $flavours L] cells_SL [dict get $flavours SL] \
    cells_other [dict get $flavours other] wire [dict get $path wire] levels [dict get $path levels] \
    setup [dict get $path setup] uncertainty [dict get $path uncertainty]]
}

proc format_value {value} {
  if {$value eq ""} {
    return -
  }
  if {[string is integer $value]} {
    return $value
  }
  return [format %.1f $value]
}

# failing setup paths at SS, one an endpoint
set setup_file $reports/setup_paths_ss.rpt
report_checks -path_delay max -scenes ss -group_path_count $path_limit -slack_max 0 -format full_clock_expanded \
  -fields {input_pin slew cap fanout} -digits 2 > $setup_file
set paths {}
foreach path [read_paths $setup_file] {
  if {[dict get $path slack] < 0} {
    lappend paths $path
  }
}
set paths [lrange [lsort -real -index end [lmap path $paths {list $path [dict get $path slack]}]] 0 [expr {$path_limit - 1}]]
set paths [lmap item $paths {lindex $item 0}]
set failing_count 0
foreach group {core_clk mc_clk {path delay} asynchronous} {
  if {[info exists failing($group,setup,ss)]} {
    incr failing_count $failing($group,setup,ss)
  }
}
if {[llength $paths] != min($failing_count, $path_limit)} {
  error "grade timing: $setup_file holds [llength $paths] failing paths, the endpoint reports $failing_count"
}

# per path: class, parts and the room for useful skew
foreach class $classes {
  set members($class) {}
}
set index 0
foreach path $paths {
  set class [classify $path]
  dict set path class $class
  set downstream ""
  set hold_room ""
  if {[dict get $path capture] ne "" && $class ni {crossings ports}} {
    set downstream [instance_slack max ss from [dict get $path end]]
    set hold_room [instance_slack min ff to [dict get $path end]]
  }
  dict set path downstream $downstream
  dict set path hold_room $hold_room
  set hold_scale ""
  if {$hold_room ne ""} {
    set at_ss [pin_arrival [get_pins [exact [dict get $path capture_pin]]] [dict get $path capture_clock] ss]
    set at_ff [pin_arrival [get_pins [exact [dict get $path capture_pin]]] [dict get $path capture_clock] ff]
    if {$at_ss eq "" || $at_ff eq "" || $at_ff <= 0} {
      error "grade timing: no clock arrival at [dict get $path capture_pin]"
    }
    set hold_scale [expr {$at_ss / $at_ff}]
  }
  dict set path hold_scale $hold_scale
  set swap_delay 0.0
  foreach item [swappable $path] {
    set swap_delay [expr {$swap_delay + [lindex $item 2]}]
  }
  dict set path swap_delay $swap_delay
  lappend members($class) $index
  lset paths $index $path
  incr index
}

# trial swaps on the worst paths of each class give its measured SLVT ratio
foreach class $classes {
  set gain_sum 0.0
  set delay_sum 0.0
  set trials 0
  foreach index [lrange $members($class) 0 [expr {$trials_per_class - 1}]] {
    set path [lindex $paths $index]
    if {[dict get $path swap_delay] <= 0} continue
    lassign [trial_swap $path] gain swapped count
    dict set path trial_gain $gain
    dict set path trial_cells $count
    lset paths $index $path
    set gain_sum [expr {$gain_sum + $gain}]
    set delay_sum [expr {$delay_sum + $swapped}]
    incr trials
  }
  set ratio($class) [expr {$delay_sum > 0 ? $gain_sum / $delay_sum : 0.0}]
  set trial_count($class) $trials
}

# cells of the layout by flavour, as the SLVT check counts them
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_} $master]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    incr cell_count
    if {$flavour eq "SL"} {
      incr slvt_count
    }
  }
}
set slvt_room [expr {int(floor($slvt_limit * $cell_count)) - $slvt_count}]

# levers per path and class
# The SLVT gain is the trial's where one was made, else the class ratio times
# the path's RVT and LVT cell delay. Useful skew delays the capture clock, as
# far as the capture register's own setup slack downstream allows and its hold
# slack at FF, scaled from FF to SS by its clock arrival, allows.
set table [open $reports/setup_paths_ss.tsv w]
puts $table [join {class slack start end launch capture crpr skew_lost clk_to_q external cells_R cells_L cells_SL \
  cells_other wire levels setup largest_stage largest_delay downstream hold_room_ff vt_gain skew_gain trial_gain \
  trial_cells} \t]
foreach class $classes {
  set vt_closed($class) 0
  set skew_closed($class) 0
  set both_closed($class) 0
  set open($class) 0
  set swap_cells($class) {}
  set sums($class) {}
}
foreach path $paths {
  set class [dict get $path class]
  set parts [path_parts $path]
  set miss [expr {-[dict get $path slack]}]
  if {[dict exists $path trial_gain]} {
    set vt_gain [dict get $path trial_gain]
  } else {
    set vt_gain [expr {$ratio($class) * [dict get $path swap_delay]}]
  }
  set skew_gain 0.0
  if {[dict get $path downstream] ne "" && [dict get $path hold_room] ne ""} {
    set skew_gain [expr {max(0.0, min($miss, [dict get $path downstream], [dict get $path hold_room] * [dict get $path hold_scale]))}]
  } elseif {[dict get $path downstream] ne ""} {
    set skew_gain [expr {max(0.0, min($miss, [dict get $path downstream]))}]
  }
  set by_vt [expr {$vt_gain >= $miss}]
  set by_skew [expr {$skew_gain >= $miss}]
  incr vt_closed($class) $by_vt
  incr skew_closed($class) $by_skew
  if {!$by_vt && !$by_skew} {
    if {$vt_gain + $skew_gain >= $miss} {
      incr both_closed($class)
    } else {
      incr open($class)
    }
  }
  if {$by_vt || (!$by_skew && $vt_gain + $skew_gain >= $miss)} {
    foreach item [swappable $path] {
      dict set swap_cells($class) [lindex $item 0] 1
    }
  }
  dict for {key value} $parts {
    if {$value ne ""} {
      dict set sums($class) $key [expr {([dict exists $sums($class) $key] ? [dict get $sums($class) $key] : 0.0) + $value}]
      dict incr sums($class) n_$key
    }
  }
  set row [list $class [dict get $path slack] [dict get $path start] [dict get $path end]]
  foreach key {launch capture crpr skew_lost clk_to_q external cells_R cells_L cells_SL cells_other wire levels setup} {
    lappend row [format_value [dict get $parts $key]]
  }
  lassign [largest_stage $path] - largest_cell largest_delay
  lappend row $largest_cell [format_value $largest_delay]
  lappend row [format_value [dict get $path downstream]] [format_value [dict get $path hold_room]] [format %.1f $vt_gain] \
    [format %.1f $skew_gain]
  lappend row [format_value [expr {[dict exists $path trial_gain] ? [dict get $path trial_gain] : ""}]]
  lappend row [expr {[dict exists $path trial_cells] ? [dict get $path trial_cells] : "-"}]
  puts $table [join $row \t]
}
close $table

proc mean {class key} {
  global sums
  if {![dict exists $sums($class) n_$key]} {
    return -
  }
  return [format %.1f [expr {[dict get $sums($class) $key] / [dict get $sums($class) n_$key]}]]
}

set summary [open $reports/classes.rpt w]
puts $summary "failing setup paths at ss: [llength $paths] (one an endpoint, at most $path_limit)"
puts $summary ""
puts $summary "means over each class, ps"
puts $summary [format "%-15s %5s %8s %6s %6s %6s %7s %7s %7s %7s %6s %6s %6s" class paths worst skew clk_q \
  ext cells_R cells_L cells_SL wire wire% levels setup]
foreach class $classes {
  set count [llength $members($class)]
  if {!$count} {
    puts $summary [format "%-15s %5d" $class 0]
    continue
  }
  set worst [dict get [lindex $paths [lindex $members($class) 0]] slack]
  set data [expr {[mean $class clk_to_q] + [mean $class cells_R] + [mean $class cells_L] + [mean $class cells_SL] + \
    [mean $class cells_other] + [mean $class wire]}]
  puts $summary [format "%-15s %5d %8.1f %6s %6s %6s %7s %7s %7s %7s %6.0f %6s %6s" $class $count $worst \
    [mean $class skew_lost] [mean $class clk_to_q] [mean $class external] [mean $class cells_R] [mean $class cells_L] \
    [mean $class cells_SL] [mean $class wire] [expr {$data > 0 ? 100.0 * [mean $class wire] / $data : 0}] \
    [mean $class levels] [mean $class setup]]
}
puts $summary ""
puts $summary "levers: paths that an SLVT swap closes alone, that useful skew closes alone (the two overlap), that need"
puts $summary "both, and that neither closes; the measured SLVT gain over the RVT and LVT cell delay of the trial paths"
puts $summary [format "%-15s %5s %9s %6s %6s %5s %5s %5s %11s" class paths "SLVT/RL" trials "Vt" skew both open "swap cells"]
set all_swaps {}
foreach class $classes {
  set count [llength $members($class)]
  if {!$count} continue
  set swaps [dict size $swap_cells($class)]
  set all_swaps [dict merge $all_swaps $swap_cells($class)]
  puts $summary [format "%-15s %5d %9.3f %6d %6d %5d %5d %5d %11d" $class $count $ratio($class) $trial_count($class) \
    $vt_closed($class) $skew_closed($class) $both_closed($class) $open($class) $swaps]
}
puts $summary ""
puts $summary [format "SLVT: %d of %d cells (%.1f%%); the 35%% cap leaves room for %d more, and the swaps above take %d" \
  $slvt_count $cell_count [expr {100.0 * $slvt_count / $cell_count}] $slvt_room [dict size $all_swaps]]
close $summary

# port paths
# The worst setup slack at SS of the paths from each input group and into each output group, as the
# budgets of the SDC leave it.
set port_groups {
  index_stream    from {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}
  gathered_ready  from {m_axis_tready}
  axi_inputs      from {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}
  index_ready     to   {s_axis_tready}
  gathered_stream to   {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}
  axi_outputs     to   {m_axi_araddr[*] m_axi_arvalid m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_rready}
}
set channel [open $reports/ports.rpt w]
puts $channel [format "%-16s %-5s %10s  %s" group way "slack ps" "worst path"]
foreach {group way patterns} $port_groups {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    error "grade timing: no port matches $patterns"
  }
  with_output_to_variable text [list report_checks -path_delay max -scenes ss -$way $ports -format end -group_path_count 1 -digits 2]
  set file $reports/ports_$group.rpt
  set part [open $file w]
  puts $part $text
  close $part
  set worst ""
  dict for {path_group ends} [read_ends $file] {
    foreach item $ends {
      if {$worst eq "" || [lindex $item 1] < [lindex $worst 1]} {
        set worst $item
      }
    }
  }
  if {$worst eq ""} {
    error "grade timing: no path $way the $group ports in $file"
  }
  puts $channel [format "%-16s %-5s %10.2f  %s" $group [expr {$way eq "from" ? "in" : "out"}] [lindex $worst 1] [lindex $worst 0]]
}
close $channel

# merge select loop: from a select register through the take term to a
# select register or a lane gate's enable, and into the select registers from
# the comparators
set select_cells [get_cells -regexp {u_merger\.g_select\[\d+\]\.(smaller|copy)_q.*}]
set lane_gates [get_cells -regexp {u_merger\.g_stream\[\d+\]\.g_lane\[\d+\]\.u_gate_lane\..*}]
set loop_file $reports/merge_select_loop.rpt
report_checks -path_delay max -scenes ss -from $select_cells -to [concat $select_cells $lane_gates] \
  -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 2 > $loop_file
set into_file $reports/merge_select_into.rpt
report_checks -path_delay max -scenes ss -to [concat $select_cells $lane_gates] \
  -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 2 > $into_file
set merge [open $reports/merge_select.rpt w]
foreach {label file} [list loop $loop_file "into select" $into_file] {
  set found [read_paths $file]
  if {[llength $found] != 1} {
    error "grade timing: $file holds [llength $found] paths, not one"
  }
  set path [lindex $found 0]
  set parts [path_parts $path]
  set data [expr {[dict get $parts clk_to_q] + [dict get $parts cells_R] + [dict get $parts cells_L] + \
    [dict get $parts cells_SL] + [dict get $parts cells_other] + [dict get $parts wire]}]
  puts $merge [format "merge select %s at %.0f ps: slack %.1f ps (%s), %s to %s, data %.1f ps: clk-to-q %.1f, cells R %.1f L %.1f SL %.1f, wire %.1f, %d levels, setup %.1f, skew lost %s" \
    $label $period(core_clk) [dict get $path slack] [expr {[dict get $path slack] < 0 ? "fails" : "passes"}] \
    [dict get $path start] [dict get $path end_pin] $data [dict get $parts clk_to_q] [dict get $parts cells_R] \
    [dict get $parts cells_L] [dict get $parts cells_SL] [dict get $parts wire] [dict get $parts levels] \
    [dict get $parts setup] [format_value [dict get $parts skew_lost]]]
}
close $merge

# hold at FF, classified only where it fails
set hold_file $reports/hold_paths_ff.rpt
report_checks -path_delay min -scenes ff -group_path_count $path_limit -slack_max 0 -format full_clock_expanded \
  -fields {input_pin slew cap fanout} -digits 2 > $hold_file
set hold [open $reports/hold.rpt w]
set hold_paths {}
foreach path [read_paths $hold_file] {
  if {[dict get $path slack] < 0} {
    lappend hold_paths $path
  }
}
puts $hold "failing hold paths at ff: [llength $hold_paths]"

# For hold the skew that is lost is a capture clock later than the launch clock.
foreach path $hold_paths {
  set class [classify $path]
  if {$class eq "clock_skew"} {
    set class rest
  }
  if {$class eq "rest" && [dict get $path capture] ne "" &&
      [dict get $path capture] + [dict get $path crpr] - [dict get $path launch] > -[dict get $path slack]} {
    set class clock_skew
  }
  puts $hold [format "%-15s %8.2f %s -> %s" $class [dict get $path slack] [dict get $path start] [dict get $path end_pin]]
}
close $hold

# summary
set channel [open $reports/summary.rpt w]
puts $channel "grade timing: $::env(GRADE_DB) with $::env(SDC_FILE)"
puts $channel "parasitics: $::env(GRADE_SPEF)"
puts $channel [format "periods: core_clk %.0f ps, mc_clk %.0f ps" $period(core_clk) $period(mc_clk)]
puts $channel ""
foreach file {figures.rpt ports.rpt classes.rpt merge_select.rpt hold.rpt} {
  set part [open $reports/$file]
  puts $channel [string trimright [read $part]]
  close $part
  puts $channel ""
}
close $channel
set channel [open $reports/summary.rpt]
puts [read $channel]
close $channel
