source [file dirname [file normalize [info script]]]/../../checks/timer.tcl

set layout [input_file fit-rc LAYOUT]
set spef [input_file fit-rc SPEF]
foreach variable {OUTPUT RUN} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop fit-rc "$variable is not set"
  }
}
set output $::env(OUTPUT)
set run $::env(RUN)

read_corners ss
read_layout $layout
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# routed wires
# Length is taken along the centre line of each path, layer by layer, and
# vias are counted by the metal below them. Patches are left out.
set decoder [odb::dbWireDecoder]
set metals {}
set cuts {}
foreach net [$block getNets] {
  set kind [$net getSigType]
  if {$kind ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set lengths {}
  set vias {}
  set layer ""
  set last ""
  $decoder begin $wire
  while {[set code [$decoder next]] != 12} {
    switch -- $code {
      0 - 1 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        set last ""
      }
      4 - 5 {
        lassign [$decoder getPoint] x y
        if {$last ne ""} {
          lassign $last x0 y0
          dict incr lengths $layer [expr {abs($x - $x0) + abs($y - $y0)}]
        }
        set last [list $x $y]
      }
      6 - 7 {
        set via [expr {$code == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        dict incr vias V[string range $bottom 1 end]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }
  }
  if {![dict size $lengths]} continue
  set metals [lsort -unique [concat $metals [dict keys $lengths]]]
  set cuts [lsort -unique [concat $cuts [dict keys $vias]]]
  set name [string map {\\ {}} [$net getName]]
  set routed($name) [list $kind $lengths $vias]
}
set metals [lsort -dictionary $metals]
set cuts [lsort -dictionary $cuts]
say "fit-rc: [array size routed] routed nets on [join $metals {, }]"

# extracted nets
# Total capacitance of a net (wire, coupling counted as grounded, no pin
# capacitance) and the sum of its resistors, which for a tree is its wire and
# via resistance.
proc unit_scale {text} {
  set scales {F 1e15 PF 1e3 FF 1 OHM 1e-3 KOHM 1}
  lassign $text value unit
  set unit [string toupper $unit]
  if {![string is double -strict $value] || ![dict exists $scales $unit]} {
    stop fit-rc "unknown unit '$text' in the parasitics"
  }
  return [expr {$value * [dict get $scales $unit]}]
}

set channel [open $spef]
set section ""
set capacitance_scale ""
set resistance_scale ""
while {[gets $channel line] >= 0} {
  switch -glob -- $line {
    {\*C_UNIT *} {
      set capacitance_scale [unit_scale [lrange $line 1 2]]
    }
    {\*R_UNIT *} {
      set resistance_scale [unit_scale [lrange $line 1 2]]
    }
    {\*NAME_MAP*} {
      set section map
    }
    {\*PORTS*} - {\*POWER_NETS*} - {\*GROUND_NETS*} {
      set section ""
    }
    {\*D_NET *} {
      lassign $line - key total
      set net [expr {[info exists map($key)] ? $map($key) : [string map {\\ {}} $key]}]
      set capacitance($net) [expr {$total * $capacitance_scale}]
      set resistance($net) 0.0
      set section net
    }
    {\*RES*} {
      set section res
    }
    {\*CAP*} - {\*CONN*} {
      set section net
    }
    {\*END*} {
      set section ""
    }
    default {
      if {$section eq "map" && [regexp {^(\*[0-9]+)\s+(\S+)$} $line -> key name]} {
        set map($key) [string map {\\ {}} $name]
      } elseif {$section eq "res" && [llength $line] == 4} {
        set resistance($net) [expr {$resistance($net) + [lindex $line 3] * $resistance_scale}]
      }
    }
  }
}
close $channel
if {$capacitance_scale eq "" || $resistance_scale eq "" || ![array size capacitance]} {
  stop fit-rc "$spef has no units or no nets"
}

set missing 0
foreach name [array names routed] {
  if {![info exists capacitance($name)]} {
    unset routed($name)
    incr missing
  }
}
say "fit-rc: [array size routed] nets in both, $missing routed nets without parasitics"
if {$missing > 0.01 * ([array size routed] + $missing)} {
  stop fit-rc "over 1% of the routed nets are missing from $spef"
}

# least squares
# Each row is a target and its features. The normal equations are solved by
# elimination with partial pivoting.
proc least_squares {rows columns} {
  set normal {}
  set right {}
  for {set i 0} {$i < $columns} {incr i} {
    lappend normal [lrepeat $columns 0.0]
    lappend right 0.0
  }
  foreach row $rows {
    lassign $row target features
    for {set i 0} {$i < $columns} {incr i} {
      set a [lindex $features $i]
      if {$a == 0} continue
      lset right $i [expr {[lindex $right $i] + $a * $target}]
      for {set j 0} {$j < $columns} {incr j} {
        set b [lindex $features $j]
        if {$b == 0} continue
        lset normal $i $j [expr {[lindex $normal $i $j] + $a * $b}]
      }
    }
  }
  for {set k 0} {$k < $columns} {incr k} {
    set pivot $k
    for {set i [expr {$k + 1}]} {$i < $columns} {incr i} {
      if {abs([lindex $normal $i $k]) > abs([lindex $normal $pivot $k])} {
        set pivot $i
      }
    }
    if {[lindex $normal $pivot $k] == 0} {
      error "column $k has no data"
    }
    if {$pivot != $k} {
      set swap [lindex $normal $k]
      lset normal $k [lindex $normal $pivot]
      lset normal $pivot $swap
      set swap [lindex $right $k]
      lset right $k [lindex $right $pivot]
      lset right $pivot $swap
    }
    for {set i [expr {$k + 1}]} {$i < $columns} {incr i} {
      set factor [expr {[lindex $normal $i $k] / [lindex $normal $k $k]}]
      for {set j $k} {$j < $columns} {incr j} {
        lset normal $i $j [expr {[lindex $normal $i $j] - $factor * [lindex $normal $k $j]}]
      }
      lset right $i [expr {[lindex $right $i] - $factor * [lindex $right $k]}]
    }
  }
  set solution [lrepeat $columns 0.0]
  for {set i [expr {$columns - 1}]} {$i >= 0} {incr i -1} {
    set sum [lindex $right $i]
    for {set j [expr {$i + 1}]} {$j < $columns} {incr j} {
      set sum [expr {$sum - [lindex $normal $i $j] * [lindex $solution $j]}]
    }
    lset solution $i [expr {$sum / [lindex $normal $i $i]}]
  }
  return $solution
}

# share of the total that the fit gives, and the spread of its error per net over nets of 10 um and more
proc fit_quality {rows solution} {
  set fitted 0.0
  set measured 0.0
  set errors {}
  foreach row $rows {
    lassign $row target features length
    set value 0.0
    foreach a $features b $solution {
      set value [expr {$value + $a * $b}]
    }
    set fitted [expr {$fitted + $value}]
    set measured [expr {$measured + $target}]
    if {$length >= 10 && $target > 0} {
      lappend errors [expr {$value / $target - 1}]
    }
  }
  set errors [lsort -real $errors]
  set count [llength $errors]
  return [format "fitted/extracted total %.3f, per-net error on %d nets of 10 um or more: tenth percentile %+.1f%%, median %+.1f%%, ninetieth %+.1f%%" \
    [expr {$fitted / $measured}] $count [expr {100 * [lindex $errors [expr {$count / 10}]]}] \
    [expr {100 * [lindex $errors [expr {$count / 2}]]}] [expr {100 * [lindex $errors [expr {9 * $count / 10}]]}]]
}

proc check_positive {what names values} {
  foreach name $names value $values {
    if {$value <= 0} {
      stop fit-rc "$what of $name fits to $value"
    }
  }
}

# per-layer values, from the signal nets
# Via resistance is fitted with the layers, since every path between two
# layers holds a via stack.
set capacitance_rows {}
set resistance_rows {}
set clock_rows_capacitance {}
set clock_rows_resistance {}
set total_length [dict create]
foreach name [array names routed] {
  lassign $routed($name) kind lengths vias
  set features {}
  set length 0.0
  foreach metal $metals {
    set um [expr {[dict exists $lengths $metal] ? [dict get $lengths $metal] / $dbu : 0.0}]
    lappend features $um
    set length [expr {$length + $um}]
    dict set total_length $kind $metal [expr {([dict exists $total_length $kind $metal] ? [dict get $total_length $kind $metal] : 0.0) + $um}]
  }
  set counts [lmap cut $cuts {expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}}]
  if {$kind eq "CLOCK"} {
    lappend clock_rows_capacitance [list $capacitance($name) [list $length] $length]
    lappend clock_rows_resistance [list $resistance($name) [list $length] $length]
    continue
  }
  lappend capacitance_rows [list $capacitance($name) $features $length]
  lappend resistance_rows [list $resistance($name) [concat $features $counts] $length]
}
say "fit-rc: [llength $capacitance_rows] signal nets, [llength $clock_rows_capacitance] clock nets"
foreach kind {SIGNAL CLOCK} {
  say "fit-rc: routed [string tolower $kind] length [join [lmap metal $metals {format {%s %.0f um} $metal [expr {[dict exists $total_length $kind $metal] ? [dict get $total_length $kind $metal] : 0}]}] {, }]"
}

set layer_capacitance [least_squares $capacitance_rows [llength $metals]]
check_positive capacitance $metals $layer_capacitance
say "fit-rc: layer capacitance [fit_quality $capacitance_rows $layer_capacitance]"
set resistances [least_squares $resistance_rows [expr {[llength $metals] + [llength $cuts]}]]
set layer_resistance [lrange $resistances 0 [llength $metals]-1]
set via_resistance [lrange $resistances [llength $metals] end]
check_positive resistance [concat $metals $cuts] $resistances
say "fit-rc: layer and via resistance [fit_quality $resistance_rows $resistances]"

# clock wires, per um of routed length
set clock_capacitance [least_squares $clock_rows_capacitance 1]
set clock_resistance [least_squares $clock_rows_resistance 1]
say "fit-rc: clock capacitance [fit_quality $clock_rows_capacitance $clock_capacitance]"
say "fit-rc: clock resistance [fit_quality $clock_rows_resistance $clock_resistance]"

# placement estimates
# Placement prices a net by the length of its Steiner tree, which routing
# exceeds by its detours and layer changes, so the signal and clock values are
# fitted against that length on the same layout. With 1 fF/um and no
# resistance the estimated wire capacitance of a net is its tree length.
lassign [routing_layers] signal_layers clock_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -resistance 0 -capacitance 1
foreach metal $metals {
  set_layer_rc -layer $metal -resistance 0 -capacitance 1
}
estimate_parasitics -placement
set corner [sta::cmd_corner]
set tree_rows {signal {} clock {}}
foreach name [array names routed] {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} continue
  set length [expr {[sta::Net_wire_capacitance $net $corner max] * 1e15}]
  if {$length <= 0} continue
  set kind [expr {[lindex $routed($name) 0] eq "CLOCK" ? "clock" : "signal"}]
  dict lappend tree_rows $kind [list $capacitance($name) [list $length] $length] [list $resistance($name) [list $length] $length]
}
foreach kind {signal clock} {
  set rows [dict get $tree_rows $kind]
  set capacitance_rows [lmap {c r} $rows {set c}]
  set resistance_rows [lmap {c r} $rows {set r}]
  set tree_capacitance($kind) [lindex [least_squares $capacitance_rows 1] 0]
  set tree_resistance($kind) [lindex [least_squares $resistance_rows 1] 0]
  say "fit-rc: $kind nets by tree length, [llength $capacitance_rows] nets, capacitance [fit_quality $capacitance_rows [list $tree_capacitance($kind)]]"
  say "fit-rc: $kind nets by tree length, resistance [fit_quality $resistance_rows [list $tree_resistance($kind)]]"
}

# result, in the set_layer_rc and set_wire_rc units of the libraries (kohm, fF, um)
set channel [open $output.part w]
puts $channel "# generated by flow/tech/fit_rc.tcl from run $run ([file tail $layout], [file tail $spef]), not edited by hand"
foreach metal $metals r $layer_resistance c $layer_capacitance {
  puts $channel [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $metal $r $c]
}
foreach cut $cuts r $via_resistance {
  puts $channel [format "set_layer_rc -via %s -resistance %.5e" $cut $r]
}
puts $channel [format "set_wire_rc -signal -resistance %.5e -capacitance %.5e" $tree_resistance(signal) $tree_capacitance(signal)]
puts $channel [format "set_wire_rc -clock -resistance %.5e -capacitance %.5e" $tree_resistance(clock) $tree_capacitance(clock)]
close $channel
file rename -force $output.part $output
say "fit-rc: wrote $output"
say [exec cat $output]
