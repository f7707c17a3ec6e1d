# Regions of the floorplan, found from the run buffer cluster as placed: the merge
# channel between its pairs, west of it, east of it, and the band south of it.
# Each region is a list of boxes in database units; cells are counted where they
# overlap a box, and a region's free rows are its area less the macros and halos
# that it holds. Shared by the floorplan check and the unit area report.

proc region_overlap {box x1 y1 x2 y2} {
  set dx [expr {min([lindex $box 2], $x2) - max([lindex $box 0], $x1)}]
  set dy [expr {min([lindex $box 3], $y2) - max([lindex $box 1], $y1)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# run_master is the master of the run buffers, halo_um the macro halo
proc floorplan_regions {run_master halo_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {int(round($halo_um * $dbu))}]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set runs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $run_master} {
      lappend runs [$inst getBBox]
    }
  }
  if {[llength $runs] != 4} {
    error "regions: [llength $runs] $run_master macros, wanted 4"
  }
  set west_xmin [$core xMax]; set west_xmax [$core xMin]
  set east_xmin [$core xMax]; set east_xmax [$core xMin]
  set bottom [$core yMax]
  foreach box $runs {
    if {([$box xMin] + [$box xMax]) / 2.0 < $middle} {
      set west_xmin [expr {min($west_xmin, [$box xMin])}]
      set west_xmax [expr {max($west_xmax, [$box xMax])}]
    } else {
      set east_xmin [expr {min($east_xmin, [$box xMin])}]
      set east_xmax [expr {max($east_xmax, [$box xMax])}]
    }
    set bottom [expr {min($bottom, [$box yMin])}]
  }
  set band_top [expr {$bottom - $halo}]
  dict set regions channel [list [list [expr {$west_xmax + $halo}] $bottom [expr {$east_xmin - $halo}] [$core yMax]]]
  dict set regions west [list [list [$core xMin] $band_top [expr {$west_xmin - $halo}] [$core yMax]]]
  dict set regions east [list [list [expr {$east_xmax + $halo}] $band_top [$core xMax] [$core yMax]]]
  dict set regions band [list [list [$core xMin] [$core yMin] [$core xMax] $band_top]]
  return $regions
}

# cell area and free row area of each region, in um2: a dict of name {cells free}
# Tap cells, fill and macros are not cells; the free rows leave out each macro with its halo.
proc region_figures {regions halo_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {int(round($halo_um * $dbu))}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    lappend keepouts [list [expr {[$b xMin] - $halo}] [expr {[$b yMin] - $halo}] [expr {[$b xMax] + $halo}] [expr {[$b yMax] + $halo}]]
  }
  set figures {}
  dict for {name boxes} $regions {
    set area 0.0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
      foreach keepout $keepouts {
        set area [expr {$area - [region_overlap $keepout $x1 $y1 $x2 $y2]}]
      }
    }
    dict set figures $name [list 0.0 [expr {$area / $dbu / $dbu}]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set b [$inst getBBox]
    set cell [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    dict for {name boxes} $regions {
      foreach box $boxes {
        set o [region_overlap $cell {*}$box]
        if {$o > 0} {
          set entry [dict get $figures $name]
          dict set figures $name [list [expr {[lindex $entry 0] + $o / $dbu / $dbu}] [lindex $entry 1]]
        }
      }
    }
  }
  return $figures
}
