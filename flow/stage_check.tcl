foreach lib $::env(SS_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
# constraints, macros and supplies, as the stage names them
set checks $::env(STAGE_CHECKS)
set faults 0

# constraints
# Before the chains are stitched the scan inputs of the flops float, so this waits for the stitched netlist.
if {"constraints" in $checks} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
    puts "stage check: unconstrained endpoints, unclocked registers or loops, listed above"
    incr faults
  }
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "stage check: macro $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    puts "stage check: macro $name is turned [$inst getOrient]"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "stage check: macro $name reaches outside the core"
    incr faults
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      puts "stage check: macros $name and $other_name overlap"
      incr faults
    }
  }
  lappend macros [list $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
if {[llength $macros] == 0} {
  puts "stage check: no macro in the design"
  incr faults
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$unconnected < 10} {
        puts "stage check: [$inst getName]/[[$iterm getMTerm] getName] is on no $kind net"
      }
      incr unconnected
    }
  }
}
if {$unconnected} {
  puts "stage check: $unconnected supply pins unconnected"
  incr faults
}

if {$faults} {
  error "stage check: $faults faults in $::env(STAGE_DB)"
}
puts "stage check: $checks passed, [llength $macros] macros"
