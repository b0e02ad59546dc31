# Leakage and clock power of the spares at one corner
# Power is read without activity, which leaves leakage exact and gives each
# flop the internal power of its clock pin. The gates' inputs are held, so
# their internal power here is the default activity's and is left out.
source eco/timing.tcl
load_mode $::env(ECO_SPEF)

tee -quiet -variable report [list report_power -instances [get_cells spare_g*] -digits 6]
set leakage 0.0
set flop_internal 0.0
set cells 0
foreach line [split $report \n] {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(spare_g\S+)$} $line -> internal switching leak total name]} {
    set leakage [expr {$leakage + $leak}]
    if {[string match *_flop* $name]} {
      set flop_internal [expr {$flop_internal + $internal}]
    }
    incr cells
  }
}
if {$cells != [llength [get_cells spare_g*]]} {
  error "spares power: read $cells of [llength [get_cells spare_g*]] spare cells from report_power"
}
tee -quiet -variable design [list report_power -digits 6]
regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+(\S+)} $design -> design_leakage design_total
set file [open $::env(SPARES_POWER_OUT) w]
puts $file [format "%s %s spares %d leakage_uW %.3f flop_clock_uW %.3f design_leakage_uW %.3f" \
  $mode $corner $cells [expr {$leakage * 1e6}] [expr {$flop_internal * 1e6}] [expr {$design_leakage * 1e6}]]
close $file
puts "spares power: [string trim [read [open $::env(SPARES_POWER_OUT)]]]"
