set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/regions.tcl

# a placed database, or its DEF for tools that can't read the database
if {[info exists ::env(STAGE_DB)]} {
  read_db $::env(STAGE_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(DEF)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]

# outline
verdict aspect [expr {abs($core_width / $core_height - $core_aspect) < 0.01}] \
  [format "core %.2f x %.2f um, %.3f to 1, target %.2f" $core_width $core_height \
    [expr {$core_width / $core_height}] $core_aspect]

# The sizing target is read from the synthesized netlist, with every flop at the
# area of its scan twin, so that repair buffers do not count.
set netlist_area 0.0
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\($} $line -> cell]} continue
  regsub {^DFF([HL])QN?x(\d)} $cell {SDF\1x\2} cell
  set master [$db findMaster $cell]
  if {$master ne "NULL"} {
    set netlist_area [expr {$netlist_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $netlist

# Spare cells (release 1.5) are found by name; their area joins the netlist's,
# and the utilization target of a layout with spares is that release's own.
set spare_area 0.0
set spare_cells 0
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr spare_cells
  set spare_area [expr {$spare_area + [box_area [$inst getBBox]]}]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend spare_flops [$inst getName]
  }
}
if {$spare_cells} {
  puts [format "INFO spare cells: %d, %.1f um2, %d of them scan flops off the chains" $spare_cells $spare_area [llength $spare_flops]]
}
set sized [expr {($netlist_area + $spare_area) / $core_area}]
verdict utilization [expr {abs($sized - $core_utilization) <= 0.005}] \
  [format "netlist with scan flops and macros%s %.1f%% of the core, target %.1f%%" \
    [expr {$spare_cells ? " and spare cells" : ""}] [expr {100 * $sized}] [expr {100 * $core_utilization}]]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
}
puts [format "INFO placed cells %.0f um2, with the macros %.1f%% of the core" $cell_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# macro pin edges
# Every pin of these masters lies on one edge, so the side that they face
# follows from the master and the orientation.
proc pin_side {inst} {
  set master [$inst getMaster]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
  }
  set west [expr {$sum / $count < [$master getWidth] / 2.0}]
  if {[$inst getOrient] in {MY R180}} {
    set west [expr {!$west}]
  }
  return [expr {$west ? "west" : "east"}]
}

set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set run_rams {}
foreach inst $macros {
  set face [dict get $macro_pins_face [[$inst getMaster] getName]]
  set box [$inst getBBox]
  if {$face eq "channel"} {
    lappend run_rams $inst
    set face [expr {([$box xMin] + [$box xMax]) / 2.0 < $core_middle ? "east" : "west"}]
  }
  set side [pin_side $inst]
  verdict "orientation [$inst getName]" [expr {$side eq $face}] "[$inst getOrient], pins face $side, wanted $face"
}

# run buffer cluster
set west_edge {}
set east_edge {}
set cluster_top [$core yMin]
set cluster_bottom [$core yMax]
foreach inst $run_rams {
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2.0 < $core_middle} {
    lappend west_edge [$box xMax]
  } else {
    lappend east_edge [$box xMin]
  }
  set cluster_top [expr {max($cluster_top, [$box yMax])}]
  set cluster_bottom [expr {min($cluster_bottom, [$box yMin])}]
}
set channel_west [tcl::mathfunc::max {*}$west_edge]
set channel_east [tcl::mathfunc::min {*}$east_edge]
set width [microns [expr {$channel_east - $channel_west}]]
verdict "merge channel" [expr {[llength $west_edge] == 2 && [llength $east_edge] == 2 && abs($width - $merge_channel) < 1.0}] \
  [format "%.2f um between the pairs, target %.1f" $width $merge_channel]
set offset [microns [expr {($channel_west + $channel_east) / 2.0 - $core_middle}]]
verdict "cluster centred" [expr {abs($offset) < 1.0}] [format "channel centre %.2f um off the core centre" $offset]
set gap [microns [expr {[$core yMax] - $cluster_top}]]
verdict "cluster at north edge" [expr {$gap < 0.5}] [format "%.2f um below the core top" $gap]

# halos
proc overlap {box x1 y1 x2 y2} {
  set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
  set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

set halo [expr {int(round(($macro_halo - 0.01) * $dbu))}]
set keepouts {}
foreach macro $macros {
  set mbox [$macro getBBox]
  lappend keepouts [list [$macro getName] [expr {[$mbox xMin] - $halo}] [expr {[$mbox yMin] - $halo}] \
                                          [expr {[$mbox xMax] + $halo}] [expr {[$mbox yMax] + $halo}]]
}
set intruders {}
set channel_cells 0.0
set channel_x1 [expr {$channel_west + $halo}]
set channel_x2 [expr {$channel_east - $halo}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  foreach keepout $keepouts {
    lassign $keepout name kx1 ky1 kx2 ky2
    if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
      lappend intruders "[$inst getName] at $name"
    }
  }
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set channel_cells [expr {$channel_cells + [overlap $box $channel_x1 $cluster_bottom $channel_x2 $cluster_top]}]
  }
}
verdict halos [expr {![llength $intruders]}] \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"
set channel_area [expr {double($channel_x2 - $channel_x1) * ($cluster_top - $cluster_bottom)}]

