# Global placement, timing driven
source flow/load.tcl
load_stage 4_scan.odb
load_timing

# The clock muxes keep the cells chosen for their matched branches.
set_dont_touch [get_cells {u_clock_mux/* u_hclk_mux/*}]

# Synthesis buffers go, so placement and repair start from the logic alone.
remove_buffers

# Synthesis gives each module one tie cell of each kind, which in a lane
# drives 1,300 fF of SRAM mask pins. Every load gets a tie cell of its own.
foreach {cell port} [concat $::env(TIE_HIGH) $::env(TIE_LOW)] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# The placer weights the nets of critical paths from trial repairs but keeps
# none of their buffers. Keeping them cost 17 minutes of rebuffering on this
# design, and repair after stitching does the same work.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -keep_resize_below_overflow 0

# The port registers, fixed at their pins so far, may now be legalized. The
# macro clock gates stay where the floorplan put them, beside their pins.
proc drives_macro {inst} {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}
set macro_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] == "FIRM" && ![[$inst getMaster] isBlock]} {
    if {[string match ICG* [[$inst getMaster] getName]] && [drives_macro $inst]} {
      incr macro_gates
      continue
    }
    $inst setPlacementStatus PLACED
  }
}
puts "global place: $macro_gates macro clock gates kept at their pins"

estimate_parasitics -placement
report_worst_slack -max -digits 1
write_db $build/5_1_global.odb
