foreach lib $::env(SS_LIB_FILES) {
  read_liberty $lib
}
set parameters {}
foreach {name value} $::env(VERILOG_TOP_PARAMS) {
  lappend parameters -parameter $name=$value
}
read_rtl -top $::env(DESIGN_NAME) {*}$parameters {*}$::env(VERILOG_FILES)

# Scan outputs exist in the RTL only as ports, so they are left out of the comparison.
remove_ports scan_out
write_reference -findings $::env(EQ_DIR)/in/ref.findings $::env(EQ_DIR)/in/ref.v
