set here [file dirname [file normalize [info script]]]

if {[llength $argv] < 5} {
  puts stderr "usage: LAYOUT_TOOL=COMMAND tclsh checks/stage_margins.tcl MARGINS FOLDER SDC SPEF STAGE=FILE ... final=FILE"
  exit 2
}
set arguments [lassign $argv margins folder sdc spef]
file mkdir $folder
if {![info exists ::env(LAYOUT_TOOL)] || $::env(LAYOUT_TOOL) eq ""} {
  puts stderr "check-margins: LAYOUT_TOOL does not name the place-and-route tool"
  exit 2
}

# margins in the order of the file
if {![file readable $margins]} {
  puts stderr "check-margins: cannot read $margins"
  exit 2
}
set channel [open $margins]
set stages {}
foreach line [split [read $channel] \n] {
  if {[regexp {^set stage_setup_margin\((\w+)\) ([0-9.]+)$} $line -> stage value]} {
    dict set stages $stage $value
  } elseif {[string match *stage_setup_margin* $line] && ![string match #* $line]} {
    puts stderr "check-margins: cannot read '$line' in $margins"
    exit 2
  }
}
close $channel
if {![dict size $stages]} {
  puts stderr "check-margins: $margins sets no stage margin"
  exit 2
}

foreach argument $arguments {
  if {![regexp {^(\w+)=(.+)$} $argument -> stage file]} {
    puts stderr "check-margins: '$argument' is not STAGE=FILE"
    exit 2
  }
  set source($stage) $file
}
foreach stage [concat [dict keys $stages] final] {
  if {![info exists source($stage)]} {
    puts stderr "check-margins: no database or netlist for the stage $stage"
    exit 2
  }
  if {![file readable $source($stage)]} {
    puts stderr "check-margins: cannot read $source($stage) for the stage $stage"
    exit 2
  }
}

# worst setup slack of each clock, one session a stage
set clocks {}
foreach stage [concat [dict keys $stages] final] {
  set result $folder/$stage.slack
  set log $folder/$stage.log
  file delete $result
  set ::env(STAGE) $stage
  set ::env(STAGE_FILE) $source($stage)
  set ::env(SDC) $sdc
  set ::env(SPEF) $spef
  set ::env(RESULT) $result
  if {[catch {exec {*}$::env(LAYOUT_TOOL) $here/stage_slack.tcl > $log 2>@1}] || ![file readable $result]} {
    set channel [open $log]
    set reasons [lsearch -all -inline -regexp [split [read $channel] \n] {^(check-margins:|Error)}]
    close $channel
    puts stderr [join $reasons \n]
    puts stderr "check-margins: the $stage stage could not be timed, see $log"
    exit 2
  }
  set channel [open $result]
  foreach line [split [string trim [read $channel]] \n] {
    if {[lindex $line 0] eq "spares"} {
      lassign $line - spare_cells($stage) spare_timed($stage)
      continue
    }
    lassign $line clock value
    if {![string is double -strict $value]} {
      puts stderr "check-margins: cannot read '$line' in $result"
      exit 2
    }
    set slack($stage,$clock) $value
    dict set clocks $clock 1
  }
  close $channel
  if {![info exists spare_cells($stage)]} {
    puts stderr "check-margins: no count of spare cells in $result"
    exit 2
  }
}

# loss of each stage against the final layout
set short {}
dict for {stage margin} $stages {
  foreach clock [dict keys $clocks] {
    if {![info exists slack($stage,$clock)] || ![info exists slack(final,$clock)]} {
      puts stderr "check-margins: no slack of $clock at the $stage stage"
      exit 2
    }
    set loss [expr {$slack($stage,$clock) - $slack(final,$clock)}]
    set verdict [expr {$loss <= $margin ? "ok" : "short"}]
    puts [format "margin_ps %s %s %s loss_ps %.1f %s" $stage $clock $margin $loss $verdict]
    if {$verdict ne "ok"} {
      lappend short [format "%s on %s by %.1f ps" $stage $clock [expr {$loss - $margin}]]
    }
  }
}
set timed [lmap stage [concat [dict keys $stages] final] {expr {$spare_timed($stage) ? $stage : [continue]}}]
puts "spare cells (spare_*) by stage: [join [lmap stage [concat [dict keys $stages] final] {string cat $stage " " $spare_cells($stage)}] {, }],\
  [expr {[llength $timed] ? "on timed paths at [join $timed {, }]" : "on no timed path"}]"
puts "final setup slack in ps: [join [lmap clock [dict keys $clocks] {format {%s %.1f} $clock $slack(final,$clock)}] {, }]"

if {[llength $short]} {
  puts stderr "check-margins: the margin falls short of the loss at [join $short {, }]"
  exit 1
}
