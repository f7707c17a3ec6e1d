source [file dirname [info script]]/netlist.tcl

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh checks/clock_gating.tcl NETLIST"
  exit 2
}
if {[catch {read_netlist [lindex $argv 0]} message]} {
  puts stderr "check-gating: $message"
  exit 2
}

proc constant {net} {
  global net_pins cell
  if {[regexp {^\d+'} $net]} {
    return 1
  }
  foreach pair $net_pins($net) {
    if {[string match TIE* $cell([lindex $pair 0])]} {
      return 1
    }
  }
  return 0
}

# A clock net is followed back through buffers and inverters until it meets
# a clock gate ("gated") or a port ("port NAME"). A gate whose enable is tied
# gates nothing, and anything else on the way stops the check.
proc clock_source {net} {
  global net_pins cell pin_net assign_driver kit_outputs source_of
  set trail {}
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[info exists source_of($net)]} {
      set found $source_of($net)
      break
    }
    lappend trail $net
    if {[port_of $net] ne ""} {
      set found "port [port_of $net]"
      break
    }
    if {[info exists assign_driver($net)]} {
      set net $assign_driver($net)
      continue
    }
    set drivers {}
    if {![info exists net_pins($net)]} {
      error "clock net $net has no driver"
    }
    foreach pair $net_pins($net) {
      if {[lindex $pair 1] in $kit_outputs} {
        lappend drivers [lindex $pair 0]
      }
    }
    if {[llength $drivers] != 1} {
      error "clock net $net has [llength $drivers] drivers"
    }
    set inst [lindex $drivers 0]
    set master $cell($inst)
    if {[string match ICG* $master]} {
      if {[constant $pin_net($inst,ENA)]} {
        error "clock gate $inst has a tied enable"
      }
      set found gated
      break
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master] || ![info exists pin_net($inst,A)]} {
      error "clock net $net comes from $inst, a $master"
    }
    set net $pin_net($inst,A)
  }
  if {![info exists found]} {
    error "clock net $net is over 100 cells from a gate or a port"
  }
  foreach visited $trail {
    set source_of($visited) $found
  }
  return $found
}

# Idle spare flops have no clock to gate, so they are left out of the count.
if {[catch idle_spare_flops spares]} {
  puts stderr "check-gating: $spares"
  exit 2
}
foreach inst $spares {
  set spare($inst) 1
}

set flops 0
set gated 0
set ports {}
foreach inst [array names cell] {
  if {![regexp {^(DFF|SDF)\w*_ASAP7_75t_} $cell($inst)] || [info exists spare($inst)]} continue
  incr flops
  if {![info exists pin_net($inst,CLK)]} {
    puts stderr "check-gating: flop $inst has no clock"
    exit 2
  }
  if {[catch {clock_source $pin_net($inst,CLK)} source]} {
    puts stderr "check-gating: $source"
    exit 2
  }
  if {$source eq "gated"} {
    incr gated
  } else {
    dict incr ports [lindex $source 1]
  }
}
if {$flops == 0} {
  puts stderr "check-gating: no flop in the netlist"
  exit 2
}

set limit 90.0
set percent [expr {100.0 * $gated / $flops}]
puts "spare flops: [llength $spares] (spare_*, clock tied low, outputs open), left out of the $flops flops counted"
puts [format "gated_flop_percent %.1f" $percent]
if {$percent < $limit} {
  puts stderr [format "check-gating: %d of %d flops behind a clock gate, below the limit of %.0f%%, ungated on %s" \
    $gated $flops $limit $ports]
  exit 1
}
