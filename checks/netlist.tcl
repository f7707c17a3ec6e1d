# output pins of the kit's cells
set kit_outputs {Y QN Q GCLK CON SN H L}

proc net_name {text} {
  set text [string trim $text]
  if {![regexp {^(\\\S+|[A-Za-z_][\w$]*(\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+)$} $text]} {
    error "netlist: cannot read the connection '$text'"
  }
  regsub {\s+\[} $text {[} text
  return $text
}

# Fills cell, pin_net (INST,PIN), net_pins, assign_loads, assign_driver,
# port_direction and port_width. Escaped names keep their backslash, so that they never meet a bit of a bus.
proc read_netlist {path} {
  global cell pin_net net_pins assign_loads assign_driver port_direction port_width
  if {![file readable $path]} {
    error "netlist: cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {(^|\n)\s*//[^\n]*} $text {\1} text

  set modules [regexp -all {(^|\s)module\s} $text]
  if {$modules != 1} {
    error "netlist: $path holds $modules modules, and only a flat netlist of one is read"
  }
  if {![regexp {\sendmodule\s*$} $text]} {
    error "netlist: $path does not end with endmodule"
  }
  regsub {\sendmodule\s*$} $text {} text

  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} continue

    if {[regexp {^module\s} $statement]} continue

    if {[regexp {^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> kind range msb lsb names]} {
      if {$kind ne "wire"} {
        foreach name [split $names ,] {
          set name [string trim $name]
          set port_direction($name) $kind
          set port_width($name) [expr {$range eq "" ? 1 : abs($msb - $lsb) + 1}]
        }
      }
      continue
    }

    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
      set target [net_name $target]
      set source [net_name $source]
      lappend assign_loads($source) $target
      set assign_driver($target) $source
      continue
    }

    if {![regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> master inst body]} {
      error "netlist: cannot read the statement '[string range $statement 0 120]'"
    }
    set cell($inst) $master
    set rest $body
    foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      set rest [string map [list $match ""] $rest]
      set net [string trim $net]
      if {$net eq ""} continue

      # a bus pin as a concatenation, most significant bit first
      if {[regexp {^\{(.*)\}$} $net -> bits]} {
        set bits [split $bits ,]
        set index [llength $bits]
        foreach bit $bits {
          incr index -1
          set bit [net_name $bit]
          set pin_net($inst,$pin\[$index\]) $bit
          lappend net_pins($bit) [list $inst $pin\[$index\]]
        }
        continue
      }

      set net [net_name $net]
      set pin_net($inst,$pin) $net
      lappend net_pins($net) [list $inst $pin]
    }
    if {[string trim $rest " \t\n,"] ne ""} {
      error "netlist: cannot read the connections of $inst"
    }
  }
  return [array size cell]
}

# port name of a net, without its bit, or nothing
proc port_of {net} {
  global port_direction
  regsub {\[\d+\]$} $net {} base
  if {[info exists port_direction($base)]} {
    return $base
  }
  return ""
}

# net held low by a tie cell or a constant
proc tied_low {net} {
  global net_pins cell
  if {[regexp {^1'b0$} $net]} {
    return 1
  }
  if {![info exists net_pins($net)]} {
    return 0
  }
  foreach pair $net_pins($net) {
    lassign $pair inst pin
    if {$pin eq "L" && [string match TIELO* $cell($inst)]} {
      return 1
    }
  }
  return 0
}

# Spare flops are found by name (spare_*). One is idle while its clock is tied
# low, and then it must drive nothing, since it holds an unknown value from
# power-up. A metal fix that uses one gives it a clock, and from then on it
# counts as any other flop.
proc idle_spare_flops {} {
  global cell pin_net net_pins assign_loads
  set idle {}
  foreach inst [lsort [array names cell spare_*]] {
    if {![regexp {^(DFF|SDF)} $cell($inst)]} continue
    if {![info exists pin_net($inst,CLK)] || ![tied_low $pin_net($inst,CLK)]} continue
    foreach pin {Q QN} {
      if {![info exists pin_net($inst,$pin)]} continue
      set net $pin_net($inst,$pin)
      if {[llength $net_pins($net)] > 1 || [info exists assign_loads($net)] || [port_of $net] ne ""} {
        error "spare flop $inst has its clock tied low but drives $net"
      }
    }
    lappend idle $inst
  }
  return $idle
}
