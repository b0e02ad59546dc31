# Detailed routing of an ECO on a routed database
# The router can stop on a pin that it finds no access point for (DRT-1231),
# on a net that the ECO did not touch, beside a new cell. The wires of that
# pin's net are then destroyed as well and the routing runs again. Each
# attempt has its own log, named by the ECO.
proc route_eco {dir tag} {
  set block [ord::get_db_block]
  set_thread_count $::env(ROUTE_THREADS)
  for {set attempt 1} {1} {incr attempt} {
    set log $dir/logs/${tag}_route_$attempt.log
    if {![catch {tee -file $log [list detailed_route -output_drc $dir/route_drc.rpt -verbose 1]} message]} {
      return
    }
    set file [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    if {$attempt == 3 || ![llength $pins]} {
      error "$tag: detailed routing stopped in attempt $attempt: $message"
    }
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      puts "$tag: no access point on $pin, net [$net getName] routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
