source [file dirname [info script]]/timer.tcl

set side $::env(SIDE)
set corner [string tolower $::env(CORNER)]
set figures [input_file check-liberty FIGURES_DIR]/$corner.txt

# The model's arcs must agree with the block's own timing within this many ps.
# Both sides come from one timer and one extraction, so what is left is the
# interpolation of the model's tables between their index points.
set tolerance 2.0

# port groups by clock and direction
# Resets are left out: the block times them against a bound of its own
# (set_max_delay), where the model gives a setup arc to each clock. scan_en
# is held by case analysis and has no arc.
set groups {
  index_stream    core_clk input  {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}
  index_ready     core_clk output {s_axis_tready}
  gathered_stream core_clk output {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}
  gathered_ready  core_clk input  {m_axis_tready}
  axi_inputs      mc_clk   input  {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}
  axi_outputs     mc_clk   output {m_axi_araddr[*] m_axi_arvalid m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_rready}
  scan_in_core    core_clk input  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                   scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
  scan_out_core   core_clk output {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                   scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}
  scan_in_mc      mc_clk   input  {scan_in[15]}
  scan_out_mc     mc_clk   output {scan_out[15]}
}
set unchecked {core_rst_n mc_rst_n scan_en}

# input transition (ps) and output load (fF) of each condition
set conditions {{0 5} {40 20}}

# Every clocked port gets a delay of 0 against its clock at the port, and no
# uncertainty, so that both sides give the port's own setup, hold and
# clock-to-output.
proc constrain_ports {} {
  global groups
  foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
  }
  foreach {group clock direction patterns} $groups {
    set ports [get_ports $patterns]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock $ports
    } else {
      set_output_delay 0 -clock $clock $ports
    }
  }
}

# setup, hold, late and early clock-to-output, in ps, of every clocked port,
# for rising and falling data
proc measure {} {
  global groups conditions
  set found {}
  foreach condition $conditions {
    lassign $condition transition load
    set_input_transition $transition [all_inputs]
    set_load $load [all_outputs]
    foreach {group clock direction patterns} $groups {
      set period [get_property [get_clocks $clock] period]
      foreach port [get_ports $patterns] {
        set values {}
        foreach delay {max min} {
          foreach edge {rise fall} {
            set slack [get_property $port slack_${delay}_$edge]
            if {$slack eq "INF"} {
              lappend values -
            } elseif {$delay eq "max"} {
              lappend values [expr {$period - $slack}]
            } elseif {$direction eq "input"} {
              lappend values [expr {-$slack}]
            } else {
              lappend values $slack
            }
          }
        }
        lappend found [list $condition [get_full_name $port] $group {*}$values]
      }
    }
  }
  return $found
}

proc covered_ports {} {
  global groups unchecked
  set names {}
  foreach {group clock direction patterns} $groups {
    foreach port [get_ports $patterns] {
      lappend names [get_full_name $port]
    }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $names && $name ni $unchecked && ![llength [get_clocks -quiet $name]]} {
      stop check-liberty "port $name is in no group of this check"
    }
  }
  foreach port [all_outputs] {
    if {[get_full_name $port] ni $names} {
      stop check-liberty "port [get_full_name $port] is in no group of this check"
    }
  }
}

if {$side eq "block"} {
  set layout [input_file check-liberty LAYOUT]
  set spef [input_file check-liberty SPEF]
  set sdc [input_file check-liberty SDC]
  read_corners $corner
  read_layout $layout
  read_parasitics $spef $corner

  # The port budgets then count from the clock port, as the model's arcs do.
  read_constraints $sdc 0
  set_propagated_clock [all_clocks]
  covered_ports
  constrain_ports

  set channel [open $figures w]
  foreach clock [all_clocks] {
    puts $channel [list clock [get_name $clock] [get_property $clock period]]
  }
  foreach line [measure] {
    puts $channel [list port {*}$line]
  }
  close $channel
  say "check-liberty: block figures at [string toupper $corner] in $figures"
  exit 0
}

