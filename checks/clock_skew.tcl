source [file dirname [info script]]/timer.tcl

set layout [input_file check-skew LAYOUT]
set spef [input_file check-skew SPEF]
set sdc [input_file check-skew SDC]
set corners {ss tt ff}
set limit 80.0

read_corners $corners
read_layout $layout
read_parasitics $spef $corners
read_constraints $sdc 1

# sinks of each clock
# Clock gates are no sinks, only the registers behind them.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[llength [all_registers -fall_clock $name -edge_triggered]]} {
    stop check-skew "$name clocks registers on its falling edge, which this check does not time"
  }
  set sinks($name) [all_registers -rise_clock $name -edge_triggered -clock_pins]
}

set macro_pins 0
foreach inst [macro_instances] {
  set found 0
  set master [get_property [get_cells $inst] ref_name]
  set names {}
  foreach lib_pin [get_lib_pins */$master/*] {
    if {[get_property $lib_pin is_clock]} {
      lappend names [get_property $lib_pin name]
    }
  }
  foreach name [lsort -unique $names] {
    set pin [get_pins $inst/$name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      stop check-skew "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    lappend sinks([get_name [lindex $clocks 0]]) $pin
    incr found
  }
  if {!$found} {
    stop check-skew "macro $inst has no clock pin"
  }
  incr macro_pins $found
}
foreach name [array names sinks] {
  if {![llength $sinks($name)]} {
    stop check-skew "$name reaches no register or macro"
  }
}

# A spare flop is a sink only once a fix gives it a clock.
set spares [spare_summary]
set spare_sinks 0
foreach name [array names sinks] {
  foreach pin $sinks($name) {
    if {[string match spare_* [get_full_name $pin]]} {
      incr spare_sinks
    }
  }
}
say "spare cells: [dict get $spares cells] (spare_*), [dict get $spares flops] flops, $spare_sinks of them among the sinks"

# mid arrival of the rising edge, as sign-off takes it
proc mid_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set pattern [format {\(%s \^\) r ([-0-9.]+|---):([-0-9.]+|---) f ([-0-9.]+|---):([-0-9.]+|---)} $clock]
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    error "no arrival of the rising edge of $clock at [get_full_name $pin]"
  }
  set times {}
  foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
    if {$early ne "---"} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $times] != 1} {
    error "the rising edge of $clock reaches [get_full_name $pin] with [llength $times] senses"
  }
  return [lindex $times 0]
}

set over {}
foreach corner $corners {
  foreach name [lsort [array names sinks]] {
    set earliest ""
    set latest ""
    foreach pin $sinks($name) {
      if {[catch {mid_arrival $pin $name $corner} arrival]} {
        stop check-skew $arrival
      }
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
      }
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
      }
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    say [format "skew_ps %s %s %.1f" $name [string toupper $corner] $skew]
    if {$skew > $limit} {
      lappend over [format "%s %s %.1f ps, from %s at %.1f to %s at %.1f" $name [string toupper $corner] $skew \
        [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0]]
    }
  }
}
puts "[llength [array names sinks]] clocks, $macro_pins macro clock pins among the sinks"

if {[llength $over]} {
  stop check-skew "over the limit of [format %.0f $limit] ps: [join $over {; }]" 1
}
