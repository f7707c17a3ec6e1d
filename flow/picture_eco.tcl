# The window would stay open on an error, so every error ends the run.
if {[catch {

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the ECO's cells and the nets on them
set cells {}
foreach name [split [string trim [read [open $::env(NEW_CELLS)]]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the layout"
  }
  lappend cells $inst
}
if {![llength $cells]} {
  error "the ECO added no cell"
}
set x_low 1e9
set y_low 1e9
set x_high -1e9
set y_high -1e9
foreach inst $cells {
  gui::highlight_inst [$inst getName] 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    gui::highlight_net [$net getName] 1
  }
  set box [$inst getBBox]
  set x_low [expr {min($x_low, [$box xMin])}]
  set y_low [expr {min($y_low, [$box yMin])}]
  set x_high [expr {max($x_high, [$box xMax])}]
  set y_high [expr {max($y_high, [$box yMax])}]
}

# a window of at least 16 x 10 um round the new cells
set x_middle [expr {($x_low + $x_high) / 2.0 / $dbu}]
set y_middle [expr {($y_low + $y_high) / 2.0 / $dbu}]
set half_width [expr {max(8.0, ($x_high - $x_low) / 2.0 / $dbu + 2)}]
set half_height [expr {max(5.0, ($y_high - $y_low) / 2.0 / $dbu + 2)}]
set area [list [expr {$x_middle - $half_width}] [expr {$y_middle - $half_height}] \
  [expr {$x_middle + $half_width}] [expr {$y_middle + $half_height}]]

# Only the highlighted nets are drawn, over the cells.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
add_label -position [list [expr {$x_middle - $half_width + 0.5}] [expr {$y_middle + $half_height - 1}]] \
  -anchor "left center" -color white -size 11 "[expr {[info exists ::env(PICTURE_TITLE)] ? $::env(PICTURE_TITLE) : "release 1.1 ECO"}]: [llength $cells] new cells in green, their nets in yellow"

save_image -area $area -width 800 $::env(PICTURE_DIR)/eco.png
} message]} {
  puts "picture: $message"
  exit 1
}
exit
