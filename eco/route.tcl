# Detailed routing of the whole block after an ECO
# Only the spares ECO routes so (eco/spares.tcl). The router can stop on a
# pin that it finds no access point for (DRT-1231), on a net that the ECO did
# not touch, beside a new cell. The wires of that pin's net are then
# destroyed as well and the routing runs again. Each attempt has its own
# log, named by the ECO.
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

# Routing of an ECO's own nets
# The hold ECOs and the revision route only the nets that they left without
# a wire, with every other net held as special shapes for the run
# (eco/route_held.py), so the router neither walks the whole block (about 25
# minutes and 35 GB on this block) nor moves a wire of a net that the ECO
# never touched. Sign-off's routing check then judges what it left. A metal
# revision passes M4 as its top layer, and its clock nets then use M2 to M4
# as the others do; with every layer, clock nets keep the flow's lowest
# clock layer.
proc route_held {dir tag out top_layer} {
  write_db $dir/${tag}_unrouted.odb
  write_def $dir/${tag}_unrouted.def
  set clock_bottom $::env(MIN_ROUTING_LAYER)
  if {$top_layer eq $::env(MAX_ROUTING_LAYER)} {
    set clock_bottom $::env(MIN_CLOCK_LAYER)
  }
  set log $dir/logs/${tag}_route_held.log
  exec openroad -python -no_splash -threads $::env(ROUTE_THREADS) -exit eco/route_held.py \
    --db $dir/${tag}_unrouted.odb --def $dir/${tag}_unrouted.def --out $out \
    --threads $::env(ROUTE_THREADS) --signal-layers $::env(MIN_ROUTING_LAYER)-$top_layer \
    --clock-layers $clock_bottom-$top_layer --drc $dir/${tag}_route_drc.rpt \
    --nets $dir/${tag}_routed_nets.txt > $log 2>@1
  puts "[file tail $dir]: [exec grep {^route_held:} $log]"
}
