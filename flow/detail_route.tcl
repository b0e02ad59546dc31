# Detailed routing
source flow/load.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build/7_1_groute.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
write_db $build/7_route.odb
