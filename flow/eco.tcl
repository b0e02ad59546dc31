# Timing ECO on the routed database, on extracted parasitics
# Only threshold flavours are swapped. The LVT, RVT and SLVT cells of one
# function and size share their outline and pins, so the routed wires stay as
# they are and only the GDS is written again. This session finds the swaps
# and lists them, and flow/eco_apply.py makes them on the routed database.
source flow/load.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $build/7_route.odb
set ::clock_tree_built 1
load_timing
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# Parasitics of the routed wires
# Extraction runs in a session of its own, since it drops the router's patches
# from the database that it reads. The kit has one set of extraction rules,
# which serves both corners.
set spef $build/7_route.spef
exec env EXTRACT_ODB=$build/7_route.odb EXTRACT_SPEF=$spef \
  openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $spef
read_spef -corner fast $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight]]
}

# Setup by flavour swaps
# The resizer's swap callback reaches the global router, which crashes
# (signal 11 in addDirtyNet) unless its incremental mode has been opened, and
# which then drops the wires of every net on a swapped cell. So this database
# is never written. Pin swaps would change which wire reaches which pin, so
# they are left out.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering \
  -skip_buffer_removal -skip_last_gasp

# Every change must keep the cell's outline. The swap can also pick another
# drive strength, and such a cell takes the SLVT flavour of its old size instead.
set swapped 0
set kept_size 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: $name was added"
  }
  lassign [dict get $before $name] old_master width height
  if {$old_master eq [$master getName]} {
    continue
  }
  if {$width != [$master getWidth] || $height != [$master getHeight]} {
    set fastest [[ord::get_db] findMaster [regsub {_(L|R|SL)$} $old_master _SL]]
    $inst swapMaster $fastest
    incr kept_size
    if {[$fastest getName] eq $old_master} {
      continue
    }
  }
  set master [$inst getMaster]
  if {$width != [$master getWidth] || $height != [$master getHeight]} {
    error "eco: $name changed outline from $old_master to [$master getName]"
  }
  incr swapped
}
puts "eco: $kept_size cells kept their size in the SLVT flavour"
if {[llength [$block getInsts]] != [dict size $before]} {
  error "eco: instances were removed"
}
puts "eco: $swapped cells swapped to another flavour"

set swaps [open $build/8_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set old_master [lindex [dict get $before [$inst getName]] 0]
  if {$old_master ne [[$inst getMaster] getName]} {
    puts $swaps "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $swaps

# Reports
set reports $build/reports
report_checks -path_delay max -group_path_count 10 -digits 1 -corner slow > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $reports/eco_hold.txt
report_wns -digits 1 > $reports/eco_summary.txt
report_tns -digits 1 >> $reports/eco_summary.txt
report_worst_slack -min -digits 1 >> $reports/eco_summary.txt
