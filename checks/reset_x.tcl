set here [file dirname [file normalize [info script]]]
source $here/simulation.tcl

if {[llength $argv] < 2} {
  puts stderr "usage: SIMULATE=COMMAND tclsh checks/reset_x.tcl FOLDER SOURCE..."
  exit 2
}
set folder [lindex $argv 0]
set sources [lmap source [lrange $argv 1 end] {file normalize $source}]
file mkdir $folder

# The design comes as its RTL or as a netlist, and both need the cell models,
# since the RTL instantiates the kit's clock gate.
foreach source $sources {
  if {![file readable $source]} {
    puts stderr "check-xprop: cannot read $source"
    exit 2
  }
}
if {[catch {write_cell_models $folder/cells.v} message]} {
  puts stderr "check-xprop: $message"
  exit 2
}
set files [open $folder/files.f w]
puts $files [join [concat $folder/cells.v [lsort [glob $here/../models/*.sv]] $sources \
  [file normalize $here/../tests/reset_x_tb.sv]] \n]
close $files

if {[catch {run_simulation $folder/simulation.log unknown_control_outputs "XPROP PASS"} message]} {
  puts stderr "check-xprop: $message"
  exit 1
}