# the model in a wrapper of its own, as the top instantiates it
set liberty [input_file check-liberty LIBERTY]
set lef [input_file check-liberty LEF]
set netlist [input_file check-liberty NETLIST]
set block_figures {}
set channel [open $figures]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "clock"} {
    dict set periods [lindex $line 1] [lindex $line 2]
  } elseif {[lindex $line 0] eq "port"} {
    lappend block_figures [lrange $line 1 end]
  }
}
close $channel
if {![llength $block_figures]} {
  stop check-liberty "$figures holds no port figures"
}

set declarations {}
set names {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[regexp {^\s*wire\M} $line]} {
    break
  }
}
close $channel
if {![llength $names]} {
  stop check-liberty "$netlist declares no port"
}
set wrapper [file rootname $figures]_wrapper.v
set channel [open $wrapper w]
puts $channel "module sge_model_check ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  sge u_block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel

read_lef $::env(TECH_LEF)
read_lef $lef
read_liberty $liberty
read_verilog $wrapper
link_design sge_model_check

dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]

# The model's checks hold the block's derates, its delays do not. The top
# derates the block's cell as it derates its own cells, by the variation of
# the block's constraints.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
covered_ports
constrain_ports
set model_figures [measure]

if {[llength $model_figures] != [llength $block_figures]} {
  stop check-liberty "the model gives [llength $model_figures] port figures, the block [llength $block_figures]"
}

# comparison by group
set directions {}
foreach {group clock direction patterns} $groups {
  dict set directions $group $direction
}
set labels {input {setup hold} output {late early}}
set faults {}
set worst {}
foreach block $block_figures model $model_figures {
  set block_values [lassign $block condition port group]
  set model_values [lassign $model model_condition model_port model_group]
  if {$condition ne $model_condition || $port ne $model_port} {
    stop check-liberty "figures out of step at $port and $model_port"
  }
  foreach kind {first first second second} edge {rise fall rise fall} block_value $block_values model_value $model_values {
    if {$block_value eq "-" && $model_value eq "-"} continue
    if {$block_value eq "-" || $model_value eq "-"} {
      lappend faults "$port $edge at $condition: block $block_value, model $model_value"
      continue
    }
    set difference [expr {$model_value - $block_value}]
    set key [list $group $condition $kind]
    if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $difference "$port $edge"]
    }

    # the binding port of the group: the latest, but the earliest output
    set sign [expr {$kind eq "second" && [dict get $directions $group] eq "output" ? -1 : 1}]
    set binding [list $group $condition $kind block]
    if {![dict exists $worst $binding] || $sign * $block_value > $sign * [dict get $worst $binding]} {
      dict set worst $binding $block_value
      dict set worst [list $group $condition $kind model] $model_value
    }
    if {abs($difference) > $tolerance} {
      set label [lindex [dict get $labels [dict get $directions $group]] [expr {$kind eq "first" ? 0 : 1}]]
      lappend faults [format "%s %s %s at %s: block %.1f, model %.1f ps" $port $edge $label [join $condition /] $block_value $model_value]
    }
  }
}

say [format "check-liberty %s: %-16s %-7s %-6s %9s %9s  %s" [string toupper $corner] group condition figure block model "largest difference"]
foreach {group clock direction patterns} $groups {
  foreach condition $conditions {
    foreach kind {first second} label [dict get $labels $direction] {
      set key [list $group $condition $kind]
      if {![dict exists $worst $key]} {
        lappend faults "$group has no timed port at [join $condition /]"
        continue
      }
      lassign [dict get $worst $key] difference port
      say [format "check-liberty %s: %-16s %-7s %-6s %9.1f %9.1f %8.2f at %s" [string toupper $corner] $group [join $condition /] $label \
        [dict get $worst [list {*}$key block]] [dict get $worst [list {*}$key model]] $difference $port]
    }
  }
}

if {[llength $faults]} {
  stop check-liberty "[llength $faults] figures of the model at [string toupper $corner] differ from the block's by more than $tolerance ps, such as [join [lrange $faults 0 4] {; }]" 1
}
say "check-liberty [string toupper $corner]: every figure of [llength $model_figures] ports and conditions within $tolerance ps"
