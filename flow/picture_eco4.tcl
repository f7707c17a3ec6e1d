# The window would stay open on an error, so every error ends the run.
if {[catch {

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# used spare cells
set used {}
foreach line [split [read [open $::env(ECO4_SPARES)]] \n] {
  if {[regexp {^(spare_\d+_\d+_\w+)\s} $line -> name] && $name ni $used} {
    lappend used $name
  }
}
if {![llength $used]} {
  error "no used spare cell in $::env(ECO4_SPARES)"
}
set used_groups {}
foreach name $used {
  if {[$block findInst $name] eq "NULL"} {
    error "no cell $name in the layout"
  }
  regexp {^(spare_\d+_\d+)_} $name -> group
  if {$group ni $used_groups} {
    lappend used_groups $group
  }
}

# other spare cells, dimmer, and each group's centre
set groups [dict create]
set spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  incr spares
  if {$name ni $used} {
    gui::highlight_inst $name 6
  }
  regexp {^(spare_\d+_\d+)_} $name -> group
  set box [$inst getBBox]
  dict lappend groups $group [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
if {!$spares} {
  error "no spare cell in the layout"
}
foreach name $used {
  gui::highlight_inst $name 4
}

# changed and new nets
set nets [split [string trim [read [open $::env(ECO4_NETS)]]] \n]
if {![llength $nets]} {
  error "no net in $::env(ECO4_NETS)"
}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the layout"
  }
  if {[$net getWire] eq "NULL"} {
    error "net $name has no wire"
  }
  gui::highlight_net $name 1
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach {px py} $points {
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [expr {[llength $points] / 2}]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# whole die
# Cells are below a pixel here, so a ring marks each group, and the supply
# rails on M1 stand for the rows.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
set rings {}
dict for {group points} $groups {
  set color [expr {$group in $used_groups ? "#ff3030" : "#a040a0"}]
  set size [expr {$group in $used_groups ? 18 : 12}]
  lappend rings [add_label -position [centre $points] -anchor center -color $color -size $size "\u25cb"]
}

# legend below the die
proc legend {x y color text} {
  add_label -position [list $x $y] -anchor "left center" -color $color -size 11 $text
}
set labels {}
lappend labels [legend 2 -7 #ff3030 "[llength $used] used spare cells in [llength $used_groups] groups, ringed"]
lappend labels [legend 2 -16 #ffff40 "[llength $nets] changed and new nets"]
lappend labels [legend 2 -25 #c060c0 "[expr {[dict size $groups] - [llength $used_groups]}] other spare groups, [expr {$spares - [llength $used]}] cells"]
lappend labels [legend [expr {$width * 0.6}] -7 white "release 1.6 fix on release 1.5"]
lappend labels [legend [expr {$width * 0.6}] -16 white [format "die %.2f x %.2f um" $width $height]]
lappend labels [legend [expr {$width * 0.6}] -25 #40e0ff "close view framed, at right"]

set die_area [list 0 -30 $width $height]
set die_pixels 640
save_image -area $die_area -width $die_pixels $::env(PICTURE_DIR)/eco4_die.png

# close view of the read unit's column
# Only the highlighted cells and wires are drawn in full, and the macros as
# outlines, because the rows and wires round them would hide the fix.
foreach label [concat $rings $labels] {
  gui::delete_label $label
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Layers/M1" visible false
foreach group $used_groups {
  lassign [centre [dict get $groups $group]] x y
  add_label -position [list $x $y] -anchor center -color #ff3030 -size 30 "\u25cb"
  add_label -position [list [expr {$x + 4}] $y] -anchor "left center" -color white -size 11 $group
}
set close_area [list 190 54 $width 130]
lassign $close_area x1 y1 x2 y2
add_label -position [list [expr {$x1 + 1}] [expr {$y2 - 2}]] -anchor "left center" -color white -size 11 \
  [format "east side, x %.0f to %.0f um" $x1 $x2]
add_label -position {219 95} -anchor center -color #d8935b -size 11 "return FIFO"
save_image -area $close_area -width 262 $::env(PICTURE_DIR)/eco4_close.png

# both side by side, the close view's window framed on the die
set scale [expr {$die_pixels / ($width - [lindex $die_area 0])}]
set frame [list [expr {round($x1 * $scale)}] [expr {round(([lindex $die_area 3] - $y2) * $scale)}] \
  [expr {round($x2 * $scale) - 1}] [expr {round(([lindex $die_area 3] - $y1) * $scale)}]]
set compose {
import sys

import klayout.lay as lay

die_path, close_path, out_path = sys.argv[1:4]
left, top, right, bottom = (int(value) for value in sys.argv[4:8])
gap = 8
cyan = 0xff40e0ff

die = lay.PixelBuffer.read_png(die_path)
close = lay.PixelBuffer.read_png(close_path)
picture = lay.PixelBuffer(die.width() + gap + close.width(), max(die.height(), close.height()))
picture.fill(0xff000000)
for y in range(die.height()):
    for x in range(die.width()):
        picture.set_pixel(x, y, die.pixel(x, y))
for y in range(close.height()):
    for x in range(close.width()):
        picture.set_pixel(die.width() + gap + x, y, close.pixel(x, y))
for y in range(top, bottom + 1):
    for x in (left, left + 1, right - 1, right):
        picture.set_pixel(x, y, cyan)
for x in range(left, right + 1):
    for y in (top, top + 1, bottom - 1, bottom):
        picture.set_pixel(x, y, cyan)
picture.write_png(out_path)
}
exec python3 - $::env(PICTURE_DIR)/eco4_die.png $::env(PICTURE_DIR)/eco4_close.png \
  $::env(PICTURE_DIR)/eco4.png {*}$frame << $compose
file delete $::env(PICTURE_DIR)/eco4_die.png $::env(PICTURE_DIR)/eco4_close.png
} message]} {
  puts "picture: $message"
  exit 1
}
exit
