source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

# corners
# Setup is repaired at SS and hold at SS and FF, in one session.
define_corners ss ff
foreach lib $::env(SS_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $results_dir/6_place.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
source $::env(MARGINS_TCL)
set setup_margin $stage_setup_margin(cts)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro clock pins
# The tree builder gives SRAMs on a shared clock net a tree of their own,
# clocked well before the registers beside them, which costs hold buffers at
# every macro input. Those clock pins come off before the tree is built and are
# hung on it afterwards. A gate that clocks one macro alone keeps it, and the
# builder balances that gate with the registers.
proc clock_pins_of {master} {
  set names {}
  foreach lib_pin [get_lib_pins */[$master getName]/*] {
    if {[get_property $lib_pin is_clock]} {
      lappend names [get_property $lib_pin name]
    }
  }
  return [lsort -unique $names]
}

set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach name [clock_pins_of $master] {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 2} continue
    lappend macro_clocks [list $iterm $net]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off shared clock nets"

# trees
# The skew bound and any options of the tree builder's own come from CTS_ARGS.
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis {*}$cts_args
estimate_parasitics -placement

# hanging the macros
# Each macro clock pin gets a buffer of its own beside it, fed from the net of
# the tree below its old net whose arrival, with the buffer, comes nearest to
# the mean arrival at the registers of that clock. The nets are tried in that
# order and the best of the first few is kept, as measured.
# the first output or input pin of a cell or a net
proc output_of {object} {
  foreach iterm [$object getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {object} {
  foreach iterm [$object getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# nets below a net through buffers and inverters alone, of the same polarity
proc tree_nets {net} {
  set found {}
  set todo [list $net 0]
  while {[llength $todo]} {
    set todo [lassign $todo current inverted]
    if {!$inverted && [output_of $current] ne "NULL"} {
      lappend found $current
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![is_buffer $inst]} continue
      set output [[output_of $inst] getNet]
      if {$output eq "NULL"} continue
      set flips [string match *INV* [[$inst getMaster] getName]]
      lappend todo $output [expr {$inverted ^ $flips}]
    }
  }
  return $found
}

proc area_of {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# A macro clock pin takes 25 fF, about as much as a leaf buffer's registers.
# The buffer is fed only from nets with a driver at least as large as itself,
# which its wire barely slows.
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set corner ss
set tries 10
set hung 0
foreach entry $macro_clocks {
  lassign $entry iterm net
  set macro [$iterm getInst]
  set label [$macro getName]/[[$iterm getMTerm] getName]
  set clock [get_name [lindex [get_property [sta_pin [input_of $net]] clocks] 0]]
  if {![info exists target($clock)]} {
    set arrivals [dict values [register_arrivals $clock $corner]]
    set target($clock) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  lassign [$iterm getAvgXY] - pin_x pin_y

  set ranked {}
  foreach candidate [tree_nets $net] {
    set driver [output_of $candidate]
    set inst [$driver getInst]
    if {[area_of [$inst getMaster]] < [area_of $buffer_master] || [string match macro_clock_* [$candidate getName]]} continue
    set arrival [pin_arrival [sta_pin $driver] $clock $corner]
    if {$arrival eq ""} continue
    lassign [$inst getLocation] x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    lappend ranked [list $candidate $arrival $distance]
  }
  if {![llength $ranked]} {
    $iterm connect $net
    puts "cts: $label back on [$net getName], which has no buffer below it"
    continue
  }

  # The buffer and its net get different names, since a netlist gives both
  # one name space.
  incr hung
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$hung]
  set buffer_net [odb::dbNet_create $block macro_clock_$hung]
  $buffer_net setSigType CLOCK
  [output_of $buffer] connect $buffer_net
  $iterm connect $buffer_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set input [input_of $buffer]

  # A guess of the buffer and wire delay ranks the nets, a measurement decides.
  # Every micron of wire counts as a fifth of a picosecond, so near nets win,
  # and what the new load takes from the other loads of a net counts twice.
  set guess 30.0
  set ranked [lsort -real -index 3 [lmap item $ranked {
    lassign $item candidate arrival distance
    list $candidate $arrival $distance [expr {abs($arrival + $guess + 0.5 * $distance - $target($clock)) + 0.2 * $distance}]
  }]]
  set best ""
  foreach item [lrange $ranked 0 [expr {$tries - 1}]] {
    lassign $item candidate - distance
    set neighbour [sta_pin [input_of $candidate]]
    set before [pin_arrival $neighbour $clock $corner]
    $input connect $candidate
    estimate_parasitics -placement
    set arrival [pin_arrival [sta_pin $iterm] $clock $corner]
    set offset [expr {$arrival - $target($clock)}]
    set score [expr {abs($offset) + 0.2 * $distance + 2.0 * abs([pin_arrival $neighbour $clock $corner] - $before)}]
    if {$best eq "" || $score < [lindex $best 3]} {
      set best [list $candidate $offset $distance $score]
    }
    $input disconnect
  }
  lassign $best candidate offset distance
  $input connect $candidate
  puts [format "cts: %s on %s (%s) fed from %s, %.1f um away, %+.1f ps from the mean at %s" \
    $label $name [$buffer_master getName] [$candidate getName] $distance $offset $corner]
}
detailed_placement

# constraints again
# The port budgets now count from the mean arrival of the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage "before repair" {ss ff} $reports_dir/cts_tree.rpt

# repair
with_scan_enable_free {
  repair_design -slew_margin 10
}
repair_timing -setup
repair_timing -hold -hold_margin $stage_hold_margin(cts)

# port buffers
# Every port that switches meets only buffers or inverters, so that the outside
# sees known loads and drivers. After hold repair a few ports still meet logic
# (a handshake input into a gate, a scan output taken from the last flop of its
# chain), and each gets a buffer of its own at the pin.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffered {}
foreach bterm [bare_ports] {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  set number [llength $buffered]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$number]
  set inner [odb::dbNet_create $block port_net_$number]
  foreach iterm $iterms {
    $iterm connect $inner
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [expr {[$bterm getIoType] eq "INPUT" ? $net : $inner}]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect [expr {[$bterm getIoType] eq "INPUT" ? $inner : $net}]
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend buffered [$bterm getName]
}
puts "cts: buffers put at [llength $buffered] ports: [join $buffered {, }]"

detailed_placement
repair_timing -setup
repair_timing -hold -hold_margin $stage_hold_margin(cts)
detailed_placement
check_placement

# supplies of the new cells
global_connect

write_db $results_dir/7_cts.odb
write_def $results_dir/7_cts.def

# reports
estimate_parasitics -placement
report_stage cts {ss ff} $reports_dir/cts.rpt
report_unit_gates $reports_dir/cts_unit_gates.rpt
report_design_area
with_scan_enable_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/cts_electrical.rpt
}
check_skew $skew_limit
