# The window would stay open on an error, so every error ends the run.
if {[catch {

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# The timing reports write names without the escapes that the database keeps.
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] [$inst getName]
}

# start and end registers of each failing path, one colour a class
# A mark is drawn on each, because a highlighted cell is too small to see at this scale.
set colours {merge_select cyan clock_skew magenta rest yellow ports orange crossings red scatter_fanout blue
  macro_access white}
set channel [open $::env(PATHS)]
gets $channel header
set columns [split $header \t]
set counts {}
while {[gets $channel line] >= 0} {
  set row [dict create {*}[concat {*}[lmap column $columns value [split $line \t] {list $column $value}]]]
  set class [dict get $row class]
  if {![dict exists $colours $class]} {
    error "unknown class $class"
  }
  foreach side {start end} {
    set name [regsub {/[^/.]+$} [dict get $row $side] {}]
    if {![dict exists $by_name $name]} {
      error "no cell $name in the layout"
    }
    set box [[$block findInst [dict get $by_name $name]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -color [dict get $colours $class] -size 14 "+"
  }
  dict incr counts $class
}
close $channel
if {![dict size $counts]} {
  error "no failing path in $::env(PATHS)"
}

# macros under the marks, no wires or standard cells
set legend [join [lmap {class count} $counts {format "%s %d %s" [string map {_ " "} $class] $count [dict get $colours $class]}] ", "]
add_label -position [list 2 [expr {[lindex $area 3] - 4}]] -anchor "left center" -color white -size 9 \
  "failing ends at SS: $legend"
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 600 $::env(PICTURE_DIR)/grade.png
puts "picture: [join [lmap {class count} $counts {format "%s %d" $class $count}] {, }]"
} message]} {
  puts "picture: $message"
  exit 1
}
exit
