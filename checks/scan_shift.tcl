set here [file dirname [file normalize [info script]]]
source $here/netlist.tcl
source $here/simulation.tcl

if {[llength $argv] != 2} {
  puts stderr "usage: SIMULATE=COMMAND tclsh checks/scan_shift.tcl NETLIST FOLDER"
  exit 2
}
lassign $argv netlist folder
set netlist [file normalize $netlist]
file mkdir $folder

if {[catch {read_netlist $netlist} cells]} {
  puts stderr "check-scan: $cells"
  exit 2
}

# Spare flops that a metal fix uses are named in its list of used spares (SCAN_USED_SPARES, one
# cell, pin and net a line); each must be clocked and on a chain, and every other spare stays idle.
set used_list ""
if {[info exists ::env(SCAN_USED_SPARES)]} {
  set used_list $::env(SCAN_USED_SPARES)
}
set used {}
if {$used_list ne ""} {
  if {[catch {open $used_list} channel]} {
    puts stderr "check-scan: $channel"
    exit 2
  }
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} continue
    if {[llength $words] != 3} {
      puts stderr "check-scan: $used_list:$number: cannot parse: [string trim $line]"
      exit 2
    }
    set name [lindex $words 0]
    if {![regexp {^spare_\d+_\d+_} $name] || [lsearch -exact $used $name] >= 0} continue
    if {![info exists cell($name)]} {
      puts stderr "check-scan: $used_list names $name, which the netlist lacks"
      exit 1
    }
    if {[regexp {^(DFF|SDF)} $cell($name)]} {
      lappend used $name
    }
  }
  close $channel
}

# Scan loads of a net: the SI pins and scan_out ports that it reaches through
# buffers, inverters and assignments, each with the inversions on the way.
proc scan_loads {net inversions depth} {
  global net_pins cell pin_net assign_loads
  set found {}
  if {$depth > 50} {
    return $found
  }
  if {[regexp {^scan_out\[\d+\]$} $net]} {
    lappend found [list port $net $inversions]
  }
  if {[info exists assign_loads($net)]} {
    foreach target $assign_loads($net) {
      lappend found {*}[scan_loads $target $inversions [expr {$depth + 1}]]
    }
  }
  if {![info exists net_pins($net)]} {
    return $found
  }
  foreach pair $net_pins($net) {
    lassign $pair inst pin
    set master $cell($inst)
    if {$pin eq "SI" && [string match SDF* $master]} {
      lappend found [list flop $inst $inversions]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master] && [info exists pin_net($inst,Y)]} {
      set inverting [regexp {^(INV|CKINV)} $master]
      lappend found {*}[scan_loads $pin_net($inst,Y) [expr {$inversions + $inverting}] [expr {$depth + 1}]]
    }
  }
  return $found
}

if {![info exists port_width(scan_in)] || ![info exists port_width(scan_out)] ||
    $port_width(scan_in) != $port_width(scan_out)} {
  puts stderr "check-scan: the netlist has no scan_in and scan_out ports of one width"
  exit 1
}

# chains from the netlist
# Every scan flop has only QN, so each one inverts, and so does every
# inverter between two of them.
set lengths {}
set inverts {}
set on_chains 0
for {set chain 0} {$chain < $port_width(scan_in)} {incr chain} {
  set net "scan_in\[$chain\]"
  set flops 0
  set inversions 0
  while {1} {
    set loads [scan_loads $net 0 0]
    if {[llength $loads] != 1} {
      puts stderr "check-scan: chain $chain has [llength $loads] scan loads after $flops flops, on $net"
      exit 1
    }
    lassign [lindex $loads 0] kind name path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        puts stderr "check-scan: chain $chain ends on $name"
        exit 1
      }
      break
    }
    if {[string match spare_* $name] && [info exists pin_net($name,CLK)] && [tied_low $pin_net($name,CLK)]} {
      puts stderr "check-scan: chain $chain runs through the spare flop $name, whose clock is tied low"
      exit 1
    }
    set chained($name) $chain
    incr flops
    incr inversions
    if {$flops > $cells} {
      puts stderr "check-scan: chain $chain loops"
      exit 1
    }
    if {![info exists pin_net($name,QN)]} {
      puts stderr "check-scan: chain $chain stops at $name, whose QN is open"
      exit 1
    }
    set net $pin_net($name,QN)
  }
  if {$flops == 0} {
    puts stderr "check-scan: chain $chain holds no flop"
    exit 1
  }
  lappend lengths $flops
  lappend inverts [expr {$inversions % 2}]
  incr on_chains $flops
}
set chains [llength $lengths]
if {$chains == 0} {
  puts stderr "check-scan: the netlist has no scan chain"
  exit 1
}

