lassign $argv folder netlist stages top threads
set removed {scan_out}
set ignored {TAPCELL_* FILLER* DECAP*}
file mkdir $folder/in

# netlist copy, with the removed outputs turned into wires
set channel [open $netlist]
set text [read $channel]
close $channel
foreach port $removed {
  if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> header]} {
    puts stderr "eqcheck_job: no module $top in $netlist"
    exit 1
  }
  set ports [split [string range $text {*}$header] ,]
  set kept [lsearch -all -inline -not -regexp $ports "^\\s*\\\\?$port\\s*\$"]
  if {[llength $kept] == [llength $ports]} {
    puts stderr "eqcheck_job: $netlist has no port $port"
    exit 1
  }
  set kept [join $kept ,]
  set text [string replace $text {*}$header $kept]
  if {![regsub "\\moutput(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?\\\\?$port\\s*;)" $text {wire\1} text]} {
    puts stderr "eqcheck_job: no output declaration of $port in $netlist"
    exit 1
  }
}
set channel [open $folder/in/net.v w]
puts -nonewline $channel $text
close $channel

# stages of synthesis as hints
file delete -force $folder/in/stages
file copy $stages $folder/in/stages

# A metal-only fix builds a new register from a spare flop of another name, so
# the hints' line for that register names the flop of the netlist instead.
if {[info exists ::env(EQ_REGISTERS)] && $::env(EQ_REGISTERS) ne ""} {
  set channel [open $::env(EQ_REGISTERS)]
  set renames {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
    if {[llength $line] != 2} {
      puts stderr "eqcheck_job: cannot read '$line' in $::env(EQ_REGISTERS)"
      exit 1
    }
    lappend renames {*}$line
  }
  close $channel
  set channel [open $folder/in/stages/ladder.txt]
  set lines [split [read $channel] \n]
  close $channel
  foreach {source instance} $renames {
    set found 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
      set fields [split [lindex $lines $index] \t]
      if {[lindex $fields 0] eq $source && [lindex $fields 1] eq "kept"} {
        lset lines $index [join [lreplace $fields 2 2 $instance] \t]
        incr found
      }
    }
    if {$found != 1} {
      puts stderr "eqcheck_job: $found lines for register $source in the synthesis hints"
      exit 1
    }
  }
  set channel [open $folder/in/stages/ladder.txt w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}

# An x of the reference (a read past the end of a vector, say) lets any value of the netlist pass, as in the RTL.
set channel [open $folder/in/ref.findings]
set kinds [lmap line [split [read $channel] \n] { lindex $line 0 }]
close $channel
if {"stop" in $kinds} {
  puts stderr "eqcheck_job: the reference was not written, see $folder/in/ref.findings"
  exit 1
}
set golden_x free
foreach kind {x undriven full_case parallel_case} {
  if {$kind in $kinds} {
    set golden_x dont_care
  }
}

# job
set here [file dirname [file normalize [info script]]]
set channel [open $here/eqcheck.yaml]
set job [read $channel]
close $channel
set quoted [lmap lib $::env(SS_LIB_FILES) { string cat ' $lib ' }]
set job [string map [list @TOP@ $top @LIBERTY@ [join $quoted {, }] @IGNORED@ [join [lmap cell $ignored { string cat ' $cell ' }] {, }] @THREADS@ $threads @GOLDEN_X@ $golden_x] $job]
set channel [open $folder/job.yaml w]
puts -nonewline $channel $job
close $channel
