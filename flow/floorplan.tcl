source [file dirname [info script]]/settings.tcl
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir

foreach lib $::env(SS_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design sge
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
source $::env(MARGINS_TCL)
set setup_margin $stage_setup_margin(floorplan)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The outline comes from the settings (die_width, die_height), which fix it, so
# it no longer follows the netlist. Its core must stay on whole sites and rows,
# or the rows come out short.
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set sites [expr {$core_width * $dbu / [$site getWidth]}]
set rows [expr {$core_height * $dbu / [$site getHeight]}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
  error "floorplan: core $core_width x $core_height um is not a whole number of sites and rows"
}
puts [format "outline: die %.3f x %.3f um, core %d sites by %d rows" \
  $die_width $die_height [expr {round($sites)}] [expr {round($rows)}]]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(MAKE_TRACKS)

# macros by role
proc macros_of {master_name name_pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $name_pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "floorplan: expected $count $master_name instances matching $name_pattern, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

# place_macro puts the pins on tracks, which can push a macro up to one track
# pitch past the core edge that it is set flush with, so it steps back inside.
proc place_at {name x y orientation} {
  global core_margin
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set core [$block getCoreArea]
  set pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / [$block getDbUnitsPerMicron]}]
  set x [expr {$core_margin + $x}]
  set y [expr {$core_margin + $y}]
  for {set try 0} {$try < 4} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set right [expr {[$box xMax] > [$core xMax]}]
    set top [expr {[$box yMax] > [$core yMax]}]
    if {!$right && !$top} break
    set x [expr {$x - $right * $pitch}]
    set y [expr {$y - $top * $pitch}]
  }
  $inst setPlacementStatus FIRM
}

set run_rams [macros_of fakeram7_64x256 *run* 4]
set map_rams [macros_of fakeram7_128x64 *map* 2]
set return_rams [macros_of fakeregfile_64x64 *return* 4]
set perm_rams [macros_of fakeregfile_128x64 *perm* 4]

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# run buffers
# Every fakeram pin sits on the master's west edge (M4), so the west pair is
# mirrored to face the channel. The read data pins lie at the low end of that
# edge, so the lower pair is also flipped in y to bring the read data of all
# four macros together at the middle of the channel.
lassign [macro_size [lindex $run_rams 0]] run_width run_height
set channel_west [expr {$core_width / 2 - $merge_channel / 2}]
set channel_east [expr {$core_width / 2 + $merge_channel / 2}]
set cluster_top [expr {$core_height - $run_height}]
set cluster_bottom [expr {$cluster_top - 2 * $macro_halo - $run_height}]
place_at [lindex $run_rams 0] [expr {$channel_west - $run_width}] $cluster_top MY
place_at [lindex $run_rams 1] [expr {$channel_west - $run_width}] $cluster_bottom R180
place_at [lindex $run_rams 2] $channel_east $cluster_top R0
place_at [lindex $run_rams 3] $channel_east $cluster_bottom MX

# position and offset map
# Stacked east of the cluster, pins toward the dedup and read issue logic.
lassign [macro_size [lindex $map_rams 0]] map_width map_height
set map_x [expr {$channel_east + $run_width + 2 * $macro_halo}]
place_at [lindex $map_rams 0] $map_x [expr {$cluster_bottom + $map_height + 2 * $macro_halo}] MY
place_at [lindex $map_rams 1] $map_x $cluster_bottom MY

