source [file dirname [info script]]/settings.tcl
set results_dir $::env(RESULTS_DIR)

foreach lib $::env(SS_LIB_FILES) {
  read_liberty $lib
}
read_db $results_dir/4_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock domains
# The clock of each flop is traced back to its port through clock gates (CLK)
# and through buffers and inverters.
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      return $clock
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] == 1} {
      return [lindex $inputs 0]
    }
    return $iterm
  }
  return NULL
}

proc clock_port {net} {
  global port_of_net
  set trail {}
  while {![info exists port_of_net($net)]} {
    lappend trail $net
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port_of_net($net) [[lindex $bterms 0] getName]
      break
    }
    set input [driver_input $net]
    if {$input eq "NULL" || [$input isOutputSignal]} {
      set port_of_net($net) ""
      break
    }
    set net [$input getNet]
  }
  foreach visited $trail {
    set port_of_net($visited) $port_of_net($net)
  }
  return $port_of_net($net)
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set domain($inst) [clock_port [[$inst findITerm CLK] getNet]]
  }
}

# synchronizer first stages
# A flop whose D comes straight from a flop of the other clock must not end a chain.
proc source_flop {net} {
  while {$net ne "NULL"} {
    set input [driver_input $net]
    if {$input eq "NULL"} {
      return ""
    }
    set inst [$input getInst]
    if {[[$input getMTerm] getName] eq "CLK"} {
      return $inst
    }
    if {[$input isOutputSignal]} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

foreach flop $flops {
  set from [source_flop [[$flop findITerm D] getNet]]
  set first_stage($flop) [expr {$from ne "" && [info exists domain($from)] && $domain($from) ne $domain($flop)}]
}

set first_stages [llength [lsearch -all [array get first_stage] 1]]
puts "scan stitch: [llength $flops] flops, $first_stages synchronizer first stages"

# chains by location
# Each domain is cut into vertical strips of equal flop count, one chain a strip.
# A chain climbs the west half of its strip in short bands and comes back down
# the east half, so both ends lie by the scan pins on the south edge.
proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc serpentine {insts descending} {
  set band_height 2.16
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $inst $band [expr {$band % 2 ? -$x : $x}]]
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set sorted [lsort -real -index 2 $keyed]
  set sorted [lsort -integer $order -index 1 $sorted]
  return [lmap entry $sorted {lindex $entry 0}]
}

set chain 0
set chains {}
foreach {clock count} $scan_chains {
  set members {}
  foreach flop $flops {
    if {$domain($flop) eq $clock} {
      lappend members [list $flop [lindex [location $flop] 0]]
    }
  }
  if {![llength $members]} {
    error "scan stitch: no flop is clocked by $clock"
  }
  set members [lmap entry [lsort -real -index 1 $members] {lindex $entry 0}]
  set total [llength $members]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set part [lrange $members $first $last]
    set half [expr {[llength $part] / 2}]
    set order [concat [serpentine [lrange $part 0 [expr {$half - 1}]] 0] \
                      [serpentine [lrange $part $half end] 1]]
    set last [expr {[llength $order] - 1}]
    if {$first_stage([lindex $order end])} {
      while {$first_stage([lindex $order $last])} {
        incr last -1
      }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }
    lappend chains $chain $clock $order
    incr chain
  }
}

# stitching
proc output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
    $output connect $net
  }
  return $net
}

# A scan pin takes the nearest M5 place on the south edge that keeps two
# tracks from every other pin there.
set pin_layer [[ord::get_db_tech] findLayer M5]
set pin_step [expr {2.0 * [$pin_layer getPitch] / $dbu}]
set die_bottom [[$block getDieArea] yMin]
set taken {}
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]]} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMin] == $die_bottom} {
      lappend taken [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    }
  }
}

# A pin fixed by the floorplan keeps its place.
proc place_free_pin {bterm x} {
  global taken pin_step die_bottom dbu
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "FIRM"} {
    return
  }
  for {set step 0} {1} {incr step} {
    set candidate [expr {$x + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $pin_step}]
    set free 1
    foreach other $taken {
      if {abs($other - $candidate) < $pin_step} {
        set free 0
        break
      }
    }
    if {$free} break
  }
  place_pin -pin_name [$bterm getName] -layer M5 -force_to_die_boundary \
    -location [list $candidate [expr {double($die_bottom) / $dbu}]]
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  lappend taken [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
}

# a net with no load loses its driver, and so on back along a chain of
# single-input cells
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      odb::dbNet_destroy $net
      return
    }
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
      return
    }
    set inst [[lindex $iterms 0] getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {[llength $inputs] != 1} {
      return
    }
    set net [lindex $inputs 0]
  }
}

set stitched 0
foreach {chain clock order} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: the design has no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
    incr stitched
  }

  # The RTL ties scan_out low. The tie cell and any port buffer behind it are
  # removed with their nets, or the old net keeps the port's name and a driver.
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    remove_dead_drivers $old
  }
  $scan_out connect $net

  # scan pins below the chain ends
  place_free_pin $scan_in [lindex [location [lindex $order 0]] 0]
  place_free_pin $scan_out [lindex [location [lindex $order end]] 0]

  puts "scan chain $chain: $clock, [llength $order] flops"
}

if {$stitched != [llength $flops]} {
  set missing {}
  foreach flop $flops {
    if {![dict exists $scan_chains $domain($flop)]} {
      lappend missing "[$flop getName] ($domain($flop))"
    }
  }
  error "scan stitch: [expr {[llength $flops] - $stitched}] flops on no chain, such as [lrange $missing 0 4]"
}

write_db $results_dir/5_scan_stitch.odb
write_def $results_dir/5_scan_stitch.def
