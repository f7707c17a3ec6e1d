# Cell area of each unit in each region of a placed or routed database (STAGE_DB), for the
# floorplan's budgets. A cell belongs to the unit of its instance name (u_NAME.); a cell
# with a flat name takes the unit that most of the named cells on its nets belong to.
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/regions.tcl
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set unit_of {}
set unnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_[a-z_]+?)(_gate)?[./]} $name -> unit]} {
    dict set unit_of $inst $unit
  } else {
    lappend unnamed $inst
  }
}
for {set pass 0} {$pass < 4 && [llength $unnamed]} {incr pass} {
  set left {}
  foreach inst $unnamed {
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set o [$other getInst]
        if {[dict exists $unit_of $o]} {
          dict incr votes [dict get $unit_of $o]
        }
      }
    }
    if {[dict size $votes]} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set unit_of $inst $best
    } else {
      lappend left $inst
    }
  }
  set unnamed $left
}
foreach inst $unnamed {
  dict set unit_of $inst top
}

proc getdef {d args} {
  set default [lindex $args end]
  set keys [lrange $args 0 end-1]
  return [expr {[dict exists $d {*}$keys] ? [dict get $d {*}$keys] : $default}]
}

set regions [floorplan_regions fakeram7_64x256 $macro_halo]
set table {}
set units {}
dict for {inst unit} $unit_of {
  set b [$inst getBBox]
  set cell [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  set area [expr {double([$b dx]) * [$b dy] / $dbu / $dbu}]
  set placed 0
  dict for {name boxes} $regions {
    foreach box $boxes {
      set o [region_overlap $cell {*}$box]
      if {$o > 0} {
        dict set table $unit $name [expr {[getdef $table $unit $name 0.0] + $o / $dbu / $dbu}]
        set placed 1
      }
    }
  }
  dict set table $unit total [expr {[getdef $table $unit total 0.0] + $area}]
  dict lappend xs $unit [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
  dict lappend ys $unit [expr {double([lindex [$inst getLocation] 1]) / $dbu}]
}
puts [format "%-16s %9s %9s %9s %9s %9s %8s %8s" unit total channel west east band "x med" "y med"]
foreach unit [lsort [dict keys $table]] {
  set x [lsort -real [dict get $xs $unit]]
  set y [lsort -real [dict get $ys $unit]]
  puts [format "%-16s %9.0f %9.0f %9.0f %9.0f %9.0f %8.1f %8.1f" $unit [dict get $table $unit total] \
    [getdef $table $unit channel 0.0] [getdef $table $unit west 0.0] [getdef $table $unit east 0.0] \
    [getdef $table $unit band 0.0] [lindex $x [expr {[llength $x] / 2}]] [lindex $y [expr {[llength $y] / 2}]]]
}
puts ""
puts [format "%-8s %10s %10s %8s" region cells "free rows" density]
dict for {name entry} [region_figures $regions $macro_halo] {
  lassign $entry cells free
  puts [format "%-8s %10.0f %10.0f %7.1f%%" $name $cells $free [expr {100 * $cells / $free}]]
}

# groups of a unit, by instance name pattern: their cells, median place and the box of their middle 80%
set groups {}
foreach unit {u_scatter u_perm_ram} {
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp "^${unit}\\.(g_\[a-z_\]+\\\[\\d+\\\])\\." $name -> group]} {
      set b [$inst getBBox]
      dict lappend groups "$unit.$group" [list [expr {double([$b xMin] + [$b xMax]) / 2 / $dbu}] \
        [expr {double([$b yMin] + [$b yMax]) / 2 / $dbu}] [expr {double([$b dx]) * [$b dy] / $dbu / $dbu}]]
    }
  }
}
puts ""
puts [format "%-28s %6s %8s %8s %8s   %s" group cells "area" "x med" "y med" "middle 80% (x, y um)"]
foreach group [lsort -dictionary [dict keys $groups]] {
  set cells [dict get $groups $group]
  set area 0.0
  foreach cell $cells {
    set area [expr {$area + [lindex $cell 2]}]
  }
  set xs [lsort -real [lmap cell $cells {lindex $cell 0}]]
  set ys [lsort -real [lmap cell $cells {lindex $cell 1}]]
  set n [llength $cells]
  set lo [expr {int($n * 0.1)}]
  set hi [expr {min($n - 1, int($n * 0.9))}]
  puts [format "%-28s %6d %8.0f %8.1f %8.1f   %.0f-%.0f, %.0f-%.0f" $group $n $area [lindex $xs [expr {$n / 2}]] \
    [lindex $ys [expr {$n / 2}]] [lindex $xs $lo] [lindex $xs $hi] [lindex $ys $lo] [lindex $ys $hi]]
}