# return fifo
# south: a row along the south edge by the R pins, leaving a strip at the east
# edge for the mc_clk logic. Each gap holds the registers and hold buffers at
# one pin edge.
# east: a column standing along the east edge from the south edge up, one halo
# inside the core so that the R and AR pins behind it keep room to reach the
# upper layers, pins west toward the return FIFO and mc_clk logic. The macros
# are two halos apart, since no logic sits between them.
lassign [macro_size [lindex $return_rams 0]] return_width return_height
if {$return_fifo_place eq "south"} {
  set x [expr {$core_width - $mc_strip - $return_width}]
  foreach name [lreverse $return_rams] {
    place_at $name $x 0 R0
    set x [expr {$x - $return_width - $return_gap}]
  }
} elseif {$return_fifo_place eq "east"} {
  set x [expr {$core_width - $macro_halo - $return_width}]
  set y 0.0
  foreach name $return_rams {
    place_at $name $x $y R0
    set y [expr {$y + $return_height + 2 * $macro_halo}]
  }
} else {
  error "floorplan: return_fifo_place is $return_fifo_place, not south or east"
}

# permutation buffer
# A row along the south edge, east of the packer, pins toward the scatter.
lassign [macro_size [lindex $perm_rams 0]] perm_width perm_height
set x $packer_strip
foreach name $perm_rams {
  place_at $name $x 0 MY
  set x [expr {$x + $perm_width + $perm_gap}]
}

# hold buffer room
# Every macro input needs up to five hold buffers once the clock tree is in, so
# the strip in front of each pin edge is kept half empty for them.
set hold_buffer [$db findMaster $::env(HOLD_BUF_CELL)]
set hold_area [expr {5.0 * [$hold_buffer getWidth] * [$hold_buffer getHeight] / $dbu / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inputs 0
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    incr inputs
    set box [$iterm getBBox]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
  }
  set span [expr {double($high - $low) / $dbu}]
  set depth [expr {$inputs * $hold_area / $span / 0.5}]
  set box [$inst getBBox]
  set x_west [expr {double([$box xMin]) / $dbu}]
  set x_east [expr {double([$box xMax]) / $dbu}]
  if {[$inst getOrient] in {MY R180}} {
    set region [list $x_east [expr {double($low) / $dbu}] [expr {$x_east + $depth}] [expr {double($high) / $dbu}]]
  } else {
    set region [list [expr {$x_west - $depth}] [expr {double($low) / $dbu}] $x_west [expr {double($high) / $dbu}]]
  }
  create_blockage -region $region -max_density 50
}

