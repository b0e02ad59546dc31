# DEF, netlist and router checks of the ECO's database
source flow/load.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set eco $::env(ECO_DIR)
read_db $eco/eco.odb

check_antennas -report_file $eco/antenna.rpt
check_placement -verbose
write_def $eco/eco.def
write_verilog -remove_cells [concat $::env(PHYSICAL_ONLY_CELLS)] $eco/eco.v
