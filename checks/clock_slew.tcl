source [file dirname [info script]]/timer.tcl

set sdc [input_file check-clock-slew SDC]
set mode [file rootname [file tail $sdc]]
set corners {ss tt ff}

# clock-path limits of the SDC and the files that it sources
# A limit on clocks without a path kind covers the clock path too.
proc scan_limits {path} {
  set channel [open $path]
  set text [string map {"\\\n" " "} [read $channel]]
  close $channel
  set limits {}
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {[string match #* $line]} continue
    regsub {\s*;?\s*#.*$} $line {} line
    if {[regexp {^source\s+(\S+)$} $line -> sourced]} {
      if {[string match {*[$[]*} $sourced] || ![file readable $sourced]} {
        stop check-clock-slew "$path line $number: cannot follow 'source $sourced'"
      }
      lappend limits {*}[scan_limits $sourced]
      continue
    }
    if {![regexp {^set_max_transition\s} $line]} {
      if {[string match *set_max_transition* $line]} {
        stop check-clock-slew "$path line $number: set_max_transition is read only as a command of its own"
      }
      continue
    }
    if {[regexp {\[(current_design|get_ports|get_pins|all_inputs|all_outputs)\M} $line]} continue
    if {![regexp {^set_max_transition((?:\s+-(?:clock_path|data_path|rise|fall))*)\s+([0-9]+(?:\.[0-9]+)?)\s+\[(get_clocks|all_clocks)\s*([^][$]*)\]$} \
        $line -> options value command names]} {
      stop check-clock-slew "$path line $number: cannot read '$line'"
    }
    if {[string match *-data_path* $options] && ![string match *-clock_path* $options]} continue
    set edges {}
    foreach edge {rise fall} {
      if {[string match *-$edge* $options]} {
        lappend edges $edge
      }
    }
    if {![llength $edges]} {
      set edges {rise fall}
    }
    lappend limits [list $command [string trim $names "{} \t"] $edges $value "$path line $number"]
  }
  return $limits
}

set limits [scan_limits $sdc]

# Status 3 tells make that this mode has nothing to measure.
if {![llength $limits]} {
  say "check-clock-slew: $sdc sets no clock-path slew limit (set_max_transition -clock_path), so no slew is measured"
  exit 3
}

set layout [input_file check-clock-slew LAYOUT]
set spef [input_file check-clock-slew SPEF]
read_corners $corners
read_layout $layout
read_parasitics $spef $corners
read_constraints $sdc 1

# limit of each clock and edge, the tightest where several apply
foreach entry $limits {
  lassign $entry command names edges value place
  set clocks [expr {$command eq "all_clocks" ? [all_clocks] : [get_clocks -quiet $names]}]
  if {![llength $clocks]} {
    stop check-clock-slew "$place names no clock"
  }
  foreach clock $clocks {
    foreach edge $edges {
      set key [get_name $clock],$edge
      if {![info exists limit($key)] || $value < $limit($key)} {
        set limit($key) $value
      }
    }
  }
}

# pins of each clock's network
proc network_pins {clock} {
  set found {}
  set todo {}
  foreach source [get_property $clock sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      stop check-clock-slew "[get_name $clock] has no net at [get_full_name $source]"
    }
    lappend todo [$bterm getNet]
  }
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set name [$inst getName]/[[$output getMTerm] getName]
        if {[llength [get_property [get_pins $name] clocks]]} {
          lappend found $name
          lappend todo [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set network {}
foreach clock [all_clocks] {
  foreach name [network_pins $clock] {
    dict lappend network $name [get_name $clock]
  }
}
if {![dict size $network]} {
  stop check-clock-slew "no pin carries a clock"
}
set spare_pins [llength [lsearch -all -glob [dict keys $network] spare_*]]
say "spare cells: [llength [get_cells -quiet spare_*]] (spare_*), $spare_pins of their pins in the clock networks"

set over {}
foreach corner $corners {
  foreach clock [all_clocks] {
    set worst([get_name $clock]) {0 ""}
  }
  dict for {name clocks} $network {
    with_output_to_variable text [list report_slews -scenes $corner -digits 3 [get_pins $name]]
    if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> - rise - fall]} {
      stop check-clock-slew "no slew at $name: [string trim $text]"
    }
    foreach clock $clocks {
      foreach edge {rise fall} {
        set slew [set $edge]
        if {$slew > [lindex $worst($clock) 0]} {
          set worst($clock) [list $slew $name]
        }
        if {[info exists limit($clock,$edge)] && $slew > $limit($clock,$edge)} {
          dict set over $name [format "%s %s %s %.1f ps over %.1f" [string toupper $corner] $clock $edge $slew $limit($clock,$edge)]
        }
      }
    }
  }
  foreach name [lsort [array names worst]] {
    set bound [lsort -real [lmap edge {rise fall} {expr {[info exists limit($name,$edge)] ? $limit($name,$edge) : 1e9}}]]
    say [format "clock_slew_ps %s %s %s %.1f limit %s" $mode $name [string toupper $corner] [lindex $worst($name) 0] \
      [expr {[lindex $bound 0] < 1e9 ? [format %.1f [lindex $bound 0]] : "none"}]]
  }
}
puts "[dict size $network] pins in the clock networks"

if {[dict size $over]} {
  set first [lindex [dict keys $over] 0]
  stop check-clock-slew "[dict size $over] pins of the clock networks over their limit, such as $first ([dict get $over $first])" 1
}
