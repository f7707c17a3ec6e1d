# The kit ships Verilog models of its RVT cells only. The LVT and SLVT cells
# have the same functions, so their models are the RVT ones renamed. The
# primitives that every file repeats are guarded there against a second
# definition.
proc write_cell_models {path} {
  set folder $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
  set sources [lsort [glob -nocomplain $folder/asap7sc7p5t_*_RVT_*.v]]
  lappend sources $folder/empty.v
  if {[llength $sources] < 6 || ![file exists $folder/empty.v]} {
    error "no cell models in $folder"
  }
  set output [open $path w]
  foreach source $sources {
    set channel [open $source]
    set text [read $channel]
    close $channel
    foreach flavour {R L SL} {
      regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavour renamed
      puts $output $renamed
    }
  }
  close $output
}

# Runs the simulator command that make gives in SIMULATE, with its output in
# a log, and prints the bench's figure line. A run passes only if it exits 0
# and its last line is the bench's own PASS line.
proc run_simulation {log figure pass_line} {
  if {![info exists ::env(SIMULATE)] || $::env(SIMULATE) eq ""} {
    error "SIMULATE does not name a simulator command"
  }
  set failed [catch {exec {*}$::env(SIMULATE) > $log 2>@1}]
  set channel [open $log]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  foreach line [lsearch -all -inline -glob $lines "$figure *"] {
    puts $line
  }
  if {$failed} {
    puts stderr [join [lsearch -all -inline -not -glob [lrange $lines end-19 end] "$figure *"] \n]
    error "the simulator failed, see $log"
  }
  if {[lindex $lines end] ne $pass_line} {
    error "the bench did not end with '$pass_line', see $log"
  }
}
