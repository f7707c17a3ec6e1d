package require json
set here [file dirname [file normalize [info script]]]
source $here/simulation.tcl

if {[llength $argv] != 2} {
  puts stderr "usage: SIMULATE_ACTIVITY=COMMAND tclsh checks/power_windows.tcl NETLIST FOLDER"
  exit 2
}
lassign $argv netlist folder
set netlist [file normalize $netlist]
set folder [file normalize $folder]
file mkdir $folder
if {![file readable $netlist]} {
  puts stderr "check-idle-power: cannot read $netlist"
  exit 2
}
if {![info exists ::env(SIMULATE_ACTIVITY)] || $::env(SIMULATE_ACTIVITY) eq ""} {
  puts stderr "check-idle-power: SIMULATE_ACTIVITY does not name a simulator command"
  exit 2
}

# bench, workload run and clock period as sign-off takes them, from POWER_DESIGN where a grade names its own
set design_file $here/../design.json
if {[info exists ::env(POWER_DESIGN)] && $::env(POWER_DESIGN) ne ""} {
  set design_file $::env(POWER_DESIGN)
}
if {![file readable $design_file]} {
  puts stderr "check-idle-power: cannot read $design_file"
  exit 2
}
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set bench [lmap file [dict get $design bench files] {file normalize $here/../$file}]
if {[info exists ::env(POWER_BENCH)] && [string trim $::env(POWER_BENCH)] ne ""} {
  set bench [lmap file $::env(POWER_BENCH) {file normalize $file}]
}
foreach file $bench {
  if {![file readable $file]} {
    puts stderr "check-idle-power: cannot read $file"
    exit 2
  }
}
set workload [lsearch -inline -glob [dict get $design bench plusargs] "*test=workload*"]
if {$workload eq ""} {
  puts stderr "check-idle-power: the bench has no workload run"
  exit 2
}
set plusargs [concat $workload "+period_ns=[dict get [lindex [dict get $design clocks] 0] period_ns]"]

if {[catch {write_cell_models $folder/cells.v} message]} {
  puts stderr "check-idle-power: $message"
  exit 2
}
set files [open $folder/files.f w]
puts $files [join [concat $folder/cells.v [lsort [glob $here/../models/*.sv]] $netlist $bench \
  [file normalize $here/../tests/power_window_tb.sv]] \n]
close $files

# one run of the workload
proc simulate {name from_ns stop_ns} {
  global folder plusargs
  set saif $folder/$name.saif
  set log $folder/$name.log
  file delete $saif
  set command [string map [list SAIF_FILE $saif FROM_PS [expr {round($from_ns * 1000.0)}]] $::env(SIMULATE_ACTIVITY)]
  set arguments $plusargs
  if {$stop_ns ne ""} {
    lappend arguments +stop_ns=$stop_ns
  }
  set failed [catch {exec {*}$command {*}$arguments > $log 2>@1}]
  set channel [open $log]
  set lines [split [read $channel] \n]
  close $channel
  if {$failed} {
    error "the simulator failed on the $name run, see $log"
  }
  set faults [lsearch -all -inline -regexp $lines {^(ERROR|BENCH FAIL)}]
  if {[llength $faults]} {
    error "the bench failed in the $name run: [lindex $faults 0]"
  }
  set end [expr {$stop_ns eq "" ? "BENCH PASS" : "WINDOW END *"}]
  if {[lsearch -glob $lines $end] < 0} {
    error "the $name run did not reach '$end', see $log"
  }
  if {![file readable $saif]} {
    error "the $name run wrote no activity"
  }
  return $lines
}

# length of the activity file in ns
proc saif_length {path} {
  set channel [open $path]
  set head [read $channel 4096]
  close $channel
  if {![regexp {\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us)\)} $head -> scale unit] ||
      ![regexp {\(DURATION\s+([0-9.]+)\)} $head -> duration]} {
    error "no time scale or duration in $path"
  }
  set unit_ns [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
  return [expr {$duration * $scale * $unit_ns}]
}

# windows of the whole run
if {[catch {simulate workload 0 ""} lines]} {
  puts stderr "check-idle-power: $lines"
  exit 2
}
foreach key {load_start_ns load_end_ns idle_start_ns idle_end_ns} {
  set line [lsearch -inline -regexp $lines "^FIGURE $key \[0-9.\]+\$"]
  if {$line eq ""} {
    puts stderr "check-idle-power: the workload printed no FIGURE $key"
    exit 2
  }
  set time($key) [lindex $line 2]
}

# activity in each window
foreach window {load idle} {
  set start $time(${window}_start_ns)
  set stop $time(${window}_end_ns)
  if {$stop <= $start} {
    puts stderr "check-idle-power: the $window window ends at $stop ns, before it starts"
    exit 2
  }
  if {[catch {simulate $window $start $stop} lines]} {
    puts stderr "check-idle-power: $lines"
    exit 2
  }
  if {[catch {saif_length $folder/$window.saif} length]} {
    puts stderr "check-idle-power: $length"
    exit 2
  }

  # The windows rest on the run repeating itself exactly.
  foreach key [array names time] {
    set line [lsearch -inline -regexp $lines "^FIGURE $key \[0-9.\]+\$"]
    if {$line ne "" && [lindex $line 2] != $time($key)} {
      puts stderr "check-idle-power: the $window run gives $key [lindex $line 2], the whole run $time($key)"
      exit 2
    }
  }
  if {abs($length - ($stop - $start)) > 0.002} {
    puts stderr [format "check-idle-power: the %s activity covers %.3f ns, the window %.3f ns" $window $length [expr {$stop - $start}]]
    exit 2
  }
}
puts [format "workload windows: load %.1f to %.1f ns, idle %.1f to %.1f ns" \
  $time(load_start_ns) $time(load_end_ns) $time(idle_start_ns) $time(idle_end_ns)]
