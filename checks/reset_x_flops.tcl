set here [file dirname [file normalize [info script]]]
source $here/netlist.tcl

if {[llength $argv] < 2} {
  puts stderr "usage: tclsh checks/reset_x_flops.tcl FOLDER SOURCE..."
  exit 2
}
set folder [lindex $argv 0]
set sources [lrange $argv 1 end]

# The data synchronizers are the instances of sge_sync and sge_sync_clear,
# whose registers are stage1 and stage2. The reset synchronizers are left out.
set synchronizer_modules {sge_sync sge_sync_clear}
set synchronizer_pattern {\.u_\w*sync\.stage[12](\[\d+\])?\$}

# one task a single reset, in a file that the testbench includes
proc write_task {path comment statements} {
  set channel [open $path w]
  puts $channel "// $comment"
  puts $channel "task automatic set_unknown();"
  foreach statement $statements {
    puts $channel "  $statement"
  }
  puts $channel "endtask"
  close $channel
}

# A clock pin is followed back through buffers, inverters and clock gates to
# a port.
proc clock_port {net} {
  global net_pins cell pin_net assign_driver kit_outputs port_of_net
  set trail {}
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[info exists port_of_net($net)]} {
      set port $port_of_net($net)
      break
    }
    lappend trail $net
    if {[port_of $net] ne ""} {
      set port [port_of $net]
      break
    }
    if {[info exists assign_driver($net)]} {
      set net $assign_driver($net)
      continue
    }
    set drivers {}
    if {[info exists net_pins($net)]} {
      foreach pair $net_pins($net) {
        if {[lindex $pair 1] in $kit_outputs} {
          lappend drivers [lindex $pair 0]
        }
      }
    }
    if {[llength $drivers] != 1} {
      error "clock net $net has [llength $drivers] drivers"
    }
    set inst [lindex $drivers 0]
    set master $cell($inst)
    if {[string match ICG* $master]} {
      set net $pin_net($inst,CLK)
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && [info exists pin_net($inst,A)]} {
      set net $pin_net($inst,A)
    } else {
      error "clock net $net comes from $inst, a $master"
    }
  }
  if {![info exists port]} {
    error "clock net $net is over 100 cells from a port"
  }
  foreach visited $trail {
    set port_of_net($visited) $port
  }
  return $port
}

# netlist: every flop by the port of its clock
if {[llength $sources] == 1 && [file extension [lindex $sources 0]] eq ".v"} {
  set netlist [lindex $sources 0]
  if {[catch {read_netlist $netlist} message]} {
    puts stderr $message
    exit 1
  }
  set flops(core_clk) {}
  set flops(mc_clk) {}
  set synchronizers {}
  set asynchronous 0

  # Idle spare flops have no clock, so no reset reaches them either. They
  # hold an unknown value from power-up that nothing reads, and are left out.
  if {[catch idle_spare_flops spares]} {
    puts stderr $spares
    exit 1
  }
  foreach inst $spares {
    set spare($inst) 1
  }

  foreach inst [lsort [array names cell]] {
    set master $cell($inst)
    if {![regexp {^(DFF|SDF)} $master] || [info exists spare($inst)]} continue

    # flops with an asynchronous reset or set are the reset synchronizers,
    # which only their own reset input sets
    if {[info exists pin_net($inst,RESETN)] || [info exists pin_net($inst,SETN)]} {
      incr asynchronous
      continue
    }
    if {[catch {clock_port $pin_net($inst,CLK)} port]} {
      puts stderr "$inst: $port"
      exit 1
    }
    if {![info exists flops($port)]} {
      puts stderr "$inst is clocked from the port $port"
      exit 1
    }
    # The kit's flop primitive turns unknown at any change of its notifier,
    # so the notifier is toggled.
    set toggle "dut.$inst .notifier = dut.$inst .notifier !== 1'b1;"
    if {[regexp $synchronizer_pattern $inst]} {
      lappend synchronizers $toggle
    } else {
      lappend flops($port) $toggle
    }
  }
  foreach {name list} [list "core_clk flops" $flops(core_clk) "mc_clk flops" $flops(mc_clk) synchronizer $synchronizers] {
    if {[llength $list] == 0} {
      puts stderr "no $name in $netlist"
      exit 1
    }
  }
  set name [file tail $netlist]
  write_task $folder/reset_x_core.svh "$name: [llength $flops(core_clk)] core_clk flops and [llength $synchronizers] synchronizer flops" \
    [concat $flops(core_clk) $synchronizers]
  write_task $folder/reset_x_mc.svh "$name: [llength $flops(mc_clk)] mc_clk flops and [llength $synchronizers] synchronizer flops" \
    [concat $flops(mc_clk) $synchronizers]
  puts "flops: [llength $flops(core_clk)] core_clk, [llength $flops(mc_clk)] mc_clk, [llength $synchronizers] in synchronizers,\
    $asynchronous with an asynchronous reset left as they are"
  puts "spare flops: [llength $spares] (spare_*), left out: clock tied low and outputs open, so each holds an unknown\
    value from power-up that no output reads"
  exit 0
}

# RTL: the synchronizers by their hierarchical names, found from the top
foreach source $sources {
  set channel [open $source]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  foreach {match name body} [regexp -all -inline {\mmodule\s+(\w+)(.*?)\mendmodule\M} $text] {
    set module_text($name) $body
  }
}
if {![info exists module_text(sge)]} {
  puts stderr "the sources hold no module sge"
  exit 1
}
proc instances {module} {
  global module_text
  set found {}
  foreach {match child name} [regexp -all -inline {\m(\w+)\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $module_text($module)] {
    if {[info exists module_text($child)] || $child in $::synchronizer_modules} {
      lappend found $child $name
    }
  }
  return $found
}
set synchronizers {}
set pending [list sge ""]
while {[llength $pending] > 0} {
  set pending [lassign $pending module path]
  foreach {child name} [instances $module] {
    if {$child in $synchronizer_modules} {
      lappend synchronizers $path$name.stage1 $path$name.stage2
    } elseif {[info exists module_text($child)]} {
      lappend pending $child $path$name.
    }
  }
}
if {[llength $synchronizers] == 0} {
  puts stderr "the RTL holds no instance of $synchronizer_modules"
  exit 1
}
set statements [lmap register $synchronizers {string cat "dut.$register = 'x;"}]
foreach domain {core mc} {
  write_task $folder/reset_x_$domain.svh "RTL: [llength $synchronizers] synchronizer registers" $statements
}
puts "flops: [llength $synchronizers] synchronizer registers in RTL, where the domains' other registers are not listed"
