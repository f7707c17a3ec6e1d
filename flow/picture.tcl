source [file dirname [info script]]/settings.tcl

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

# placement density
# Standard cells are below a pixel at this size, so their density stands for them.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width 480 $::env(PICTURE_DIR)/layout.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

# congestion of a global route
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 640 $::env(PICTURE_DIR)/congestion.png
} message]} {
  puts "picture: $message"
  exit 1
}
exit
