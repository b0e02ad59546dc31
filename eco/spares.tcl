# Spare cell groups in the fill of the hold ECO's routed database
source flow/load.tcl
source eco/route.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(SPARES_START)
set block [ord::get_db_block]
set dir $::env(SPARES_DIR)
file mkdir $dir/logs

# Group content
# Every data input of a group is held by the group's own TIELO, so a
# metal-only fix lifts one pin off that net and no other group is touched.
# The flops are clocked from the leaf net of the nearest register, so a fix
# rewires only D and QN. The order is the order of the cells along the row.
set content {
  tie    TIELOx1_ASAP7_75t_R
  inv0   INVx1_ASAP7_75t_R
  inv1   INVx1_ASAP7_75t_R
  nand0  NAND2x1_ASAP7_75t_R
  nand1  NAND2x1_ASAP7_75t_R
  nor0   NOR2x1_ASAP7_75t_R
  xnor0  XNOR2x2_ASAP7_75t_R
  ao21   AO21x1_ASAP7_75t_R
  ao22   AO22x1_ASAP7_75t_R
  flop0  DFFHQNx1_ASAP7_75t_L
  flop1  DFFHQNx1_ASAP7_75t_L
}
set db [ord::get_db]
set group_width 0
dict for {role name} $content {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  dict set masters $role $master
  incr group_width [$master getWidth]
}

set distance [ord::microns_to_dbu $::env(SPARE_DISTANCE)]
set spread [ord::microns_to_dbu $::env(SPARE_SPREAD)]
set reach [expr {$distance - $spread}]
set box_x [ord::microns_to_dbu $::env(SPARE_BOX_X)]
set box_rows $::env(SPARE_BOX_ROWS)

# Clock of a register's clock net, found by walking up the tree to the root
# of clk_dp or hclk through buffers and clock gates
proc clock_of {net} {
  global clock_by_net
  set start [$net getName]
  if {[info exists clock_by_net($start)]} {
    return $clock_by_net($start)
  }
  set clock none
  for {set level 0} {$level < 24} {incr level} {
    set name [$net getName]
    if {$name eq "clk_dp" || $name eq "hclk_root"} {
      set clock $name
      break
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      break
    }
    set net $input
  }
  set clock_by_net($start) $clock
  return $clock
}

# Registers, fill and rows
# The spare flops join free leaf nets of the clk_dp and hclk trees, the ones
# that no clock gate drives, so they always run.
set registers {}
set leaves {}
set fill_by_row {}
set row_height 0
foreach row [$block getRows] {
  set row_height [[$row getSite] getHeight]
  break
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    dict lappend fill_by_row [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax]]
  } elseif {[regexp {^(SDFH|DFFHQN)} [$master getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock_net [[$inst findITerm CLK] getNet]
    lappend registers [list $x $y [clock_of $clock_net]]
    if {[regexp {^clknet_leaf_\d+_(clk_dp|hclk_root)$} [$clock_net getName]]} {
      lappend leaves [list $x $y $clock_net [clock_of $clock_net]]
    }
  }
}

# Registers in the channels between macros
# A register with two macros within a channel's width sits in a channel or at
# its mouth. A channel is too full for a group, so such registers are served
# from the channel's ends and take the longer reach.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set channel_width [ord::microns_to_dbu $::env(SPARE_CHANNEL_WIDTH)]
set channel_reach [expr {[ord::microns_to_dbu $::env(SPARE_CHANNEL_DISTANCE)] - $spread}]
set in_channels 0
set placed_registers {}
foreach register $registers {
  lassign $register x y clock
  set near 0
  foreach box $macros {
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    if {$dx + $dy <= $channel_width} {
      incr near
    }
  }
  if {$near >= 2} {
    lappend placed_registers [list $x $y $channel_reach $clock]
    incr in_channels
  } else {
    lappend placed_registers [list $x $y $reach $clock]
  }
}
set registers $placed_registers
puts "spares: $in_channels registers in channels between macros"
puts "spares: [llength $registers] registers, group width [ord::dbu_to_microns $group_width] um"

# Abutting fill cells make one span
set flop_width [[dict get $masters flop0] getWidth]
set narrowest [[dict get $masters inv0] getWidth]
dict for {row spans} $fill_by_row {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && [lindex $merged end 1] == $low} {
      lset merged end 1 $high
    } else {
      lappend merged $span
    }
  }
  dict set fill_by_row $row $merged
}

