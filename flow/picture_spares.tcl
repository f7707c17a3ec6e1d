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

# macros by role
# A highlight group has a fixed colour, so the legend gives each role the
# colour that its group takes over a macro.
set roles {
  fakeram7_64x256    0 #74f75b "run buffers 64x256"
  fakeram7_128x64    1 #d8f75b "position and offset maps 128x64"
  fakeregfile_64x64  4 #d8935b "return FIFO 64x64, two clocks"
  fakeregfile_128x64 3 #d893bf "permutation buffer 128x64, 1R1W"
}
foreach {master group color text} $roles {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      gui::highlight_inst [$inst getName] $group
      incr count
    }
  }
  if {!$count} {
    error "no $master in the layout"
  }
}

# spare groups (release 1.5), in a colour of their own, each with a ring round its cells
set spares 0
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  gui::highlight_inst [$inst getName] 6
  regexp {^(spare_\d+_\d+)_} [$inst getName] -> group
  set box [$inst getBBox]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] x1 y1 x2 y2
    dict set groups $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  } else {
    dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  incr spares
}
if {!$spares} {
  error "no spare cell in the layout"
}
dict for {group box} $groups {
  lassign $box x1 y1 x2 y2
  add_label -position [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]] \
    -anchor center -color #ff40ff -size 14 "\u25cb"
}

# standard-cell rows
# Cells are below a pixel at this size and are not drawn, so the supply rails
# on M1 stand for the rows. Signal routing is left out.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
foreach layer {M2 M5 M6 M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}

# ports and channel
proc label {x y anchor text} {
  add_label -position [list $x $y] -anchor $anchor -color white -size 11 $text
}
label 2 [expr {$height * 0.75}] "left center" "s_axis in \u2192"
label 2 [expr {$height * 0.25}] "left center" "\u2190 m_axis out"
label [expr {$width - 2}] [expr {$height * 0.75}] "right center" "\u2192 AR out"
label [expr {$width - 2}] [expr {$height * 0.25}] "right center" "\u2190 R in"
label [expr {$width / 2}] [expr {$height * 0.7}] center "merge channel"

# legend below the die
set x 2
set y -6
foreach {master group color text} $roles {
  add_label -position [list $x $y] -anchor "left center" -color $color -size 11 $text
  if {$x > 2} {
    set x 2
    set y [expr {$y - 9}]
  } else {
    set x [expr {$width / 2}]
  }
}
add_label -position [list 2 $y] -anchor "left center" -color #8080ff -size 11 \
  [format "standard-cell rows (supply rails), die %.2f x %.2f um" $width $height]
add_label -position [list 2 [expr {$y - 9}]] -anchor "left center" -color #ff40ff -size 11 \
  "[dict size $groups] spare groups, $spares cells, ringed"

save_image -area [list 0 -39 $width $height] -width 800 $::env(PICTURE_DIR)/spares.png
} message]} {
  puts "picture: $message"
  exit 1
}
exit
