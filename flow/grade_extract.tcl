foreach name {DEF SPEF TECH_LEF SC_LEF ADDITIONAL_LEFS SS_LIB_FILES PLATFORM_DIR RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grade extraction: $name is not set"
  }
}
foreach file [concat $::env(DEF) $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) \
    $::env(PLATFORM_DIR)/setRC.tcl $::env(RCX_RULES)] {
  if {![file readable $file]} {
    error "grade extraction: missing file $file"
  }
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# The technology LEF gives the cuts no resistance. The platform's RC set gives
# them in kilohm a cut, which set_layer_rc writes into the layers once a
# Liberty file has set the units.
read_liberty [lindex [lsearch -all -inline -glob $::env(SS_LIB_FILES) *INVBUF*] 0]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach layer {V1 V2 V3 V4 V5 V6 V7} {
  if {[[[ord::get_db_tech] findLayer $layer] getResistance] <= 0} {
    error "grade extraction: $layer has no resistance"
  }
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir [file dirname $::env(SPEF)]
write_spef $::env(SPEF)
puts "grade extraction: $::env(SPEF)"