# Room in the box that a group at (x, y) clears
# Fill spans are short among the logic, so a box must hold half as much fill
# again as a group's width, in spans that take at least an inverter, and spans
# for three flops, for the legalizer to fit every spare inside it.
proc room {x y} {
  global fill_by_row row_height box_x box_rows flop_width narrowest group_width
  set centre [expr {$y / $row_height}]
  set total 0
  set flops 0
  for {set row [expr {$centre - $box_rows}]} {$row <= $centre + $box_rows} {incr row} {
    if {![dict exists $fill_by_row $row]} {
      continue
    }
    foreach span [dict get $fill_by_row $row] {
      lassign $span low high
      set low [expr {max($low, $x - $box_x)}]
      set high [expr {min($high, $x + $box_x)}]
      if {$high - $low >= $narrowest} {
        incr total [expr {$high - $low}]
        incr flops [expr {($high - $low) / $flop_width}]
      }
    }
  }
  return [expr {2 * $total >= 3 * $group_width && $flops >= 3}]
}

# The nearest place around (x, y) with room, within a reach
proc nearest_room {x y {limit 0}} {
  global reach
  if {!$limit} {
    set limit $reach
  }
  set step [ord::microns_to_dbu 1]
  for {set ring 0} {$ring * $step <= $limit} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {[room $px $py]} {
          return [list $px $py]
        }
      }
    }
  }
  return {}
}

# Registers with no centre within their reach
proc uncovered {registers centres} {
  set left {}
  foreach register $registers {
    lassign $register x y limit
    set near 0
    foreach centre $centres {
      if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $limit} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend left $register
    }
  }
  return $left
}

# Lattice of group centres
# Points lie in rows one reach apart, two reaches apart along a row, and every
# other row is shifted by one reach. No point of the core is then farther than
# one reach from a lattice point. A point with no register within reach is
# dropped, and each kept point moves to the nearest place with room.
set core [$block getCoreArea]
set centres {}
set row_index 0
for {set y [expr {[$core yMin] + $reach / 2}]} {$y < [$core yMax]} {incr y $reach} {
  set x0 [expr {[$core xMin] + $reach / 2 + ($row_index % 2) * $reach}]
  for {set x $x0} {$x < [$core xMax]} {incr x [expr {2 * $reach}]} {
    if {[llength [uncovered $registers [list [list $x $y]]]] == [llength $registers]} {
      continue
    }
    set place [nearest_room $x $y]
    if {[llength $place]} {
      lappend centres $place
    }
  }
  incr row_index
}
puts "spares: [llength $centres] groups on the lattice"

# Registers out of reach
# Moving a point to room can leave registers out of its reach. Each round takes
# the first such register and adds a group at the place with room within its
# reach that serves most of the registers still out of reach.
set left [uncovered $registers $centres]
set step [ord::microns_to_dbu 1]
while {[llength $left]} {
  lassign [lindex $left 0] x y limit
  set best {}
  set best_count 0
  for {set dx [expr {-($limit / $step)}]} {$dx * $step <= $limit} {incr dx} {
    set span [expr {($limit - abs($dx) * $step) / $step}]
    for {set dy -$span} {$dy <= $span} {incr dy} {
      set place [list [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]]
      if {![room {*}$place]} {
        continue
      }
      set count [expr {[llength $left] - [llength [uncovered $left [list $place]]]}]
      if {$count > $best_count} {
        set best $place
        set best_count $count
      }
    }
  }
  if {![llength $best]} {
    error "spares: no room within reach of register at [lindex $left 0]"
  }
  lappend centres $best
  set left [uncovered $left [list $best]]
}
puts "spares: [llength $centres] groups after the reach check"

if {[info exists ::env(SPARES_LIMIT)]} {
  set centres [lrange $centres 0 [expr {$::env(SPARES_LIMIT) - 1}]]
  puts "spares: limited to [llength $centres] groups"
}

