# Copies a placed database with one port moved to the opposite edge, as a bad
# input for the floorplan check.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set port $::env(MOVED_PORT)
set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
place_pin -pin_name $port -layer M4 -location [list [expr {double([$die xMax]) / $dbu}] $y] -force_to_die_boundary
write_db $::env(MOVED_DB)
