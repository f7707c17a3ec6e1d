source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

read_db $::env(START_DB)
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# connections of the fix
set connections {}
set channel [open $::env(ECO4_SPARES)]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 3} {
    error "eco4 patch: cannot read '$line' in $::env(ECO4_SPARES)"
  }
  lappend connections $line
}
close $channel

# Every net that gains or loses a pin is laid again in full, so its wire goes
# here, and the finish stage routes exactly the nets that have none.
set changed [dict create]
foreach connection $connections {
  lassign $connection inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco4 patch: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco4 patch: no pin $inst_name/$pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} continue
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  dict set changed $net_name 1
  $iterm connect $net
}

# layers of the start wires that go
# A net laid again in full may change every layer that its start wire used.
set channel [open $reports_dir/eco4_start_layers.txt w]
set start_layers [dict create]
foreach net_name [lsort [dict keys $changed]] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire eq "NULL"} continue
  set layers [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict set layers [$layer getName] 1
      dict set start_layers [$layer getName] 1
    }
  }
  puts $channel [format "%-28s %s" $net_name [lsort [dict keys $layers]]]
}
close $channel
puts "eco4 patch: start wires of the changed nets lie on [lsort [dict keys $start_layers]]"

set destroyed 0
foreach net_name [dict keys $changed] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  if {[llength [$net getITerms]] < 2} {
    error "eco4 patch: net $net_name is left with [llength [$net getITerms]] pins"
  }
}

# checks of the edit
# Each used cell keeps its place, and each input of every spare cell is on a net.
set open_inputs {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend open_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_inputs]} {
  error "eco4 patch: [llength $open_inputs] spare inputs are open: [lrange $open_inputs 0 4]"
}
if {[llength [$block getInsts]] != $start_cells} {
  error "eco4 patch: [llength [$block getInsts]] cells against $start_cells in the start"
}

set channel [open $results_dir/eco4_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
puts "eco4 patch: [llength $connections] pins connected, [dict size $changed] nets to route\
  ($destroyed start wires taken out), $start_cells cells as in the start"

write_db $results_dir/1_patch.odb
write_def $results_dir/1_patch.def
write_verilog $results_dir/1_patch.v
