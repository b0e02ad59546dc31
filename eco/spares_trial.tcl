# Metal-only change on a copy of the spares database: one group's inverter
# pair put ahead of a register's D pin, which keeps the function
source eco/timing.tcl
source eco/route.tcl
load_mode $::env(ECO_SPEF)
set trial $::env(TRIAL_DIR)
file mkdir $trial/logs
set setup_floor $::env(TRIAL_SETUP_FLOOR)

# Register and group
# The first group, in name order, with a scan register within 10 um of its
# inverters whose D pin has the setup slack to take two inverters at SS.
set groups {}
foreach inst [$block getInsts] {
  if {[string match spare_g*_inv0 [$inst getName]]} {
    lappend groups [$inst getName]
  }
}
set chosen {}
foreach group [lsort $groups] {
  set inv0 [$block findInst $group]
  lassign [$inv0 getLocation] group_x group_y
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $group_x) + abs($y - $group_y) > [ord::microns_to_dbu 10]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/D] slack_max]
    if {$slack ne "INF" && $slack >= $setup_floor} {
      set chosen [list [string range $group 0 end-5] $inst $slack]
      break
    }
  }
  if {[llength $chosen]} {
    break
  }
}
if {![llength $chosen]} {
  error "trial: no register near a group has $setup_floor ps of setup slack"
}
lassign $chosen group register slack
puts "trial: [$register getName]/D, setup slack [format %.1f $slack] ps in $mode at $corner, through ${group}_inv0 and ${group}_inv1"

# Rewiring
# The spares and their tie net are dont_touch, which odb enforces on every
# connection, so the two inverters and the tie net are freed for the edit.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route_layers
global_route -start_incremental

set inv0 [$block findInst ${group}_inv0]
set inv1 [$block findInst ${group}_inv1]
set tie [$block findNet ${group}_low]
foreach object [list $inv0 $inv1 $tie] {
  $object setDoNotTouch 0
}
set data_pin [$register findITerm D]
set data [$data_pin getNet]
set first [odb::dbNet_create $block ${group}_trial_inverted]
set second [odb::dbNet_create $block ${group}_trial_restored]
$data_pin disconnect
[$inv0 findITerm A] disconnect
[$inv0 findITerm A] connect $data
[$inv0 findITerm Y] connect $first
[$inv1 findITerm A] disconnect
[$inv1 findITerm A] connect $first
[$inv1 findITerm Y] connect $second
$data_pin connect $second
foreach object [list $inv0 $inv1 $tie] {
  $object setDoNotTouch 1
}

# Routing
# Only the register's old data net, which lost its load, and the tie net,
# which lost two, are routed again, with the two new nets.
set touched [list $data $tie $first $second]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set start [clock seconds]
route_held $trial trial $trial/trial.odb $::env(MAX_ROUTING_LAYER)
puts "trial: detailed routing took [expr {[clock seconds] - $start}] s"
