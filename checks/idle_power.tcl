source [file dirname [info script]]/timer.tcl

set layout [input_file check-idle-power LAYOUT]
set spef [input_file check-idle-power SPEF]
set sdc [input_file check-idle-power SDC]
set activity [input_file check-idle-power ACTIVITY]
set scope power_window_tb/bench/dut
set limit 15.0

# typical corner, as sign-off
read_corners tt
read_layout $layout
read_parasitics $spef tt
read_constraints $sdc 1

# nets of the design's own level in a SAIF file
proc read_saif_nets {path scope} {
  set channel [open $path]
  set tokens [regexp -all -inline {\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+} [read $channel]]
  close $channel
  set stack {}
  set instances {}
  set nets {}
  set duration ""
  set count [llength $tokens]
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    if {$token eq ")"} {
      if {![llength $stack]} {
        error "$path has an unmatched closing parenthesis"
      }
      set top [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[lindex $top 0] eq "INSTANCE"} {
        set instances [lrange $instances 0 end-1]
      } elseif {[lindex $top 0] eq "SIGNAL" && [join $instances /] eq $scope} {
        dict set nets [lindex $top 1] [lindex $top 2]
      }
      continue
    }
    if {$token ne "("} continue
    set head [lindex $tokens [incr i]]
    set parent [lindex $stack end 0]
    if {$head eq "DURATION"} {
      set duration [lindex $tokens [incr i]]
      lappend stack $head
    } elseif {$head eq "INSTANCE"} {
      set name [lindex $tokens [incr i]]
      regsub -all {\\(.)} $name {\1} name
      lappend instances $name
      lappend stack [list INSTANCE]
    } elseif {$parent in {NET PORT}} {
      regsub -all {\\(.)} $head {\1} name
      lappend stack [list SIGNAL $name {}]
    } elseif {$parent eq "SIGNAL"} {
      set value [lindex $tokens [incr i]]
      if {![string is double -strict $value]} {
        error "$path: $head of a signal is '$value'"
      }
      lset stack end 2 [concat [lindex $stack end 2] $head $value]
      lappend stack [list $head]
    } else {
      lappend stack [list $head]
    }
  }
  if {[llength $stack]} {
    error "$path ends inside a group"
  }
  if {$duration eq "" || $duration <= 0} {
    error "$path has no duration"
  }
  if {![dict size $nets]} {
    error "$path has no net under $scope"
  }
  return [list $duration $nets]
}

# pins of the cells and macros, supplies aside
# The open outputs of the spare cells get no activity, and are counted apart.
set all_pins 0
set spare_pins 0
set spare_open 0
foreach inst [[ord::get_db_block] getInsts] {
  set in_spare [string match spare_* [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      incr all_pins
      incr spare_pins $in_spare
      incr spare_open [expr {$in_spare && [$iterm getNet] eq "NULL"}]
    }
  }
}

# The activity of a net is given to all its pins per period of the fastest
# clock, counted in the same file, so that no time unit has to agree.
set reference ""
foreach clock [all_clocks] {
  if {$reference eq "" || [get_property $clock period] < [get_property $reference period]} {
    set reference $clock
  }
}
set reference_port [get_full_name [lindex [get_property $reference sources] 0]]

proc annotate {path} {
  global scope reference reference_port all_pins
  lassign [read_saif_nets $path $scope] duration nets
  if {![dict exists $nets $reference_port]} {
    error "$path has no activity of the clock port $reference_port"
  }
  set clock_toggles [dict get [dict get $nets $reference_port] TC]
  if {$clock_toggles < 2} {
    error "[get_name $reference] does not run in $path"
  }
  set pins 0
  set unknown 0
  dict for {name states} $nets {
    foreach key {T1 TC TX} {
      if {![dict exists $states $key]} {
        error "$path gives $name no $key"
      }
    }
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      error "$path names the net $name, which the layout lacks"
    }
    set targets [get_pins -quiet -of_objects $net]
    if {![llength $targets]} continue
    set_power_activity -pins $targets -clock [get_name $reference] \
      -activity [expr {2.0 * [dict get $states TC] / $clock_toggles}] \
      -duty [expr {double([dict get $states T1]) / $duration}]
    incr pins [llength $targets]
    if {[dict get $states TX] > 0} {
      incr unknown
    }
  }
  if {$pins < 0.95 * $all_pins} {
    error [format "%s gives activity to %d of %d pins, under 95%%" $path $pins $all_pins]
  }
  return [list $pins $unknown]
}

# standard-cell power: all groups but the macros and pads
proc cell_power {} {
  with_output_to_variable text {report_power -digits 6}
  foreach group {Macro Pad Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts($group)] ||
        ![string is double -strict $watts($group)]} {
      error "no $group row in the power report"
    }
  }
  return [expr {1000.0 * ($watts(Total) - $watts(Macro) - $watts(Pad))}]
}

# leakage and total of the spare cells in mW, both inside the standard-cell figure
proc spare_power {spares} {
  if {![llength $spares]} {
    return {0.0 0.0}
  }
  with_output_to_variable text [list report_power -instances $spares -digits 6]
  set leakage 0.0
  set total 0.0
  set rows 0
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(spare_\S+)$} $line -> - - leak sum]} continue
    if {![string is double -strict $leak] || ![string is double -strict $sum]} {
      error "cannot read the power of a spare cell in '$line'"
    }
    set leakage [expr {$leakage + $leak}]
    set total [expr {$total + $sum}]
    incr rows
  }
  if {$rows != [llength $spares]} {
    error "the power report gives $rows of [llength $spares] spare cells"
  }
  return [list [expr {1000.0 * $leakage}] [expr {1000.0 * $total}]]
}
set spares [get_cells -quiet spare_*]

foreach window {load idle} {
  if {[catch {annotate $activity/$window.saif} counts]} {
    stop check-idle-power $counts
  }
  if {[catch cell_power milliwatts($window)]} {
    stop check-idle-power $milliwatts($window)
  }
  if {[catch {spare_power $spares} spare($window)]} {
    stop check-idle-power $spare($window)
  }
  lassign $counts pins unknown
  if {[info exists annotated] && $pins != $annotated} {
    stop check-idle-power "the windows give activity to $annotated and $pins pins"
  }
  set annotated $pins
  puts [format "%s: activity on %d of %d pins, %d nets unknown for a time, standard cells %.3f mW" $window $pins $all_pins $unknown $milliwatts($window)]
}
if {$milliwatts(load) <= 0} {
  stop check-idle-power "no standard-cell power under load"
}

set percent [expr {100.0 * $milliwatts(idle) / $milliwatts(load)}]
say [format "idle_power_percent %.1f" $percent]
say [format "standard cells at TT: %.2f mW under load, %.2f mW idle" $milliwatts(load) $milliwatts(idle)]
say [format "spare cells: %d (spare_*), counted in both standard-cell figures, %d pins of which %d are open outputs without activity" \
  [llength $spares] $spare_pins $spare_open]
say [format "spare_leakage_uw %.3f" [expr {1000.0 * [lindex $spare(idle) 0]}]]
say [format "spare cells at TT: %.3f uW under load and %.3f uW idle, of which leakage %.3f and %.3f uW" \
  [expr {1000.0 * [lindex $spare(load) 1]}] [expr {1000.0 * [lindex $spare(idle) 1]}] \
  [expr {1000.0 * [lindex $spare(load) 0]}] [expr {1000.0 * [lindex $spare(idle) 0]}]]
if {$percent > $limit} {
  stop check-idle-power [format "idle power is %.1f%% of full load, over the limit of %.0f%%" $percent $limit] 1
}
