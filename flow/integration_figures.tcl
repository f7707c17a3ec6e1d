source [file dirname [info script]]/common.tcl
set final $::env(FINAL)
set handoff_dir $::env(HANDOFF_DIR)
set output [open $::env(FIGURES_FILE) w]

proc say {text} {
  puts $::output $text
}

set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $final.odb
foreach corner $corners {
  read_spef -corner $corner $final.spef
}

# The hand-off constraints are read, not the project's, so that the figures
# are those that the integrator gets.
read_sdc $handoff_dir/sge_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
say "layout: $final.odb"
say [format "outline: %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# pins by interface
set interfaces {
  index_stream    {s_axis_*}
  gathered_stream {m_axis_*}
  read_address    {m_axi_ar*}
  read_data       {m_axi_r*}
  core_clock      {core_clk core_rst_n}
  mc_clock        {mc_clk mc_rst_n}
  scan            {scan_*}
}
say ""
# track positions of each pin layer, across the edge that the pin crosses
foreach layer {M4 M5} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  foreach coordinate [$grid getGridX] {
    dict set on_track $layer,x,$coordinate 1
  }
  foreach coordinate [$grid getGridY] {
    dict set on_track $layer,y,$coordinate 1
  }
}
say [format "%-16s %5s %-6s %-6s %9s %9s %10s %10s" interface pins edge layer "from um" "to um" "pitch um" "off track"]
foreach {interface patterns} $interfaces {
  set places {}
  set off_track {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] == [$die xMin]} {
          set edge west
        } elseif {[$box xMax] == [$die xMax]} {
          set edge east
        } elseif {[$box yMin] == [$die yMin]} {
          set edge south
        } elseif {[$box yMax] == [$die yMax]} {
          set edge north
        } else {
          error "pin $name is on no edge"
        }
        set axis [expr {$edge in {west east} ? "y" : "x"}]
        set along [expr {$axis eq "y" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        dict lappend places [list $edge $layer] [expr {double($along) / $dbu}]
        if {![dict exists $on_track $layer,$axis,$along]} {
          dict incr off_track [list $edge $layer]
        }
      }
    }
  }
  dict for {key positions} $places {
    set positions [lsort -real $positions]
    set pitch ""
    foreach first [lrange $positions 0 end-1] second [lrange $positions 1 end] {
      set gap [expr {$second - $first}]
      if {$pitch eq "" || $gap < $pitch} {
        set pitch $gap
      }
    }
    say [format "%-16s %5d %-6s %-6s %9.3f %9.3f %10s %10d" $interface [llength $positions] {*}$key \
      [lindex $positions 0] [lindex $positions end] [expr {$pitch eq "" ? "-" : [format %.3f $pitch]}] \
      [expr {[dict exists $off_track $key] ? [dict get $off_track $key] : 0}]]
  }
}

# insertion delay
# The port budgets count from the mean arrival at the registers, so the top
# balances its clock against that mean.
say ""
say [format "%-8s %-6s %9s %10s %10s %10s" clock corner registers "earliest" "mean" "latest"]
foreach clock {core_clk mc_clk} {
  foreach corner $corners {
    set values [dict values [register_arrivals $clock $corner]]
    if {![llength $values]} {
      error "no register arrival of $clock at $corner"
    }
    say [format "%-8s %-6s %9d %10.1f %10.1f %10.1f" $clock [string toupper $corner] [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
}

# worst slack of the paths from or to a set of ports at one corner
proc port_slack {delay corner direction ports} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner $side $ports \
    -format end -group_path_count 1 -digits 2]
  if {![regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
    return "-"
  }
  return $slack
}

# port budgets and the boundary registers' slack
set groups {
  index_stream    input  {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}
  index_ready     output {s_axis_tready}
  gathered_stream output {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}
  gathered_ready  input  {m_axis_tready}
  axi_inputs      input  {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}
  axi_outputs     output {m_axi_araddr[*] m_axi_arvalid m_axi_rready}
  scan_inputs     input  {scan_in[*]}
  scan_outputs    output {scan_out[*]}
}
say ""
say [format "%-16s %-7s %12s %12s %12s %12s" ports way "setup SS" "hold SS" "hold TT" "hold FF"]
foreach {group direction patterns} $groups {
  set ports [get_ports $patterns]
  say [format "%-16s %-7s %12s %12s %12s %12s" $group $direction [port_slack max ss $direction $ports] \
    [port_slack min ss $direction $ports] [port_slack min tt $direction $ports] [port_slack min ff $direction $ports]]
}

# standard-cell power on the workload, from the idle power check
say ""
set power_log $::env(POWER_LOG)
if {[file readable $power_log]} {
  set channel [open $power_log]
  set text [read $channel]
  close $channel
  foreach window {load idle} {
    if {[regexp -line "^$window: .*standard cells (\[0-9.\]+) mW" $text -> milliwatts]} {
      say [format "standard cells at TT, %s: %.3f mW (%s)" $window $milliwatts $power_log]
    } else {
      say "standard cells at TT, $window: no figure in $power_log"
    }
  }
} else {
  say "standard cells at TT: $power_log is not written, run make check-idle-power"
}
close $output