# A routed layout with spares is held to the densities of its start's final
# layout (FLOORPLAN_BASELINE, written by this check with FLOORPLAN_FIGURES)
# plus the spares' cap, and a placed one to the settings' limits.
set baseline {}
if {[info exists ::env(FLOORPLAN_BASELINE)] && $::env(FLOORPLAN_BASELINE) ne ""} {
  set channel [open $::env(FLOORPLAN_BASELINE)]
  foreach line [split [string trim [read $channel]] \n] {
    dict set baseline [lindex $line 0] [lindex $line 1]
  }
  close $channel
  if {![info exists spare_cap]} {
    puts "FAIL baseline: the settings give no spare_cap to add to $::env(FLOORPLAN_BASELINE)"
    exit 1
  }
  foreach name {channel west east band} {
    if {![dict exists $baseline $name]} {
      puts "FAIL baseline: $::env(FLOORPLAN_BASELINE) gives no $name density"
      exit 1
    }
  }
}
set figures_out {}
proc density_verdict {name density limit detail} {
  global baseline spare_cap figures_out
  lappend figures_out "$name $density"
  if {[dict size $baseline]} {
    set limit [expr {[dict get $baseline $name] + $spare_cap}]
    set detail [format "%s, start's final layout %.2f%% and %.0f point for spares" $detail \
      [expr {100 * [dict get $baseline $name]}] [expr {100 * $spare_cap}]]
  }
  verdict "$name density" [expr {$density <= $limit}] [format "%s, limit %.2f%%" $detail [expr {100 * $limit}]]
}
set density [expr {$channel_cells / $channel_area}]
density_verdict channel $density $channel_density_limit [format "%.2f%% of the channel rows" [expr {100 * $density}]]

# regions outside the channel: west and east of the cluster and the south band, each
# as cells over its rows free of macros and halos, where the settings give a limit
if {$region_density_limit ne ""} {
  set run_master [lindex [dict keys [dict filter $macro_pins_face value channel]] 0]
  set figures [region_figures [floorplan_regions $run_master $macro_halo] $macro_halo]
  foreach name {west east band} {
    lassign [dict get $figures $name] cells free
    set density [expr {$free > 0 ? $cells / $free : 1.0}]
    density_verdict $name $density [expr {$free > 0 ? $region_density_limit : -1}] \
      [format "%.0f um2 of cells on %.0f um2 of free rows, %.2f%%" $cells $free [expr {100 * $density}]]
  }
} else {
  puts "INFO region densities outside the channel not checked: the settings give no region_density_limit"
}
if {[info exists ::env(FLOORPLAN_FIGURES)] && $::env(FLOORPLAN_FIGURES) ne ""} {
  set channel [open $::env(FLOORPLAN_FIGURES) w]
  puts $channel [join $figures_out \n]
  close $channel
}

# pins
foreach {ports edge from to} $pin_plan {
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $ports {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    incr count
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    switch $edge {
      left { set on [expr {[$box xMin] == [$die xMin]}]; set share [expr {($y - [$die yMin]) / [$die dy]}] }
      right { set on [expr {[$box xMax] == [$die xMax]}]; set share [expr {($y - [$die yMin]) / [$die dy]}] }
      bottom { set on [expr {[$box yMin] == [$die yMin]}]; set share [expr {($x - [$die xMin]) / [$die dx]}] }
      top { set on [expr {[$box yMax] == [$die yMax]}]; set share [expr {($x - [$die xMin]) / [$die dx]}] }
    }
    if {!$on || $share < $from - 0.001 || $share > $to + 0.001} {
      lappend misplaced $name
    }
  }
  verdict "pins $ports" [expr {$count > 0 && ![llength $misplaced]}] \
    "$count ports, [llength $misplaced] off the $edge edge between $from and $to [lrange $misplaced 0 2]"
}

# routing layers
set limits_file [file dirname $flow_dir]/signoff/sge.limits.toml
if {[info exists ::env(LIMITS_TOML)] && $::env(LIMITS_TOML) ne ""} {
  set limits_file $::env(LIMITS_TOML)
}
set limits [open $limits_file]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer
set signal_top [lindex [split $signal_layers -] end]
set tech [ord::get_db_tech]
verdict "signal layers" [expr {$signal_top eq $top_layer && [lindex [split $clock_layers -] end] eq $top_layer}] \
  "signals $signal_layers, clocks $clock_layers, limit $top_layer"
