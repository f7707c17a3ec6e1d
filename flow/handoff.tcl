set final $::env(FINAL)
set handoff_dir $::env(HANDOFF_DIR)
set corner [string tolower $::env(HANDOFF_CORNER)]
file mkdir $handoff_dir

# One corner a session. With several loaded, every view gets the slow corner's
# clock-to-output, which would hide hold at the top.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $final.odb
read_spef $final.spef

# The constraints are the block's own without the driving cell, so that the
# top's drivers alone set the input transitions.
set clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name sge_$corner $handoff_dir/sge_$corner.lib
