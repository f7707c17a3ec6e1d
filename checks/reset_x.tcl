set here [file dirname [file normalize [info script]]]
source $here/simulation.tcl

if {[llength $argv] < 2} {
  puts stderr "usage: SIMULATE=COMMAND tclsh checks/reset_x.tcl FOLDER SOURCE..."
  exit 2
}
set started [clock milliseconds]
set folder [file normalize [lindex $argv 0]]
set sources [lmap source [lrange $argv 1 end] {file normalize $source}]
file mkdir $folder

foreach source $sources {
  if {![file readable $source]} {
    puts stderr "check-xprop: cannot read $source"
    exit 2
  }
}
if {![info exists env(SIMULATE)] || $env(SIMULATE) eq ""} {
  puts stderr "check-xprop: SIMULATE does not name a simulator command"
  exit 2
}

# The design comes as its RTL or as a netlist, and both need the cell models,
# since the RTL instantiates the kit's clock gate.
if {[catch {write_cell_models $folder/cells.v} message]} {
  puts stderr "check-xprop: $message"
  exit 2
}

# flops to set unknown
if {[catch {exec tclsh $here/reset_x_flops.tcl $folder {*}$sources 2>@1} message]} {
  regsub {\nchild process exited abnormally$} $message {} message
  puts stderr "check-xprop: no list of flops: $message"
  exit 2
}
puts $message

# runs
set arguments [expr {[info exists env(XPROP_ARGS)] ? $env(XPROP_ARGS) : ""}]
set core_ps 909
set mc_ps 1250
regexp {\+period_ns=([0-9.]+)} $arguments -> core_ns
regexp {\+mc_period_ns=([0-9.]+)} $arguments -> mc_ns
if {[info exists core_ns]} {
  set core_ps [expr {round($core_ns * 1000)}]
}
if {[info exists mc_ns]} {
  set mc_ps [expr {round($mc_ns * 1000)}]
}
set seed [expr {[info exists env(XPROP_SEED)] && $env(XPROP_SEED) ne "" ? $env(XPROP_SEED) : 1}]
expr {srand($seed)}

# Both resets at every 25 ps of mc_clk start delay (offset), and each reset
# alone at eight offsets on the same grid. Every run draws its release within
# one core_clk period, in this order, so that a subset repeats the full
# check's runs.
set both_offsets {}
for {set offset 0} {$offset < $mc_ps} {incr offset 25} {
  lappend both_offsets $offset
}
set single_offsets {}
for {set k 0} {$k < 8} {incr k} {
  lappend single_offsets [expr {round($k * $mc_ps / 8.0 / 25) * 25}]
}
set runs {}
foreach {kind offsets} [list 0 $both_offsets 1 $single_offsets 2 $single_offsets] {
  foreach offset $offsets {
    lappend runs [list [llength $runs] $kind $offset [expr {int(rand() * $core_ps)}]]
  }
}

set wanted [expr {[info exists env(XPROP_OFFSETS)] ? [string map {, " "} $env(XPROP_OFFSETS)] : ""}]
if {[llength $wanted] > 0} {
  set offsets [lsort -integer -unique [lmap run $runs {lindex $run 2}]]
  foreach offset $wanted {
    if {$offset ni $offsets} {
      puts stderr "check-xprop: no run at an mc_clk offset of $offset ps; the offsets are [join $offsets {, }] ps"
      exit 2
    }
  }
  set runs [lmap run $runs {expr {[lindex $run 2] in $wanted ? $run : [continue]}}]
}

if {[llength $runs] == 0} {
  puts stderr "check-xprop: no runs at an mc_clk period of $mc_ps ps"
  exit 2
}
set kind_names {both "core_rst_n alone" "mc_rst_n alone"}
foreach kind {0 1 2} {
  set kind_offsets [lmap run $runs {expr {[lindex $run 1] == $kind ? [lindex $run 2] : [continue]}}]
  if {[llength $kind_offsets] > 0} {
    puts "runs: [llength $kind_offsets] [lindex $kind_names $kind] at mc_clk offsets [join $kind_offsets { }] ps"
  }
}

# Jobs of one core_rst_n run, two mc_rst_n runs or four runs of both resets,
# the longest first. Each engine that sets flops unknown costs the simulator
# about 2 GB for the core domain, so the jobs at once are bounded by the
# memory free at the start as well as by the processes asked for.
set jobs {}
foreach {kind size} {1 1 2 2 0 4} {
  set group {}
  foreach run $runs {
    if {[lindex $run 1] != $kind} continue
    lappend group $run
    if {[llength $group] == $size} {
      lappend jobs $group
      set group {}
    }
  }
  if {[llength $group] > 0} {
    lappend jobs $group
  }
}
set processes [expr {[info exists env(XPROP_PROCESSES)] && $env(XPROP_PROCESSES) ne "" ? $env(XPROP_PROCESSES) : 1}]
set channel [open /proc/meminfo]
regexp {MemAvailable:\s+(\d+)} [read $channel] -> available_kb
close $channel
set memory_slots [expr {max(1, ($available_kb / 1048576 - 4) * 2 / 5)}]
set slots [expr {min($processes, $memory_slots, [llength $jobs])}]
puts "runs: [llength $runs] at $core_ps/$mc_ps ps, release drawn with seed $seed, in [llength $jobs] simulator\
  processes, $slots at once ([expr {$available_kb / 1048576}] GB free)"

