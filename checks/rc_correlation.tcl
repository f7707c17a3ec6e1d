source [file dirname [info script]]/timer.tcl

set layout [input_file check-correlation LAYOUT]
set spef [input_file check-correlation SPEF]
set sdc [input_file check-correlation SDC]
set rc [input_file check-correlation RC]
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "placement"}]
if {$estimate ni {placement global_routing}} {
  stop check-correlation "ESTIMATE is placement or global_routing, not $estimate"
}
set paths 1000
set tolerance 0.05
set share 0.90

lassign [routing_layers] signal_layers clock_layers

read_corners ss
read_layout $layout
read_parasitics $spef ss
read_constraints $sdc 1

# data path delays, from the startpoint on, without clock latency or port delay
proc data_paths {text} {
  set found {}
  set starts {}
  foreach match [regexp -all -inline -indices {Startpoint: } $text] {
    lappend starts [lindex $match 0]
  }
  lappend starts [string length $text]
  for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    set path [string range $text [lindex $starts $i] [expr {[lindex $starts [expr {$i + 1}]] - 1}]]
    set start ""
    set first ""
    set end ""
    set arrival ""
    set slack ""
    set spare 0
    foreach line [split $path \n] {
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> - time pin]} {
        if {$start eq ""} {
          set start $time
        }
        if {[string match spare_* $pin]} {
          set spare 1
        }
        if {$first eq "" && [regexp {\s\(\S+\)\s*$} $line]} {
          set first $pin
        }
        set end $pin
      } elseif {[regexp {^\s+(-?[0-9.]+)\s+data arrival time} $line -> time]} {
        set arrival $time
        break
      }
    }
    regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $path -> slack
    if {$start eq "" || $first eq "" || $arrival eq "" || $slack eq ""} {
      error "cannot read the path [string range $path 0 200]"
    }
    lappend found [list $end [expr {$arrival - $start}] $slack $first $spare]
  }
  return $found
}

# worst setup paths on extracted wires, one for each endpoint
with_output_to_variable text [list report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
  -format full -digits 3]
if {[catch {data_paths $text} found]} {
  stop check-correlation $found
}
set worst [lrange [lsort -real -index 2 $found] 0 [expr {$paths - 1}]]
if {[llength $worst] < $paths} {
  stop check-correlation "only [llength $worst] setup paths are timed"
}
say "spare cells: [llength [get_cells -quiet spare_*]] (spare_*), on [llength [lsearch -all -index 4 $worst 1]] of the $paths paths"

# the same endpoints on the flow's own estimate
source $rc
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$estimate eq "global_routing"} {
  set_global_routing_layer_adjustment $signal_layers 0.25
  global_route
}
estimate_parasitics -$estimate

set within 0
set ratios {}
foreach entry $worst {
  lassign $entry endpoint extracted - startpoint
  set target [get_pins -quiet $endpoint]
  if {![llength $target]} {
    set target [get_ports -quiet $endpoint]
  }
  if {[llength $target] != 1} {
    stop check-correlation "cannot find the endpoint $endpoint"
  }
  # An end that a crossing also reaches has a path in two groups, so the
  # estimate is asked for the path from the same start.
  set origin [get_pins -quiet $startpoint]
  if {![llength $origin]} {
    set origin [get_ports -quiet $startpoint]
  }
  if {[llength $origin] != 1} {
    stop check-correlation "cannot find the startpoint $startpoint"
  }
  with_output_to_variable text [list report_checks -path_delay max -from $origin -to $target -format full -digits 3]
  if {[catch {data_paths $text} again] || [llength $again] != 1} {
    stop check-correlation "no estimated path to $endpoint"
  }
  set estimated [lindex $again 0 1]
  if {$extracted <= 0} {
    stop check-correlation "the path to $endpoint has no delay"
  }
  set ratio [expr {$estimated / $extracted - 1.0}]
  lappend ratios $ratio
  if {abs($ratio) <= $tolerance} {
    incr within
  }
}

set ratios [lsort -real $ratios]
say "correlation_within_5_percent $within of $paths"
say [format "%s estimate against extracted data path delay: median %+.1f%%, tenth percentile %+.1f%%, ninetieth %+.1f%%" \
  [string map {_ " "} $estimate] [expr {100 * [lindex $ratios [expr {$paths / 2}]]}] \
  [expr {100 * [lindex $ratios [expr {$paths / 10}]]}] [expr {100 * [lindex $ratios [expr {9 * $paths / 10}]]}]]
if {$within < $share * $paths} {
  stop check-correlation [format "%d of %d paths within %.0f%%, under %.0f%%" $within $paths \
    [expr {100 * $tolerance}] [expr {100 * $share}]] 1
}
