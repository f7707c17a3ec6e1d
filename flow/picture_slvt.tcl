# The window would stay open on an error, so every error ends the run.
if {[catch {

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# a mark on each SLVT cell, since one cell is too small to see at this scale
set marked 0
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr cells
  if {![string match *_ASAP7_75t_SL $master]} continue
  set box [$inst getBBox]
  add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -anchor center -color yellow -size 7 "."
  incr marked
}
if {!$marked} {
  error "no SLVT cell in $::env(DEF)"
}

# macros under the marks, no wires or standard cells
add_label -position [list 2 [expr {[lindex $area 3] - 4}]] -anchor "left center" -color white -size 9 \
  [format "SLVT cells (yellow): %d of %d standard cells, %.1f%%" $marked $cells [expr {100.0 * $marked / $cells}]]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 600 $::env(PICTURE_DIR)/slvt.png
puts "picture: $marked SLVT cells of $cells"
} message]} {
  puts "picture: $message"
  exit 1
}
exit
