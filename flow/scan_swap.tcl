source [file dirname [info script]]/settings.tcl
set results_dir $::env(RESULTS_DIR)

foreach lib $::env(SS_LIB_FILES) {
  read_liberty $lib
}
read_db $results_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# flops to scan twins
# The kit's scan flops have only QN. A flop with Q keeps its stored value and
# gets an inverter ahead of D, so that QN drives the old Q net.
# Flops with an asynchronous reset (the reset synchronizers) have no twin and stay.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFF([HL])QN?x(\d)} $master_name {SDF\1x\2} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  set name [$inst getName]
  set placed [$inst isPlaced]
  set orient [$inst getOrient]
  lassign [$inst getOrigin] x y
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [$inst findITerm QN]
  set has_q [expr {$output eq "NULL"}]
  if {$has_q} {
    set output [$inst findITerm Q]
  }
  set output [$output getNet]

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  if {$placed} {
    $flop setOrient $orient
    $flop setOrigin $x $y
    $flop setPlacementStatus PLACED
  }
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable
  if {$output ne "NULL"} {
    [$flop findITerm QN] connect $output
  }
  if {$has_q} {
    regexp {_ASAP7_75t_\w+$} $twin_name flavour
    set inverter [odb::dbInst_create $block [$db findMaster INVx1$flavour] ${name}_d_inv]
    set inverted_data [odb::dbNet_create $block ${name}_d_n]
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $inverted_data
    [$flop findITerm D] connect $inverted_data
    incr inverted
  } else {
    [$flop findITerm D] connect $data
  }
  incr swapped
}
puts "scan swap: $swapped flops, $inverted with an inverter ahead of D"

write_db $results_dir/2_scan_swap.odb
write_def $results_dir/2_scan_swap.def
