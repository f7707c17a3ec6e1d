# inputs
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
set names [concat CORNERS REPORT BASE_DB BASE_SPEF BASE_SDC GRADE_DB GRADE_SPEF GRADE_SDC \
  [lmap corner $corners {string toupper ${corner}_LIB_FILES}]]
foreach name $names {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "grade leakage: $name is not set"
  }
  foreach file [expr {$name in {CORNERS REPORT} ? {} : $::env($name)}] {
    if {![file readable $file]} {
      error "grade leakage: $name names $file, which cannot be read"
    }
  }
}

# name and leakage of each row of a power report
# A line that is no row, header, rule or line of shares stops the run.
proc power_rows {text headers part} {
  set values [string map {N {(-?[0-9]\.[0-9]+e[-+][0-9]+)}} {N\s+N\s+N\s+N}]
  set rows {}
  foreach line [split [string trim $text \n] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {$words in {{Group Internal Switching Leakage Total} {Internal Switching Leakage Total} {Power Power Power Power (Watts)}} ||
        [regexp {^-+$} $line] || [regexp {^(\s+[0-9.]+%)+$} $line]} {
      incr headers -1
    } elseif {[regexp [string cat {^(\w+)\s+} $values {\s+[0-9.]+%$}] $line -> name - - leakage -] ||
        [regexp [string cat {^\s*} $values {\s+(\S+)$}] $line -> - - leakage - name]} {
      lappend rows [string map {\\ {}} $name] $leakage
    } else {
      error "grade leakage: unparsed line in the power report of $part: $line"
    }
  }
  if {$headers != 0} {
    error "grade leakage: the power report of $part lacks its headers"
  }
  return $rows
}

# one layout at one corner, in a session of its own
if {[info exists ::env(LEAKAGE_PART)]} {
  lassign $::env(LEAKAGE_PART) layout corner part_file
  set part "$layout at $corner"
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(${layout}_DB)
  set setup_margin 0
  set ::clock_tree_built 1
  read_sdc $::env(${layout}_SDC)
  read_spef $::env(${layout}_SPEF)

  # class of each instance
  # The database escapes brackets in names and the report may not, so both lose their backslashes.
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set class macro
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_} $cell]} {
      set class physical
    } elseif {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> class]} {
      error "grade leakage: [$inst getName] of $part is a $cell, neither a cell of the kit nor a macro"
    }
    dict set class_of [string map {\\ {}} [$inst getName]] $class
  }

  # leakage of every instance
  # A logic cell without a Liberty view shows no leakage, so a logic cell without leakage stops the run.
  with_output_to_variable text {report_power -instances [get_cells *] -digits 6}
  array set count {R 0 L 0 SL 0 macro 0 physical 0}
  array set watts {R 0 L 0 SL 0 macro 0 physical 0}
  foreach {name leakage} [power_rows $text 3 $part] {
    if {![dict exists $class_of $name]} {
      error "grade leakage: $name of the power report of $part is not in the layout, or is listed twice"
    }
    set class [dict get $class_of $name]
    dict unset class_of $name
    if {$class ne "physical" && $leakage <= 0} {
      error "grade leakage: $name of $part has no leakage"
    }
    incr count($class)
    set watts($class) [expr {$watts($class) + $leakage}]
  }
  if {[dict size $class_of]} {
    error "grade leakage: the power report of $part leaves out [dict size $class_of] instances, first [lindex $class_of 0]"
  }

  # The summary's groups must give the same sums.
  with_output_to_variable text {report_power -digits 6}
  set group [power_rows $text 5 $part]
  foreach {label classes names} {"standard cells" {R L SL} {Sequential Combinational Clock} macros macro Macro
      "all cells" {R L SL macro physical} Total} {
    set sum [tcl::mathop::+ {*}[lmap class $classes {set watts($class)}]]
    set grouped [tcl::mathop::+ {*}[lmap name $names {dict get $group $name}]]
    if {abs($sum - $grouped) > 1e-4 * $grouped} {
      error "grade leakage: $label of $part leak $sum W by instance and $grouped W by group"
    }
  }
  set channel [open $part_file w]
  puts $channel "[list set count($layout,$corner) [array get count]]\n[list set watts($layout,$corner) [array get watts]]"
  close $channel
  exit
}

# sessions
foreach layout {BASE GRADE} {
  foreach corner $corners {
    set part_file $::env(REPORT).$layout.$corner
    set ::env(LEAKAGE_PART) [list $layout $corner $part_file]
    if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads [sta::thread_count] [info script] >@ stdout 2>@ stderr}]} {
      error "grade leakage: the session of $layout at $corner failed"
    }
    source $part_file
    file delete $part_file
  }
}

# sums of both layouts, and the columns of base, grade and change
proc totals {table corner classes} {
  return [lmap layout {BASE GRADE} {tcl::mathop::+ {*}[lmap class $classes {dict get [set ::${table}($layout,$corner)] $class}]}]
}
proc columns {values form change_form} {
  lassign $values base grade
  return [list [format $form $base] [format $form $grade] [format $change_form [expr {$grade - $base}]]]
}

# comparison
set channel [open $::env(REPORT) w]
puts $channel "leakage by threshold-voltage flavour, default activity (input duty 0.5)"
puts $channel "standard cells: all but the macros and the fill, tap and decap cells, which are counted apart"
puts $channel "base: $::env(BASE_DB) with $::env(BASE_SDC)\ngrade: $::env(GRADE_DB) with $::env(GRADE_SDC)"
set line "%-18s %7s %7s %7s %10s %10s %10s"
foreach corner $corners {
  puts $channel "\n[format $line "corner $corner" base grade change "base uW" "grade uW" "change uW"]"
  foreach {label classes} {"RVT (_R)" R "LVT (_L)" L "SLVT (_SL)" SL "standard cells" {R L SL} macros macro
      "fill, tap, decap" physical} {
    set microwatts [lmap value [totals watts $corner $classes] {expr {1e6 * $value}}]
    puts $channel [format $line $label {*}[columns [totals count $corner $classes] %d %+d] {*}[columns $microwatts %.3f %+.3f]]
  }
  set shares [lmap table {count watts} {lmap slvt [totals $table $corner SL] all [totals $table $corner {R L SL}] {
    expr {100.0 * $slvt / $all}}}]
  puts $channel [format $line "SLVT share" {*}[columns [lindex $shares 0] %.1f%% %+.1f] {*}[columns [lindex $shares 1] %.1f%% %+.1f]]
}
close $channel
puts stderr "grade leakage: $::env(REPORT)"
