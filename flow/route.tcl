# Global routing, repair on routed estimates and fill
source flow/load.tcl
load_corners 6_3_shift.odb
set ::clock_tree_built 1
load_timing
unset_case_analysis [get_ports scan_en]

# Upper-layer capacitance
# The platform's layer values (setRC.tcl) put M5 to M7 below sign-off's
# extraction. A fit of 539 routed two-pin nets over 30 um in route-02 against
# sign-off's SPEF gave 0.184, 0.207 and 0.211 fF/um for M5, M6 and M7 (7, 18
# and 44% over the platform's), with M2 to M4 and every resistance within the
# fit's noise (runs/slew-01.rst). Long nets run mostly on M5 and M6, so the
# repairs below read their loads from these values; the resistances stay.
foreach {layer resistance capacitance} {
  M5 1.93005E-02 1.843E-01
  M6 1.18619E-02 2.074E-01
  M7 1.25311E-02 2.111E-01
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# Global routing
# M2 and M3 carry the cells' pin access, so they keep more room than the
# upper layers.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
global_route -congestion_iterations 50 \
  -congestion_report_file $build/reports/congestion.rpt -verbose

# Repair on global-route parasitics
# Incremental global routing around the repairs failed on this database with a
# false edge usage of 65535 (GRT-0229), so the repairs run on the global
# route's estimates and the whole design is routed again after them.
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC_FILE)

# The clock muxes' cells are dont_touch, and with a slew margin repair_design
# stops (RSZ-3006) on buffering in front of one, so their input nets are held
# while the repairs run.
set mux_inputs [get_nets -of_objects [get_pins -of_objects [get_cells {u_clock_mux/* u_hclk_mux/*}] \
  -filter "direction == input"]]

# Slew is repaired to ROUTE_SLEW_MARGIN percent under the limit, before and
# after hold repair. route-01's 50 pins over 320 ps after routing had read 3
# to 18% lower on its global route, on weak scan flops and NOR2x1 driving 16
# and 22 loads (three long single-load nets read 32 to 49% lower).
proc repair_and_reroute {round} {
  global build mux_inputs
  estimate_parasitics -global_routing
  set_dont_touch $mux_inputs
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
  unset_dont_touch $mux_inputs
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_route -congestion_iterations 50 \
    -congestion_report_file $build/reports/congestion_repair_$round.rpt -verbose
}

# The route after one round moved setup by 25 ps and hold by 14 ps, and left
# a 34-load net at 345 ps of slew, so a second round repairs on that route.
repair_and_reroute 1
repair_and_reroute 2

set reports $build/reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -digits 1 -corner slow > $reports/groute_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $reports/groute_hold.txt
report_wns -digits 1 > $reports/groute_summary.txt
report_tns -digits 1 >> $reports/groute_summary.txt
report_worst_slack -min -digits 1 >> $reports/groute_summary.txt
report_check_types -max_slew -max_capacitance -violators > $reports/groute_electrical.txt
report_design_area

# Fill before detailed routing
# Filler and decap cells go in before the router, so their rails are routed
# around and no wire is drawn where a decap lands afterwards.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]
write_db $build/7_1_groute.odb