# Idle spare flops stay off the chains until a fix uses them, so they are left
# out of the count. Every other scan flop must be on a chain.
if {[catch idle_spare_flops spares]} {
  puts stderr "check-scan: $spares"
  exit 1
}
foreach inst $spares {
  set spare($inst) 1
}
foreach inst $used {
  if {[info exists spare($inst)]} {
    puts stderr "check-scan: $inst is a used spare flop in $used_list, but its clock is tied low"
    exit 1
  }
}
if {$used_list ne ""} {
  foreach inst [lsort [array names cell spare_*]] {
    if {[regexp {^(DFF|SDF)} $cell($inst)] && ![info exists spare($inst)] && [lsearch -exact $used $inst] < 0} {
      puts stderr "check-scan: $inst is clocked, but $used_list does not list it as used"
      exit 1
    }
  }
}
set scan_flops 0
set off_chains {}
foreach inst [lsort [array names cell]] {
  if {![string match SDF* $cell($inst)] || [info exists spare($inst)]} continue
  incr scan_flops
  if {![info exists chained($inst)]} {
    lappend off_chains $inst
  }
}
if {[llength $off_chains] || $on_chains != $scan_flops} {
  puts stderr "check-scan: $on_chains of $scan_flops scan flops on the $chains chains"
  if {[llength $off_chains]} {
    puts stderr "check-scan: [llength $off_chains] on no chain, such as [join [lrange $off_chains 0 4] {, }]"
  }
  exit 1
}
set list [open $folder/spare_flops.txt w]
puts -nonewline $list [join [concat $spares {""}] \n]
close $list
puts "spare flops: [llength $spares] (spare_*, clock tied low, outputs open), left out of the $scan_flops scan flops\
  that the chains must hold, listed in $folder/spare_flops.txt"
if {$used_list ne ""} {
  set placed {}
  foreach inst $used {
    lappend placed "$inst on chain $chained($inst)"
  }
  puts "used spare flops: [llength $used] of $used_list ([join $placed {, }]), counted with the scan flops"
}
puts "scan chains: $chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, [llength [lsearch -all $inverts 1]] inverting"

# chain table and sources for the bench
set package [open $folder/scan_chains_pkg.sv w]
puts $package "package scan_chains_pkg;"
puts $package "  localparam int chain_count = $chains;"
puts $package "  localparam int chain_length \[chain_count\] = '{[join $lengths {, }]};"
puts $package "  localparam bit chain_inverts \[chain_count\] = '{[join $inverts {, }]};"
puts $package "endpackage"
close $package

if {[catch {write_cell_models $folder/cells.v} message]} {
  puts stderr "check-scan: $message"
  exit 2
}
set files [open $folder/files.f w]
puts $files [join [concat $folder/cells.v [lsort [glob $here/../models/*.sv]] $netlist \
  $folder/scan_chains_pkg.sv [file normalize $here/../tests/scan_shift_tb.sv]] \n]
close $files

# shift
if {[catch {run_simulation $folder/simulation.log scan_chains_passed "SCAN PASS"} message]} {
  puts stderr "check-scan: $message"
  exit 1
}
