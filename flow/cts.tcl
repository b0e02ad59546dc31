# Clock trees
source flow/load.tcl
load_stage place.odb
set ::clock_tree_built 0
load_timing
set db [ord::get_db]
set block [ord::get_db_block]
set step [ord::microns_to_dbu 1.0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The tree builder stops at a dont_touch cell on a clock net (ODB-0370), and
# the mux's own cells are resized below, so they are freed until the tree is built.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock mux at the sinks' centroid
# clk_g4, clk_g3 and scan_clk each get one buffered feed to the mux, and the
# tree starts where its sinks are balanced. With the mux at the south edge,
# scan_clk ran the height of the die to it and the tree carried it back north.
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      incr sum_y [lindex [pin_center $iterm] 1]
      incr count
    }
  }
}
set root_x [expr {([lindex [port_center clk_g4] 0] + [lindex [port_center clk_g3] 0]) / 2}]
set core_y [[$block getCoreArea] yMin]
set root_y [expr {($sum_y / $count - $core_y) / $row_height * $row_height + $core_y}]

replace_cell [get_cells u_clock_mux/u_or] OR3x4_ASAP7_75t_SL

# The two functional branches take mirrored places about the OR gate, and the
# scan branch sits on the row above it.
set beside {
  u_clock_mux/u_or         {0 0}
  u_clock_mux/u_icg_g4     {-3 0}
  u_clock_mux/u_icg_g3     {3 0}
  u_clock_mux/u_icg_scan   {0 1}
}
set west 0
set east 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_clock_mux/* $name]} {
    continue
  }
  if {[dict exists $beside $name]} {
    lassign [dict get $beside $name] dx rows
  } elseif {[string match *g3* $name]} {
    set dx [expr {4 + ($east % 6) * 2}]
    set rows [expr {-1 - $east / 6}]
    incr east
  } else {
    set dx [expr {-4 - ($west % 6) * 2}]
    set rows [expr {-1 - $west / 6}]
    incr west
  }
  $inst setLocation [expr {$root_x + $dx * $step}] [expr {$root_y + $rows * $row_height}]
  $inst setPlacementStatus PLACED
}

# Clock gates split by placement cluster
# A gate whose registers spread across a lane drove one long leaf, which was
# the latest arrival and the worst clock pin slew. Each gate is copied once
# for every cluster of at most 16 registers within 20 um, and every copy has
# the gate's own CLK, ENA and SE nets, so the function is unchanged. The
# copies are ICGx3, close to the builder's leaf buffers in drive.
set gate_master [$db findMaster ICGx3_ASAP7_75t_SL]
set cluster_size 16
set cluster_span [expr {20 * $step}]

proc split_cluster {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $::cluster_size && $width + $height <= $::cluster_span} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]]] \
            [split_cluster [lrange $sorted $half end]]]
}

proc drives_macro {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clock_mux/* [$inst getName]]} {
    continue
  }
  if {[drives_macro $inst]} {
    continue
  }
  lappend gates $inst
}

set copies 0
set cells {}
set members_of {}
foreach gate $gates {
  set name [$gate getName]
  set output [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend points [list $iterm {*}[pin_center $iterm]]
    }
  }
  $gate swapMaster $gate_master
  set index 0
  foreach cluster [split_cluster $points] {
    if {$index == 0} {
      set cell $gate
      set net $output
    } else {
      set cell [odb::dbInst_create $block $gate_master "${name}_cluster$index"]
      foreach pin {CLK ENA SE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_cluster$index"]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      foreach point $cluster {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set xs [lmap point $cluster {lindex $point 1}]
    set ys [lmap point $cluster {lindex $point 2}]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    $cell setLocation $x [expr {$y / $row_height * $row_height}]
    $cell setPlacementStatus PLACED
    lappend cells $cell
    dict set members_of [$cell getName] [lmap point $cluster {lindex $point 0}]
    incr index
  }
}
puts "cts: [llength $gates] clock gates, $copies copies added"

detailed_placement
foreach inst [$block getInsts] {
  if {[string match u_clock_mux/* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
set or_location [[$block findInst u_clock_mux/u_or] getLocation]
puts "cts: clock mux at [ord::dbu_to_microns [lindex $or_location 0]] [ord::dbu_to_microns [lindex $or_location 1]]"

# Gated registers on the tree
# While the tree is built, the registers behind each gate copy sit on the
# gate's own clock net, so the builder places its leaves where all the
# registers are. Each copy then takes the input of a leaf buffer.
foreach cell $cells {
  set clock_net [[$cell findITerm CLK] getNet]
  foreach iterm [dict get $members_of [$cell getName]] {
    $iterm disconnect
    $iterm connect $clock_net
  }
  [$cell findITerm CLK] disconnect
}

# SRAM clock gates off the tree
# The builder puts macros on a tree of their own with fewer levels than the
# register tree, which clocked them well ahead of the registers beside them,
# and drove four read clocks (rclk) from one leaf, so every SRAM clock gate
# joins its register tree at the leaves afterwards. The gate takes the place
# of a leaf buffer beside its pin.
set write_gate [$db findMaster ICGx8DC_ASAP7_75t_SL]
set read_gate [$db findMaster ICGx5_ASAP7_75t_SL]
set waiting {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || $pin_name ni {clk wclk rclk}} {
      continue
    }
    set gate NULL
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName]/$pin_name is not driven by a clock gate"
    }
    $gate swapMaster [expr {$pin_name eq "rclk" ? $read_gate : $write_gate}]
    set clock [$gate findITerm CLK]
    lappend waiting [list $clock [$clock getNet]]
    $clock disconnect
  }
}
puts "cts: [llength $waiting] macro clock gates taken off the tree"

# Trees of clk_dp and hclk, SLVT from the root down
# Only the two roots are listed, so the builder buffers neither the gated
# nets nor the source clocks, which get their own feeds below.
set hclk_root [[[$block findInst u_hclk_mux/u_mux] findITerm Y] getNet]
clock_tree_synthesis \
  -clk_nets "clk_dp [$hclk_root getName]" \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -repair_clock_nets

# Clock gates in place of a leaf buffer
# Each copy takes the input of the leaf buffer that holds most of its
# registers, and its registers leave that leaf for the copy's own net.
set gates_on {}
foreach cell $cells {
  set count {}
  foreach iterm [dict get $members_of [$cell getName]] {
    dict incr count [[$iterm getNet] getName]
  }
  set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
  set leaf [$block findNet $leaf_name]
  set source $leaf
  set buffer NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
      set source [[$buffer findITerm A] getNet]
    }
  }
  set net [[$cell findITerm GCLK] getNet]
  foreach iterm [dict get $members_of [$cell getName]] {
    $iterm disconnect
    $iterm connect $net
  }
  dict lappend gates_on [$source getName] $cell
}

# A gate's clock pin loads 2.2 fF, two and a half times a leaf buffer's, so
# the gates of one leaf-level net get a driver of their own beside that net's
# driver. Gated and free registers then both see two stages below it.
set gate_drivers 0
dict for {source_name members} $gates_on {
  set source [$block findNet $source_name]
  set driver NULL
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    foreach cell $members {
      [$cell findITerm CLK] connect $source
    }
    continue
  }
  set name "[$driver getName]_gates"
  set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] $name]
  # A net never takes its driver's name, since the SPEF reader then takes the
  # net's nodes for pins of that instance and drops its parasitics.
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach cell $members {
    [$cell findITerm CLK] connect $net
  }
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  incr gate_drivers
}

# Leaf buffers left without registers
set removed 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if {[$iterm isOutputSignal]} {
    odb::dbInst_destroy [$iterm getInst]
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "cts: [llength $cells] clock gates in place of leaf buffers on $gate_drivers drivers of their own, $removed empty leaf buffers removed"

# Source clock feeds
# Each source clock is buffered twice on its way to the mux, by a BUFx16f
# halfway and one beside its pin. clk_g4 and clk_g3 take mirrored places, so
# the two functional modes see the same feed.
lassign [[$block findInst u_clock_mux/u_or] getLocation] mux_x mux_y
foreach {name side} {clk_g4 -1 clk_g3 1} {
  lassign [port_center $name] x y
  set x [ord::dbu_to_microns [expr {$mux_x + $side * 2 * $step}]]
  foreach y [list [expr {($y + $mux_y) / 2}] [expr {$y + $row_height}]] {
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net $name \
      -location [list $x [ord::dbu_to_microns $y]] -buffer_name ${name}_feed -net_name ${name}_feed_net
  }
}

# scan_clk also reaches the hclk test mux, 18 um away on the north edge,
# over a delay line of its own that starts at the pin, so that its wire stays
# off the scan_clk feed. In shift the tester strobes every port against the
# mean scan_clk arrival at the registers, which the clk_dp tree sets. With one
# buffer here the hclk registers saw scan_clk 118 ps (SS) to 84 ps (FF) ahead
# of that mean, and ahb_hrdata missed its output hold by 20.6 ps at FF
# (route-02). The line holds HCLK_TEST_STAGES clock buffers spread from the
# pin towards the mux, and brings the hclk registers to the clk_dp mean in
# shift. gen4 and gen3 don't pass it, since the mux selects hclk there.
lassign [port_center scan_clk] x y
lassign [pin_center [[$block findInst u_hclk_mux/u_mux] findITerm B1]] test_x test_y
set stages $::env(HCLK_TEST_STAGES)
for {set stage 0} {$stage < $stages} {incr stage} {
  set fraction [expr {double($stage) / $stages}]
  insert_buffer -buffer_cell $::env(HCLK_TEST_CELL) -load_pins [get_pins u_hclk_mux/u_mux/B1] \
    -location [list [ord::dbu_to_microns [expr {round($x + $fraction * ($test_x - $x))}]] \
      [ord::dbu_to_microns [expr {$y - 2 * $row_height}]]] \
    -buffer_name scan_clk_test -net_name scan_clk_test_net
}
set middle [list [ord::dbu_to_microns [expr {($x + $mux_x) / 2}]] [ord::dbu_to_microns [expr {($y + $mux_y) / 2}]]]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [get_pins u_clock_mux/u_icg_scan/CLK] \
  -location $middle -buffer_name scan_clk_feed -net_name scan_clk_feed_net
set feed [get_pins -of_objects [get_nets -of_objects [get_pins u_clock_mux/u_icg_scan/CLK]] -filter "direction == output"]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [get_pins -of_objects [get_cells -of_objects $feed] -filter "direction == input"] \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y - 2 * $row_height}]]] \
  -buffer_name scan_clk_feed -net_name scan_clk_feed_net
foreach name {clk_g4 clk_g3 scan_clk} {
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    puts "cts: $name feeds [get_full_name $pin]"
  }
}

# SRAM clock gates onto the leaf level
# An SRAM clock pin loads 25 fF, as much as 50 flops, so its gate drives it
# alone from beside the pin, fed from the net that feeds the leaf buffer
# nearest to it, at the drive that the floorplan gave it.
proc leaf_buffers {root_net} {
  set buffers {}
  set todo [list $root_net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        if {[string match clknet_leaf_* [$output getName]]} {
          lappend buffers $inst
        } else {
          lappend todo $output
        }
      }
    }
  }
  return $buffers
}

set buffers_of {}
foreach pair $waiting {
  lassign $pair iterm root_net
  set key [$root_net getName]
  if {![dict exists $buffers_of $key]} {
    dict set buffers_of $key [leaf_buffers $root_net]
  }
  lassign [pin_center $iterm] x y
  set best $root_net
  set nearest Inf
  foreach buffer [dict get $buffers_of $key] {
    lassign [pin_center [$buffer findITerm Y]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best [[$buffer findITerm A] getNet]
    }
  }
  $iterm connect $best
  puts "cts: [[$iterm getInst] getName] on [$best getName], [format %.1f [ord::dbu_to_microns $nearest]] um from the leaf buffer"
}

foreach inst $held {
  $inst setDoNotTouch 1
}

detailed_placement
mirror_cells
check_placement -verbose
global_connect
write_db $build/6_1_tree.odb

# Reports
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.txt
report_cts -out_file $build/reports/cts_tree.txt
