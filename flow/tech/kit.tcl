set out [file normalize [lindex $argv 0]]
set here [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set pdk $::env(PDK_ROOT)/asap7
file mkdir $out/lib

proc need {path} {
  if {![file exists $path]} {
    puts stderr "kit: missing $path"
    exit 1
  }
  return $path
}

# Liberty
# LVT carries most of the logic, SLVT the late paths (at most 35% of cells) and RVT the rest.
# At SS and 100 C an SLVT inverter is a sixth faster than LVT and leaks six times as much.
set flavours {L SL R}
set corners {SS TT FF}
set groups {AO OA SIMPLE INVBUF SEQ}
set dates {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123}
set macros {fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64}

proc plain_copy {source} {
  global out
  set name [file rootname [file tail $source]]
  if {[file extension $source] ne ".gz"} {
    return $source
  }
  set target $out/lib/$name
  set in [open $source rb]
  zlib push gunzip $in
  set text [read $in]
  close $in
  set temporary $target.part
  set channel [open $temporary wb]
  puts -nonewline $channel $text
  close $channel
  file rename -force $temporary $target
  return $target
}

array set libs {}
set cells {}
foreach corner $corners {
  set libs($corner) {}
  foreach flavour $flavours {
    foreach group $groups {
      set pattern $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_[dict get $dates $group].lib*
      set found [glob -nocomplain $pattern]
      if {[llength $found] != 1} {
        puts stderr "kit: expected one file for $pattern, found [llength $found]"
        exit 1
      }
      set copy [plain_copy [lindex $found 0]]
      lappend libs($corner) $copy
      if {$corner eq "SS"} {
        set channel [open $copy]
        foreach {- name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} [read $channel]] {
          lappend cells $name
        }
        close $channel
      }
    }
  }
}

# macros have typical views only, used at every corner under a 10% derate
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
  lappend macro_libs [need $platform/lib/NLDM/$macro.lib]
  lappend macro_lefs [need $platform/lef/$macro.lef]
}

# LEF, GDS and CDL of each flavour
set cell_lefs {}
set gds {}
set cdl {}
foreach flavour $flavours {
  lappend cell_lefs [need $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
  lappend gds [need $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds]
  lappend cdl [need $pdk/netlist/asap7sc7p5t_28_${flavour}.cdl]
}

# don't-use lists, the last entry that matches a cell decides
source $here/dont_use.tcl
set barred(all) {}
set barred(synthesis) {}
set report {}
foreach entry $dont_use {
  lassign $entry pattern stages reason
  if {![llength [lsearch -all -glob $cells $pattern]]} {
    puts stderr "kit: dont_use pattern $pattern matches no cell"
    exit 1
  }
}
foreach cell [lsort -unique $cells] {
  set decision ""
  foreach entry $dont_use {
    lassign $entry pattern stages reason
    if {[string match $pattern $cell]} {
      set decision [list $stages $reason]
    }
  }
  if {$decision eq ""} continue
  lassign $decision stages reason
  lappend barred(synthesis) $cell
  if {$stages eq "all"} {
    lappend barred(all) $cell
  }
  lappend report "$cell\t$stages\t$reason"
}
set channel [open $out/dont_use.rpt w]
puts $channel [join $report \n]
close $channel

# wire values before routing
# The fitted file decides every layer, via and wire kind that it names. The
# platform's set and the extraction rules fill in the rest.
source $here/rc.tcl
array set layer_resistance {}
array set layer_capacitance {}
array set via_resistance {}
array set wire_rc {}

proc read_rc {path} {
  global layer_resistance layer_capacitance via_resistance wire_rc
  set layers {}
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
      set layer_resistance($layer) $r
      set layer_capacitance($layer) $c
      lappend layers $layer
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via r]} {
      set via_resistance($via) $r
    } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind r c]} {
      set wire_rc($kind) [list $r $c]
    }
  }
  return $layers
}

