source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

read_db $::env(START_DB)
source $::env(SPARES_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]
set start_nets [llength [$block getNets]]

# fill under the groups
# Only the fill that a spare cell covers goes; the gaps that this leaves
# beside the cells are filled again after routing.
set fill_masters [lmap name $::env(FILL_CELLS) {regsub {[^_]+$} $name *}]
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $fill_masters {
    if {[string match $pattern $master]} {
      dict lappend fill_by_row [[$inst getBBox] yMin] $inst
      break
    }
  }
}

set removed 0
foreach cell $spare_cells {
  lassign $cell name master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco3 patch: no master $master_name"
  }
  set x2 [expr {$x + [$master getWidth]}]
  set kept {}
  foreach fill [expr {[dict exists $fill_by_row $y] ? [dict get $fill_by_row $y] : {}}] {
    set box [$fill getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x} {
      odb::dbInst_destroy $fill
      incr removed
    } else {
      lappend kept $fill
    }
  }
  dict set fill_by_row $y $kept
}

# spare cells
# Each goes to the sites that the plan gave it, in its row's orientation; nothing else moves.
set orients {N R0 S R180 FN MY FS MX}
foreach cell $spare_cells {
  lassign $cell name master_name x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient [dict get $orients $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
global_connect

# tie nets
# Every spare input is held low by a tie cell of its own group, never by a
# rail, so that a later fix cuts the tie net in metal alone. Outputs stay open.
foreach tie $spare_ties {
  lassign $tie net_name tie_name loads
  set net [odb::dbNet_create $block $net_name]
  [[$block findInst $tie_name] findITerm L] connect $net
  foreach {inst_name pin} $loads {
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
      error "eco3 patch: $inst_name/$pin is not a free pin"
    }
    $iterm connect $net
  }
}

# checks of the edit
set open_inputs {}
foreach cell $spare_cells {
  set inst [$block findInst [lindex $cell 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend open_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_inputs]} {
  error "eco3 patch: [llength $open_inputs] spare inputs are not tied: [lrange $open_inputs 0 4]"
}
check_placement
puts "eco3 patch: $spare_groups groups, [llength $spare_cells] cells and [llength $spare_ties] tie nets added,\
  $removed fill cells taken out; [expr {[llength [$block getInsts]] - $start_cells}] cells and\
  [expr {[llength [$block getNets]] - $start_nets}] nets more than the start"

write_db $results_dir/1_patch.odb
write_def $results_dir/1_patch.def
write_verilog $results_dir/1_patch.v
