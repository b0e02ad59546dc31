# Routing of an ECO's own nets
# Each ECO routes only the nets that it left without a wire, with every other
# net held as special shapes for the run (eco/route_held.py), so the router
# neither walks the whole block (about 25 minutes and 35 GB on this block)
# nor moves a wire of a net that the ECO never touched. Sign-off's routing
# check then judges what it left. A metal revision passes M4 as its top
# layer; clock nets keep the flow's lowest clock layer where the top allows.
proc route_held {dir tag out top_layer} {
  write_db $dir/${tag}_unrouted.odb
  write_def $dir/${tag}_unrouted.def
  set top [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set clock_bottom $::env(MIN_CLOCK_LAYER)
  if {[[[ord::get_db_tech] findLayer $clock_bottom] getRoutingLevel] > $top} {
    set clock_bottom $::env(MIN_ROUTING_LAYER)
  }
  set log $dir/logs/${tag}_route_held.log
  exec openroad -python -no_splash -threads $::env(ROUTE_THREADS) -exit eco/route_held.py \
    --db $dir/${tag}_unrouted.odb --def $dir/${tag}_unrouted.def --out $out \
    --threads $::env(ROUTE_THREADS) --signal-layers $::env(MIN_ROUTING_LAYER)-$top_layer \
    --clock-layers $clock_bottom-$top_layer --drc $dir/${tag}_route_drc.rpt \
    --nets $dir/${tag}_routed_nets.txt > $log 2>@1
  puts "[file tail $dir]: [exec grep {^route_held:} $log]"
}
