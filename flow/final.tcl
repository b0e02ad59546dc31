# Final database, DEF, netlist and routed timing at both corners
source flow/load.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $build/8_eco.odb
global_connect

# Router checks
check_antennas -report_file $build/reports/antenna.rpt
check_placement -verbose

# Hand-off files of the layout. The DEF goes out before extraction, which
# drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $::env(PHYSICAL_ONLY_CELLS)] $build/final.v

# Routed timing
set ::clock_tree_built 1
load_timing
# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
set reports $build/reports
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
  -digits 1 -corner slow > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner fast > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_wns -digits 1 > $reports/final_summary.txt
report_tns -digits 1 >> $reports/final_summary.txt
report_worst_slack -min -digits 1 >> $reports/final_summary.txt
report_design_area
report_cell_usage -file $reports/final_cells.txt
