if {[llength $argv] != 4} {
  puts stderr "usage: tclsh tests/corrupt.tcl SOURCE TARGET PATTERN REPLACEMENT"
  exit 2
}
lassign $argv source target pattern replacement

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set index [lsearch -regexp $lines $pattern]
if {$index < 0} {
  puts stderr "corrupt: no line of $source matches $pattern"
  exit 1
}
set line [lindex $lines $index]
regsub $pattern $line $replacement changed
lset lines $index $changed
puts "corrupt: line [expr {$index + 1}] of [file tail $source]: '[string trim $line]' becomes '[string trim $changed]'"

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel [join $lines \n]
close $channel
