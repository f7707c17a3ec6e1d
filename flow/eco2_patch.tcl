source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

define_corners ss ff
foreach lib $::env(SS_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $::env(START_DB)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(CONES_TCL)
if {![info exists eco_prefix] || ![info exists eco_registers]} {
  error "eco patch: $::env(CONES_TCL) names no prefix or no new registers"
}
set prefix $eco_prefix

# The edits below are routed at the end of this session.
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set combinational [dict create]
foreach name $eco_combinational {
  dict set combinational $name 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_combinational {inst} {
  global combinational
  return [dict exists $combinational [[$inst getMaster] getName]]
}

# nets whose pins change get their wires taken up
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

# leaves of the new cells, by register, macro, cell pin or port name
set leaf_nets [dict create]
set inverters 0
proc leaf_net {spec} {
  global block db leaf_nets inverters prefix
  if {[dict exists $leaf_nets $spec]} {
    return [dict get $leaf_nets $spec]
  }
  set kind [lindex $spec 0]
  if {$kind eq "port"} {
    set bterm [$block findBTerm [lindex $spec 1]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco patch: no port [lindex $spec 1]"
    }
    set net [$bterm getNet]
  } elseif {$kind eq "pin"} {
    lassign $spec - inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "eco patch: no pin $pin_name on $inst_name"
    }
    set net [pin_net [$inst findITerm $pin_name]]
  } elseif {$kind eq "state"} {
    lassign $spec - inst_name wanted
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco patch: register $inst_name is not in the layout"
    }
    if {[$block findInst "${inst_name}_d_inv"] ne "NULL"} {
      error "eco patch: $inst_name stores its value inverted, which this script does not take"
    }
    set iterm [$inst findITerm QN]
    set holds IQN
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm Q]
      set holds IQ
    }
    set net [pin_net $iterm]
    if {$holds ne $wanted} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] ${prefix}_leaf_inv_$inverters]
      set inverted [odb::dbNet_create $block ${prefix}_leaf_net_$inverters]
      incr inverters
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $inverted
      touch $net
      set net $inverted
    }
  } else {
    error "eco patch: a new cell needs a $kind net ($spec), which this script does not make"
  }
  dict set leaf_nets $spec $net
  return $net
}

proc pin_net {iterm} {
  global block prefix
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${prefix}_open_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc spec_net {spec} {
  global block
  if {[lindex $spec 0] eq "made"} {
    set name [lindex $spec 1]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  set net [leaf_net $spec]
  touch $net
  return $net
}

# new registers
# Each becomes the kit's scan flop, which has only QN. A register that
# synthesis mapped with Q would need the scan swap's inverter ahead of D and
# would store its value inverted, so only registers with QN are taken.
set added {}
set registers {}
set index 0
foreach entry $eco_registers {
  lassign $entry name master_name connections reference
  if {![regsub {^DFF([HL])QNx(\d)} $master_name {SDF\1x\2} twin_name]} {
    error "eco patch: new register $name is a $master_name, which has no scan twin with the same output"
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "eco patch: no cell $twin_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco patch: $name is in the layout already"
  }
  set flop [odb::dbInst_create $block $twin $name]
  set output [odb::dbNet_create $block ${prefix}_register_net_$index]
  [$flop findITerm QN] connect $output
  incr index
  lappend added $flop
  lappend registers [list $flop $connections $reference]
}

# new cells
foreach entry $eco_cells {
  lassign $entry name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco patch: no cell $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco patch: $name is in the layout already"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $connections {
    lassign $connection pin spec
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco patch: no pin $pin on $master_name"
    }
    set net [spec_net $spec]
    $iterm connect $net
    touch $net
  }
  lappend added $inst
}

# data inputs of the new registers
foreach register $registers {
  lassign $register flop connections
  foreach connection $connections {
    lassign $connection pin spec
    set iterm [$flop findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco patch: no pin $pin on [[$flop getMaster] getName]"
    }
    set net [spec_net $spec]
    $iterm connect $net
    touch $net
  }
}

# Each changed point and each rewired pin leaves its old net for a new one.
set left {}
set moved 0
proc move_pin {iterm spec} {
  global left moved
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    touch $old_net
    lappend left [$old_net getName]
    $iterm disconnect
  }
  set net [spec_net $spec]
  $iterm connect $net
  touch $net
  incr moved
}

foreach entry $eco_changed {
  lassign $entry inst_name pin_name spec
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "eco patch: no pin $pin_name on changed register $inst_name"
  }
  if {[$block findInst "${inst_name}_d_inv"] ne "NULL"} {
    error "eco patch: $inst_name stores its value inverted, which this script does not take"
  }
  move_pin [$inst findITerm $pin_name] $spec
}
foreach entry $eco_rewired {
  lassign $entry inst_name pin_name spec
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "eco patch: no pin $pin_name on $inst_name to rewire"
  }
  move_pin [$inst findITerm $pin_name] $spec
}
for {set index 0} {$index < $inverters} {incr index} {
  lappend added [$block findInst ${prefix}_leaf_inv_$index]
}
puts "eco patch: [llength $eco_registers] registers added, [llength $eco_changed] changed points and [llength $eco_rewired] rewired pins moved to new nets, [llength $added] cells added"

