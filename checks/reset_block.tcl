set here [file dirname [file normalize [info script]]]
source $here/netlist.tcl
source $here/simulation.tcl

if {[llength $argv] < 3} {
  puts stderr "usage: SIMULATE=COMMAND tclsh checks/reset_block.tcl FOLDER NETLIST BENCH_FILE..."
  exit 2
}
set folder [lindex $argv 0]
set sources [lmap source [lrange $argv 1 end] {file normalize $source}]
file mkdir $folder

foreach source $sources {
  if {![file readable $source]} {
    puts stderr "check-reset-block: cannot read $source"
    exit 2
  }
}

# Idle spare flops stay unknown through the whole run, since their clock is
# tied low, so one that drives a net stops the check.
if {[catch {read_netlist [lindex $sources 0]} message]} {
  puts stderr "check-reset-block: $message"
  exit 2
}
if {[catch idle_spare_flops spares]} {
  puts stderr "check-reset-block: $spares"
  exit 1
}
puts "spare flops: [llength $spares] (spare_*), clock tied low and outputs open, so each holds an unknown value\
  from power-up that no output reads"

if {[catch {write_cell_models $folder/cells.v} message]} {
  puts stderr "check-reset-block: $message"
  exit 2
}

# The netlist starts unknown, as the simulator starts it, so the bench's
# power-up releases both resets with every synchronizer unknown.
set files [open $folder/files.f w]
puts $files [join [concat $folder/cells.v [lsort [glob $here/../models/*.sv]] $sources] \n]
close $files

if {[catch {run_simulation $folder/simulation.log "blocks checked" "BENCH PASS"} message]} {
  puts stderr "check-reset-block: $message"
  exit 1
}