set setrc [need $platform/setRC.tcl]
read_rc $setrc
if {![info exists wire_rc(signal)] || [array size layer_resistance] < 7} {
  puts stderr "kit: $setrc no longer has the expected set_layer_rc and set_wire_rc lines"
  exit 1
}
array unset wire_rc
set fitted [need $here/$fitted_rc]
set fitted_layers [read_rc $fitted]
foreach kind {signal clock} {
  if {![info exists wire_rc($kind)]} {
    puts stderr "kit: $fitted has no $kind wire values"
    exit 1
  }
}
lassign $capacitance_like layer model
if {$layer ni $fitted_layers} {
  set layer_capacitance($layer) $layer_capacitance($model)
}
set rules [need $platform/rcx_patterns.rules]
set channel [open $rules]
set text [read $channel]
close $channel
foreach layer $resistance_from_rules {
  set number [string range $layer 1 end]
  if {![regexp "Metal $number RESOVER 0\\s*\\nDIST\[^\\n\]*\\n\\S+ \\S+ \\S+ (\\S+)" $text -> r]} {
    puts stderr "kit: no resistance for $layer in $rules"
    exit 1
  }
  set layer_resistance($layer) $r
  set layer_capacitance($layer) 0
}
set channel [open $out/rc.tcl w]
foreach layer [lsort -dictionary [array names layer_resistance]] {
  puts $channel "set_layer_rc -layer $layer -resistance $layer_resistance($layer) -capacitance $layer_capacitance($layer)"
}
foreach via [lsort -dictionary [array names via_resistance]] {
  puts $channel "set_layer_rc -via $via -resistance $via_resistance($via)"
}
foreach kind {signal clock} {
  puts $channel "set_wire_rc -$kind -resistance [lindex $wire_rc($kind) 0] -capacitance [lindex $wire_rc($kind) 1]"
}
close $channel

# variables of the stages
set primary [lindex $flavours 0]
set values [list \
  PLATFORM asap7 \
  PLATFORM_DIR $platform \
  TECH_LEF [need $platform/lef/asap7_tech_1x_201209.lef] \
  SC_LEF $cell_lefs \
  ADDITIONAL_LEFS $macro_lefs \
  ADDITIONAL_LIBS $macro_libs \
  CORNERS {ss ff} \
  SS_LIB_FILES [concat $libs(SS) $macro_libs] \
  TT_LIB_FILES [concat $libs(TT) $macro_libs] \
  FF_LIB_FILES [concat $libs(FF) $macro_libs] \
  LIB_FILES [concat $libs(SS) $macro_libs] \
  GDS_FILES $gds \
  GDS_ALLOW_EMPTY {fake.*} \
  CDL_FILES $cdl \
  DONT_USE_CELLS $barred(all) \
  SYNTH_DONT_USE_CELLS $barred(synthesis) \
  SET_RC_TCL $out/rc.tcl \
  RCX_RULES $rules \
  MAKE_TRACKS [need $platform/openRoad/make_tracks.tcl] \
  KLAYOUT_TECH_FILE [need $platform/KLayout/asap7.lyt] \
  KLAYOUT_DRC_FILE [need $platform/drc/asap7.lydrc] \
  PLACE_SITE asap7sc7p5t \
  TAP_CELL_NAME TAPCELL_ASAP7_75t_$primary \
  FILL_CELLS [lmap name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { string cat $name _ASAP7_75t_ $primary }] \
  TIEHI_CELL_AND_PORT [list TIEHIx1_ASAP7_75t_$primary H] \
  TIELO_CELL_AND_PORT [list TIELOx1_ASAP7_75t_$primary L] \
  HOLD_BUF_CELL BUFx2_ASAP7_75t_R \
]
set channel [open $out/tech.sh.part w]
foreach {name value} $values {
  puts $channel "export $name='$value'"
}
close $channel
file rename -force $out/tech.sh.part $out/tech.sh
