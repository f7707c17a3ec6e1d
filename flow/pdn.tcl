source [file dirname [info script]]/settings.tcl
set results_dir $::env(RESULTS_DIR)

read_db $results_dir/2_scan_swap.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M6 and M7 carry no straps and stay for signals, so the mesh reaches the M5
# straps through stacked vias. The signoff deck wants 45 nm between V6 cuts where
# the LEF allows 34, and V8 arrays break the GDS check unless spread, hence the
# cut pitches. The M6 pads of those stacks are as tall as the M8 strap is wide,
# and the deck allows M6 no more than 640 nm across, so M8 straps are 576 nm
# wide at twice the density of the M9 ones.
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $supply_layers end]
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.576 -pitch 5.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# Their supply pins are M4 rails across the whole macro, met by M5 straps. The
# offset keeps the last pair of straps on the rails of the narrow macros, and the
# grid ends at the outline so that the rails beside a macro still get straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fake.*} -halo 0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results_dir/3_pdn.odb
write_def $results_dir/3_pdn.def
