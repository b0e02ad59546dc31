# Parasitics of a routed database, in a session of their own
# Extraction drops the router's patches from the database in memory, so the
# database read here is never written back.
source flow/load.tcl
read_db $::env(EXTRACT_ODB)
file delete $::env(EXTRACT_SPEF)
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)]} {
  error "no parasitics extracted from $::env(EXTRACT_ODB)"
}
