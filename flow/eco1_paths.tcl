source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set final $::env(FINAL)

define_corners ss ff
foreach lib $::env(SS_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $final.odb
source $::env(SET_RC_TCL)
set setup_margin 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {ss ff} {
  read_spef -corner $corner $final.spef
}

# worst setup at SS and hold at FF through the outputs of the ECO's cells
set pins {}
foreach name [split [string trim [read [open $::env(NEW_CELLS)]]] \n] {
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    lappend pins $pin
  }
}
if {![llength $pins]} {
  error "eco paths: no output pin of a new cell found"
}
puts "eco paths: [llength $pins] output pins of new cells"
report_checks -through $pins -path_delay max -scenes ss -group_path_count 3 -format end -digits 1
report_checks -through $pins -path_delay min -scenes ff -group_path_count 3 -format end -digits 1
report_checks -through $pins -path_delay max -scenes ss -digits 1 -fields {fanout cap slew}
report_checks -through $pins -path_delay min -scenes ff -digits 1 -fields {fanout cap slew}
