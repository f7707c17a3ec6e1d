# release 1.5: the compact with its spare groups, read after the compact's own settings
source [file dirname [info script]]/settings_compact.tcl

# utilization with the 70 groups' 198.0 um2 on the 34,292 um2 core (spare plan in the release's document)
set core_utilization 0.637

# density that a region may gain from the spares over release 1.4's final layout
set spare_cap 0.01