# Incremental global routing
# The router is opened before the edits, so that the tie nets are new to it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route_layers
global_route -start_incremental

# Fill out of the way
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach centre $centres {
    lassign $centre x y
    if {[$box xMax] > $x - $box_x && [$box xMin] < $x + $box_x &&
        abs([$box yMin] / $row_height - $y / $row_height) <= $box_rows} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "spares: $removed fill cells removed"

# Clocks of the registers within reach of a group, the more common first
proc group_clocks {x y} {
  global registers
  set count [dict create clk_dp 0 hclk_root 0]
  foreach register $registers {
    lassign $register register_x register_y limit clock
    if {$clock ne "none" && abs($register_x - $x) + abs($register_y - $y) <= $limit} {
      dict incr count $clock
    }
  }
  set clocks {}
  foreach {clock number} [lsort -stride 2 -index 1 -integer -decreasing $count] {
    if {$number > 0} {
      lappend clocks $clock
    }
  }
  if {![llength $clocks]} {
    set clocks clk_dp
  }
  return $clocks
}

proc nearest_leaf {x y clock} {
  global leaves
  set nearest {}
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net leaf_clock
    if {$leaf_clock ne $clock} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net]
    }
  }
  return [lindex $nearest 1]
}

# Groups, tie nets and clocks
# Where both clocks have registers within reach, each flop takes one.
set group 0
set clock_nets {}
foreach centre $centres {
  lassign $centre x y
  set prefix [format spare_g%03d $group]
  set net [odb::dbNet_create $block ${prefix}_low]
  set clocks [group_clocks $x $y]
  set flop_clocks {}
  foreach clock [list [lindex $clocks 0] [lindex $clocks end]] {
    set leaf [nearest_leaf $x $y $clock]
    lappend flop_clocks $leaf
    dict set clock_nets [$leaf getName] 1
  }
  set x_start [expr {$x - $group_width / 2}]
  set offset 0
  dict for {role master} $masters {
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setLocation [expr {$x_start + $offset}] [expr {$y / $row_height * $row_height}]
    $inst setPlacementStatus PLACED
    incr offset [$master getWidth]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        # Tree nets are dont_touch, which odb enforces on a new connection
        set clock [lindex $flop_clocks [expr {$role eq "flop1"}]]
        set kept [$clock isDoNotTouch]
        $clock setDoNotTouch 0
        $iterm connect $clock
        $clock setDoNotTouch $kept
      } elseif {$role eq "tie" || [$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
  }
  incr group
}
global_connect

# Legal places
# Every cell that was there before is locked, so the legalizer moves only the
# spares, into the fill's room. The holes left are filled again.
set status {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
filler_placement -prefix FILLER_SPARE_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Spares are kept from any later repair or resizing
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
write_db $dir/placed_only.odb

# Nets over the spares
# Wires that were routed over fill now run over the spares' pins and
# obstructions on M1 and M2, and the router mends only the nets that it
# routes, so each such net is routed again.
exec openroad -python -no_splash -exit scripts/spare_crossings.py --db $dir/placed_only.odb \
  --out $dir/crossing_nets.txt >@ stdout 2>@ stderr
set file [open $dir/crossing_nets.txt]
set crossing [split [string trim [read $file]] \n]
close $file
foreach name $crossing {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "spares: [llength $crossing] nets over the spares routed again"

# Routing of the tie nets and the leaf nets that the flops joined
foreach name [dict keys $clock_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $dir/clock_nets.txt w]
puts $file [join [lsort [dict keys $clock_nets]] \n]
close $file
puts "spares: [llength $centres] groups, [dict size $clock_nets] leaf nets joined"
global_route -end_incremental
if {[info exists ::env(SPARES_SKIP_ROUTE)]} {
  exit
}
# The whole block is routed: with every other net held, the router left 9
# shorts among these 1,705 nets after its 12 iterations on route-09's spares
# (it cannot move a held neighbour), in 47 minutes at 31.7 GB, where the
# whole block routed clean in 28 minutes at 34.8 GB.
route_eco $dir spares
write_db $dir/spares.odb