# rows, halos and taps
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
foreach {ports edge from to} $pin_plan {
  set names {}
  foreach pattern $ports {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$edge in {left right}} {
    set length $die_height
  } else {
    set length $die_width
  }
  set_io_pin_constraint -pin_names $names \
    -region $edge:[expr {$from * $length}]-[expr {$to * $length}]
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# pins of a reference layout
# A grade of the block keeps the footprint of the release it is built from, so
# PIN_REFERENCE_DEF gives every signal pin its shape, place and status there.
# The scan pins are fixed there, which keeps the stitch from moving them.
# A layout in another outline (the compact) keeps each pin's edge, its share of
# the edge and so the order: the place along the edge is scaled by the ratio of
# the edges and set on the nearest track of the pin's layer, and the pin stands
# on the new die edge as far in as it stood on the old. Pins keep their
# clearance up to two tracks (below).
if {[info exists ::env(PIN_REFERENCE_DEF)] && $::env(PIN_REFERENCE_DEF) ne ""} {
  set channel [open $::env(PIN_REFERENCE_DEF)]
  set text [read $channel]
  close $channel
  if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> pins_text]} {
    error "floorplan: no PINS section in $::env(PIN_REFERENCE_DEF)"
  }
  if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> reference_width reference_height]} {
    error "floorplan: no DIEAREA from the origin in $::env(PIN_REFERENCE_DEF)"
  }
  set die [$block getDieArea]
  set scaled [expr {$reference_width != [$die xMax] || $reference_height != [$die yMax]}]
  set scaled_pins {}
  set moved 0
  set referenced {}
  foreach entry [regexp -all -inline {\- [^;]+;} $pins_text] {
    if {[string match "*+ SPECIAL*" $entry]} continue
    if {![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} \
        [string map {\n " "} $entry] -> name layer x1 y1 x2 y2 status x y]} {
      error "floorplan: unread pin in $::env(PIN_REFERENCE_DEF): [string range $entry 0 80]"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: $name of $::env(PIN_REFERENCE_DEF) is not a port of the design"
    }
    set entry_place [list $x $y]
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    if {$scaled} {
      # the edge from the pin's place, the track grid from its layer
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      set pitch [$tech_layer getPitch]
      if {$x <= 0 || $x >= $reference_width} {
        set along $y
        set length_old $reference_height
        set length_new [$die yMax]
        set side [expr {$x <= 0 ? "left" : "right"}]
      } elseif {$y <= 0 || $y >= $reference_height} {
        set along $x
        set length_old $reference_width
        set length_new [$die xMax]
        set side [expr {$y <= 0 ? "bottom" : "top"}]
      } else {
        set edge_distance [tcl::mathfunc::min $x $y [expr {$reference_width - $x}] [expr {$reference_height - $y}]]
        if {$edge_distance == $x} {
          set side left
        } elseif {$edge_distance == $y} {
          set side bottom
        } elseif {$edge_distance == $reference_width - $x} {
          set side right
        } else {
          set side top
        }
        if {$side in {left right}} {
          set along $y
          set length_old $reference_height
          set length_new [$die yMax]
        } else {
          set along $x
          set length_old $reference_width
          set length_new [$die xMax]
        }
      }
      set offset [expr {$along % $pitch}]
      set along [expr {$offset + $pitch * round(($along * double($length_new) / $length_old - $offset) / $pitch)}]
      switch $side {
        left { set y $along }
        right { set x [expr {[$die xMax] - ($reference_width - $x)}]; set y $along }
        bottom { set x $along }
        top { set x $along; set y [expr {[$die yMax] - ($reference_height - $y)}] }
      }
      set original [expr {$side in {left right} ? [lindex $entry_place 1] : [lindex $entry_place 0]}]
      dict lappend scaled_pins [list $side $layer] [list $original $along $name $bterm $x1 $y1 $x2 $y2 $x $y $status $pitch]
      dict set referenced $name 1
      incr moved
      continue
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $pin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    dict set referenced $name 1
    incr moved
  }

  # Scaled pins keep their order along each edge and layer, and the clearance
  # that they had, up to two tracks: a pin that rounding brings nearer its
  # neighbour moves on along the edge.
  if {$scaled} {
    dict for {key entries} $scaled_pins {
      lassign $key side layer
      set previous_original ""
      set previous ""
      foreach entry [lsort -integer -index 0 $entries] {
        lassign $entry original along name bterm x1 y1 x2 y2 x y status pitch
        if {$previous ne ""} {
          set gap [expr {min($original - $previous_original, 2 * $pitch)}]
          if {$gap <= 0} {
            error "floorplan: $name shares its place on $side $layer with another pin of $::env(PIN_REFERENCE_DEF)"
          }
          set along [expr {max($along, $previous + $gap)}]
        }
        set length [expr {$side in {left right} ? [$die yMax] : [$die xMax]}]
        if {$along + max(abs($x1), abs($y1), abs($x2), abs($y2)) > $length} {
          error "floorplan: the pins of $side $layer run past the end of the edge at $name"
        }
        switch $side {
          left - right { set y $along }
          bottom - top { set x $along }
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $pin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
        set previous_original $original
        set previous $along
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $referenced [$bterm getName]]} {
      error "floorplan: port [$bterm getName] has no pin in $::env(PIN_REFERENCE_DEF)"
    }
  }
  if {$scaled} {
    puts "floorplan: $moved pins placed as in $::env(PIN_REFERENCE_DEF), scaled from its die of $reference_width x $reference_height along each edge"
  } else {
    puts "floorplan: $moved pins placed as in $::env(PIN_REFERENCE_DEF)"
  }
}

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