# dead logic
# A combinational cell whose outputs no longer reach any pin or port is
# removed, and so on back from the nets that the moved pins left.
proc sinkless {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
  }
  return 1
}

set removed_log [open $reports_dir/${prefix}_removed.txt w]
set removed 0
set emptied 0
set stack $left
while {[llength $stack]} {
  set net [$block findNet [lindex $stack end]]
  set stack [lrange $stack 0 end-1]
  if {$net eq "NULL" || [$net isSpecial] || ![sinkless $net]} continue
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {![is_combinational $inst]} continue
    set dead 1
    foreach iterm [output_iterms $inst] {
      if {[$iterm getNet] ne "NULL" && ![sinkless [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead} continue
    puts $removed_log "[$inst getName] [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      set inst_net [$iterm getNet]
      if {$inst_net ne "NULL" && ![$inst_net isSpecial]} {
        touch $inst_net
        lappend stack [$inst_net getName]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    set net [$block findNet [$net getName]]
    if {$net eq "NULL"} continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr emptied
  }
}
close $removed_log
puts "eco patch: $removed cells left driving nothing removed, with $emptied nets"

# place
# Each new cell moves to the weighted mean of the cells that it connects to,
# a net of n pins weighing 1/(n - 1) for each, until the places settle. Nets
# of more than 16 pins are left out, since they would pull every cell on them
# to one point, unless a cell has no other. The registers join their clock,
# scan enable and chain only after this, at the places that their logic gives.
proc neighbours_mean {inst {largest 16}} {
  set sum_x 0.0
  set sum_y 0.0
  set weight 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2 || $pins > $largest} continue
    set share [expr {1.0 / ($pins - 1)}]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      lassign [$other_inst getLocation] x y
      set sum_x [expr {$sum_x + $share * $x}]
      set sum_y [expr {$sum_y + $share * $y}]
      set weight [expr {$weight + $share}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sum_x [expr {$sum_x + $share * [$box xCenter]}]
      set sum_y [expr {$sum_y + $share * [$box yCenter]}]
      set weight [expr {$weight + $share}]
    }
  }
  if {$weight == 0.0} {
    return ""
  }
  return [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
}

remove_fillers
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set mean [neighbours_mean $inst]
    if {$mean eq ""} {
      set mean [neighbours_mean $inst 100000]
    }
    if {$mean ne ""} {
      $inst setLocation {*}$mean
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "eco patch: [$inst getName] connects to no placed cell"
  }
}

# clock roots and domains
# The root of a clock net is found up the tree through buffers and inverters:
# a clock port or a clock gate's output. The domain goes on through clock
# gates to the port.
proc clock_root {net} {
  global root_of
  set trail {}
  while {![info exists root_of($net)]} {
    lappend trail $net
    set driver [driver_of $net]
    if {[llength [$net getBTerms]] || $driver eq ""} {
      set root_of($net) $net
      break
    }
    set inst [$driver getInst]
    set inputs [input_iterms $inst]
    if {![is_combinational $inst] || [llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      set root_of($net) $net
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  foreach visited $trail {
    set root_of($visited) $root_of($net)
  }
  return $root_of($net)
}

proc clock_domain {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set root [clock_root $net]
    set bterms [$root getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $root]
    if {$driver eq ""} break
    set clock [[$driver getInst] findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} break
    set net [$clock getNet]
  }
  return ""
}

proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [lsearch -exact $added $inst] < 0} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    lappend flops $inst
    set flop_root($inst) [clock_root $clock]
    set flop_domain($inst) [clock_domain $clock]
  }
}