verdict "supply layers" [expr {[lindex $supply_layers end] eq $top_supply_layer}] \
  "mesh on $supply_layers, limit $top_supply_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict "pins below $top_layer" [expr {![llength $high]}] "[llength $high] signal pins above [lrange $high 0 2]"
set supply_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set supply_shapes [$net getName] [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set meshed 1
foreach net {VDD VSS} {
  foreach layer $supply_layers {
    if {![dict exists $supply_shapes $net $layer]} {
      set meshed 0
    }
  }
}
verdict "power mesh" $meshed "VDD and VSS straps on $supply_layers"

# scan chains
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm is${direction}Signal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set outputs [signal_pins $inst Output]
    set inputs [signal_pins $inst Input]
    if {[llength $inputs] == 1 && [llength $outputs] == 1 && [$inst findITerm CLK] eq "NULL"} {
      lappend found {*}[loads [[lindex $outputs 0] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

proc clock_port {net} {
  global port_of_net
  if {[info exists port_of_net($net)]} {
    return $port_of_net($net)
  }
  set start $net
  set port_of_net($start) ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port_of_net($start) [[lindex $bterms 0] getName]
      break
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set clock [$inst findITerm CLK]
      set inputs [signal_pins $inst Input]
      if {$clock ne "NULL"} {
        set next [$clock getNet]
      } elseif {[llength $inputs] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  return $port_of_net($start)
}

proc driving_flop {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        return $inst
      }
      set inputs [signal_pins $inst Input]
      if {[llength $inputs] != 1} {
        return ""
      }
      set net [[lindex $inputs 0] getNet]
      break
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}

set chain 0
set on_chains 0
set chained_names {}
foreach {clock count} $scan_chains {
  for {set i 0} {$i < $count} {incr i} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set problem ""
    set flops {}
    set domains {}
    if {$scan_in eq "NULL"} {
      set problem "no port scan_in\[$chain\]"
    } else {
      set next [loads [$scan_in getNet]]
      while {1} {
        if {[llength $next] != 1} {
          set problem "[llength $next] scan loads after [llength $flops] flops"
          break
        }
        set load [lindex $next 0]
        set port [string match *dbBTerm $load]
        if {$port && [$load getName] eq "scan_out\[$chain\]"} break
        if {$port} {
          set problem "chain runs into [$load getName]"
          break
        }
        set flop [$load getInst]
        lappend flops $flop
        lappend chained_names [$flop getName]
        dict set domains [clock_port [[$flop findITerm CLK] getNet]] 1
        if {[llength $flops] > $scan_flops} {
          set problem "chain loops"
          break
        }
        set next [loads [[$flop findITerm QN] getNet]]
      }
    }
    if {$problem eq "" && [dict keys $domains] ne [list $clock]} {
      set problem "clocks [dict keys $domains], wanted $clock"
    }
    if {$problem eq "" && [llength $flops]} {
      set last [lindex $flops end]
      set from [driving_flop [[$last findITerm D] getNet]]
      if {$from ne "" && [clock_port [[$from findITerm CLK] getNet]] ne $clock} {
        set problem "ends on [$last getName], a synchronizer first stage"
      }
    }
    incr on_chains [llength $flops]
    verdict "scan chain $chain" [expr {$problem eq "" && [llength $flops] > 0}] \
      "[llength $flops] flops on $clock [expr {$problem eq "" ? "" : "($problem)"}]"
    incr chain
  }
}

# spare flops that a metal fix uses, named in its list (FLOORPLAN_USED_SPARES), belong on the chains
set used_flops {}
if {[info exists ::env(FLOORPLAN_USED_SPARES)] && $::env(FLOORPLAN_USED_SPARES) ne ""} {
  set channel [open $::env(FLOORPLAN_USED_SPARES)]
  foreach line [split [read $channel] \n] {
    set name [lindex [regexp -all -inline {\S+} [lindex [split $line #] 0]] 0]
    if {[lsearch -exact $spare_flops $name] >= 0 && [lsearch -exact $used_flops $name] < 0} {
      lappend used_flops $name
    }
  }
  close $channel
}
set spare_on_chains 0
set used_on_chains 0
foreach name [lsearch -all -inline -glob $chained_names spare_*] {
  if {[lsearch -exact $used_flops $name] >= 0} {
    incr used_on_chains
  } else {
    incr spare_on_chains
  }
}
set detail "$on_chains of $scan_flops scan flops on the $chain chains, $spare_on_chains of [llength $spare_flops] spare flops on them"
if {[llength $used_flops]} {
  set detail "$on_chains of $scan_flops scan flops and [llength $used_flops] used spare flops on the $chain chains,\
    $used_on_chains used and $spare_on_chains of [expr {[llength $spare_flops] - [llength $used_flops]}] unused spare flops among them"
}
verdict "scan coverage" [expr {$on_chains == $scan_flops + $used_on_chains && $spare_on_chains == 0 &&
  $used_on_chains == [llength $used_flops]}] $detail

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
