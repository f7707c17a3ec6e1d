# A case of the floorplan check, which must fail it on the south band: the compact's settings in a
# core of 4,000 sites by 533 rows (about 90% of the compact's), with the return FIFO kept in a row
# along the south edge as release 1.0 places it, and the placer let to fill a bin to 92%, so that
# the band's content stays where its logic pulls it.
source [file dirname [info script]]/../../flow/settings_compact.tcl
set die_width 218.16
set die_height 146.07
set core_utilization 0.70
set return_fifo_place south
set place_density 0.92