# scan links
# A link runs from a flop's QN, through any buffers and inverters, to the SI
# of the next flop of its chain.
proc link_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "QN" && [string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set inputs [input_iterms $inst]
    if {![is_combinational $inst] || [llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# scan loads of a net: SI pins and scan outputs, through buffers and inverters
proc scan_loads {net {depth 0}} {
  set found {}
  if {$depth > 16} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
      continue
    }
    set outputs [output_iterms $inst]
    if {[is_combinational $inst] && [llength [input_iterms $inst]] == 1 && [llength $outputs] == 1 &&
        [[lindex $outputs 0] getNet] ne "NULL"} {
      lappend found {*}[scan_loads [[lindex $outputs 0] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

proc chain_end {net} {
  for {set steps 0} {$steps < 100000} {incr steps} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      return [$load getName]
    }
    set net [[$load findITerm QN] getNet]
  }
  return ""
}

# clock, scan enable and chain of each new register
# The clock pin joins the leaf net of the nearest flop that hangs on the same
# clock root as the register's reference, and the scan enable that flop's
# net. The register then breaks the link of its own domain that it lengthens
# least. Only links between two flops are broken, so no chain gets a new end
# and none can end on a synchronizer's first stage.
set register_log [open $reports_dir/${prefix}_registers.txt w]
foreach register $registers {
  lassign $register flop connections reference
  lassign $reference kind reference_name
  if {$kind eq "register"} {
    set reference_inst [$block findInst $reference_name]
    if {$reference_inst eq "NULL" || [$reference_inst findITerm CLK] eq "NULL"} {
      error "eco patch: the clock reference $reference_name of [$flop getName] is not a register of the layout"
    }
    set root [clock_root [[$reference_inst findITerm CLK] getNet]]
  } elseif {$kind eq "port"} {
    set bterm [$block findBTerm $reference_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco patch: no clock port $reference_name"
    }
    set root [$bterm getNet]
  } else {
    error "eco patch: [$flop getName] has a clock reference of kind $kind"
  }

  set nearest ""
  foreach other $flops {
    if {$flop_root($other) ne $root} continue
    if {$nearest eq "" || [distance $flop $other] < [distance $flop $nearest]} {
      set nearest $other
    }
  }
  if {$nearest eq ""} {
    error "eco patch: no flop of the layout hangs on the clock root [$root getName] of [$flop getName]"
  }
  set clock_net [[$nearest findITerm CLK] getNet]
  set enable_net [[$nearest findITerm SE] getNet]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $enable_net
  touch $clock_net
  touch $enable_net
  set domain $flop_domain($nearest)

  set best ""
  foreach next $flops {
    if {$flop_domain($next) ne $domain} continue
    set scan_net [[$next findITerm SI] getNet]
    if {$scan_net eq "NULL"} continue
    set previous [link_source $scan_net]
    if {$previous eq "" || ![info exists flop_domain($previous)] || $flop_domain($previous) ne $domain} continue
    set cost [expr {[distance $flop $previous] + [distance $flop $next] - [distance $previous $next]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $previous $next $scan_net]
    }
  }
  if {$best eq ""} {
    error "eco patch: no scan link of domain $domain for [$flop getName]"
  }
  lassign $best cost previous next scan_net
  set output [[$flop findITerm QN] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $scan_net
  [$next findITerm SI] connect $output
  touch $scan_net
  touch $output
  lappend flops $flop
  set flop_root($flop) $root
  set flop_domain($flop) $domain

  set chain [chain_end $output]
  if {$chain eq ""} {
    error "eco patch: [$flop getName] reaches no scan output"
  }
  set line [format "%s clock %s (as %s) scan_en %s chain %s after %s before %s, %.1f um longer" [$flop getName] \
    [$clock_net getName] [$nearest getName] [$enable_net getName] $chain [$previous getName] [$next getName] \
    [expr {double($cost) / $dbu}]]
  puts $register_log $line
  puts "eco patch: $line"
}
close $register_log

# supplies of the new cells
global_connect

# legalize the new cells with every start cell locked
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}

proc legalize_new {} {
  global block new_names
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize_new

# slew and load of the touched nets
# Every other net and every cell of the start is held, so that the repair
# buffers and sizes only what the edit wired anew. Setup and hold are
# repaired on extracted wires in the next stage.
set setup_margin 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set before [dict size $new_names]
with_scan_enable_free {
  repair_design -slew_margin 10
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}

# what the repair added joins the new cells and nets
set start_names [dict create]
foreach inst $held_cells {
  dict set start_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_names $name] && ![dict exists $new_names $name]} {
    dict set new_names $name 1
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
puts "eco patch: repair added [expr {[dict size $new_names] - $before}] cells"
legalize_new
global_connect

# route the touched nets
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco patch: wires of $rewired nets taken up, [dict size $touched] nets touched"
global_route -end_incremental
set violations ""
for {set call 0} {$call < 3} {incr call} {
  detailed_route -output_drc $reports_dir/${prefix}_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
  set before $violations
  set violations [violations_in $reports_dir/${prefix}_drc.rpt]
  if {$violations == 0 || ($before ne "" && $violations >= $before)} break
}
puts "eco patch: $violations violations left by the router"

write_db $results_dir/1_patch.odb
set touched_log [open $reports_dir/${prefix}_touched.txt w]
puts $touched_log [join [lsort [dict keys $touched]] \n]
close $touched_log
set new_log [open $reports_dir/${prefix}_new_cells.txt w]
puts $new_log [join [lsort [dict keys $new_names]] \n]
close $new_log
if {$violations} {
  error "eco patch: $violations routing violations, see $reports_dir/${prefix}_drc.rpt"
}
