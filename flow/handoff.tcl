source [file dirname [info script]]/settings.tcl
set results_dir $::env(RESULTS_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
file mkdir $handoff_dir

# One corner a session, so that the view gets that corner's delays alone.
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_db $results_dir/10_finish.odb
read_spef $results_dir/10_finish.spef

# The top drives the ports with its own cells, so the model leaves out the
# driving cell that the block's constraints assume.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_drive 0 [all_inputs]
set_propagated_clock [all_clocks]

write_timing_model -library_name sge_[string tolower $corner] $handoff_dir/sge_[string tolower $corner].lib

# abstract, netlist and parasitics once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/sge.lef
  write_verilog $handoff_dir/sge.v
  file copy -force $results_dir/10_finish.spef $handoff_dir/sge.spef
}
