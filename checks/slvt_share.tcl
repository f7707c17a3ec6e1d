package require json
source [file dirname [info script]]/netlist.tcl

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh checks/slvt_share.tcl NETLIST"
  exit 2
}
if {[catch {read_netlist [lindex $argv 0]} message]} {
  puts stderr "check-slvt: $message"
  exit 2
}

set design [file join [file dirname [info script]] .. design.json]
set channel [open $design]
set macros [dict get [json::json2dict [read $channel]] macros]
close $channel

# Taps, fillers and decaps carry no logic and are left out of the count.
# Spare cells (spare_*) serve no function until a fix uses them, so they are
# counted apart, and the share is judged without them.
set cells 0
set slvt 0
set spare_cells 0
set spare_slvt 0
foreach inst [array names cell] {
  set master $cell($inst)
  if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_} $master]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    if {[string match spare_* $inst]} {
      incr spare_cells
      incr spare_slvt [expr {$flavour eq "SL"}]
      continue
    }
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  } elseif {$master ni $macros} {
    puts stderr "check-slvt: $inst is a $master, neither a cell of the kit nor a macro of the design"
    exit 2
  }
}
if {$cells == 0} {
  puts stderr "check-slvt: no cell of the kit in the netlist"
  exit 2
}

set limit 35.0
set percent [expr {100.0 * $slvt / $cells}]
puts [format "spare cells: %d (spare_*), %d of them SLVT, left out of the %d cells counted (%.1f%% SLVT with them)" \
  $spare_cells $spare_slvt $cells [expr {100.0 * ($slvt + $spare_slvt) / ($cells + $spare_cells)}]]
puts [format "slvt_percent %.1f" $percent]
if {$percent > $limit} {
  puts stderr [format "check-slvt: %d of %d cells are SLVT, above the limit of %.0f%%" $slvt $cells $limit]
  exit 1
}