set files [open $folder/files.f w]
puts $files +incdir+$folder
puts $files [join [concat $folder/cells.v [lsort [glob $here/../models/*.sv]] $sources \
  [file normalize $here/../tests/reset_x_tb.sv]] \n]
close $files

# A job's runs go to its engines by kind, both resets first.
proc start_job {job} {
  global jobs folder arguments running
  set plusargs {}
  set defines {}
  foreach {kind define} {0 BOTH 1 CORE 2 MC} {
    set count 0
    foreach run [lindex $jobs $job] {
      if {[lindex $run 1] != $kind} continue
      lappend plusargs +run[llength $plusargs]=[join [lreplace $run 1 1] ,]
      incr count
    }
    lappend defines +define+RESET_X_$define=$count
  }
  set channel [open [list | {*}$::env(SIMULATE) {*}$defines {*}$arguments {*}$plusargs 2>@1] r]
  fconfigure $channel -blocking 0
  set log [open $folder/simulation_$job.log w]
  fileevent $channel readable [list collect $channel $log $job]
  lappend ::pids {*}[pid $channel]
  incr running
}

proc collect {channel log job} {
  global crashed running next jobs
  puts -nonewline $log [read $channel]
  if {![eof $channel]} return
  fconfigure $channel -blocking 1
  if {[catch {close $channel}]} {
    lappend crashed $job
  }
  close $log
  incr running -1
  if {$next < [llength $jobs]} {
    start_job $next
    incr next
  } elseif {$running == 0} {
    set ::finished 1
  }
}

set simulated [clock milliseconds]
file delete {*}[glob -nocomplain $folder/simulation_*.log]
set crashed {}
set running 0
set pids {}
for {set next 0} {$next < $slots} {incr next} {
  start_job $next
}
after 1800000 {set finished timeout}
vwait finished
if {$finished eq "timeout"} {
  catch {exec kill {*}$pids}
  puts stderr "check-xprop: the simulation did not end in 30 minutes, see $folder/simulation_*.log"
  exit 1
}
puts "wall time of the simulation: [expr {([clock milliseconds] - $simulated) / 1000.0}] s"

# results by run
set lines {}
set failed_jobs {}
for {set job 0} {$job < [llength $jobs]} {incr job} {
  set channel [open $folder/simulation_$job.log]
  set text [split [string trimright [read $channel]] \n]
  close $channel
  if {$job == 0} {
    puts [lsearch -inline -glob $text "core period *"]
  }
  if {"XPROP PASS" ni $text} {
    lappend failed_jobs $job
  }
  lappend lines {*}[lsearch -all -inline -regexp $text {^run \d+: }]
}
set failed {}
set missing {}
foreach run $runs {
  lassign $run index kind offset
  set own [lsearch -all -inline -glob $lines "run $index: *"]
  set status [lsearch -all -inline -regexp $own {: (passed|FAILED)$}]
  if {[llength $status] != 1} {
    lappend missing $index
  } elseif {[string match *FAILED [lindex $status 0]]} {
    lappend failed $run
    puts [join $own \n]
  }
}

set failing_offsets {}
foreach kind {0 1 2} {
  set kind_offsets [lmap run $failed {expr {[lindex $run 1] == $kind ? [lindex $run 2] : [continue]}}]
  if {[llength $kind_offsets] > 0} {
    lappend failing_offsets "[lindex $kind_names $kind] at [join $kind_offsets { }] ps"
  }
}
puts "runs [llength $runs], failed [llength $failed], without a result [llength $missing]"
if {[llength $failing_offsets] > 0} {
  puts "failing mc_clk offsets: [join $failing_offsets {; }]"
}
puts "wall time of the check: [expr {([clock milliseconds] - $started) / 1000.0}] s"
puts "reset_x_failed_runs [llength $failed]"

flush stdout
if {[llength $missing] > 0} {
  foreach job $failed_jobs {
    puts stderr [exec tail -20 $folder/simulation_$job.log]
  }
  puts stderr "check-xprop: runs [join $missing { }] gave no result, see $folder/simulation_*.log"
  exit 1
}
if {[llength $failed] > 0 || [llength $crashed] > 0 || [llength $failed_jobs] > 0} {
  puts stderr "check-xprop: XPROP FAIL, see $folder/simulation_*.log"
  exit 1
}
puts "XPROP PASS"
