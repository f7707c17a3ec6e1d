source [file dirname [info script]]/settings.tcl
set results_dir $::env(RESULTS_DIR)

foreach lib $::env(SS_LIB_FILES) {
  read_liberty $lib
}
read_db $results_dir/3_pdn.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
source $::env(MARGINS_TCL)
set setup_margin $stage_setup_margin(place)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

write_db $results_dir/4_global_place.odb
write_def $results_dir/4_global_place.def
