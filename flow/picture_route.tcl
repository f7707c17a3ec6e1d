# The window would stay open on an error, so every error ends the run.
if {[catch {

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# routed block
# Fill, the supply mesh and the lower layers would hide the long signal wires
# on M6 and M7, so only those are drawn over the cells and macros.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach layer {M1 M2 M3 M4 M5 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 400 $::env(PICTURE_DIR)/routed.png
} message]} {
  puts "picture: $message"
  exit 1
}
exit
