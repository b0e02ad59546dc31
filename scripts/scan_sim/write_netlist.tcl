# Verilog netlist of a placed or routed database, for the scan shift simulation
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(SCAN_SIM_ODB)
write_verilog $::env(SCAN_SIM_NETLIST)
