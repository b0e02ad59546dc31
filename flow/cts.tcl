# Clock trees
source flow/load.tcl
load_stage place.odb
set ::clock_tree_built 0
load_timing
set block [ord::get_db_block]

# The tree builder stops at a dont_touch cell on a clock net (ODB-0370), and
# the mux's own cells are resized below, so they are freed until the tree is built.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}

# Clock mux at the south middle
# The mux sits right above clk_g4 and clk_g3, so both source clocks reach
# their gates over a few microns and the long run from the mux to the sinks
# is clk_dp, which the tree builder buffers. The two branches take mirrored
# places on either side of the OR gate. The OR gate drives the root buffer,
# so it is taken at its strongest size.
set pins_x {}
foreach name {clk_g4 clk_g3} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  lappend pins_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set root_x [expr {([lindex $pins_x 0] + [lindex $pins_x 1]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_y [expr {[[$block getCoreArea] yMin] + $row_height}]
set step [ord::microns_to_dbu 1.0]

replace_cell [get_cells u_clock_mux/u_or] OR3x4_ASAP7_75t_SL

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
    set rows [expr {1 + $east / 6}]
    incr east
  } else {
    set dx [expr {-4 - ($west % 6) * 2}]
    set rows [expr {1 + $west / 6}]
    incr west
  }
  $inst setLocation [expr {$root_x + $dx * $step}] [expr {$root_y + $rows * $row_height}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match u_clock_mux/* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
set or_location [[$block findInst u_clock_mux/u_or] getLocation]
puts "cts: clock mux at [ord::dbu_to_microns [lindex $or_location 0]] [ord::dbu_to_microns [lindex $or_location 1]]"

# SRAM clock pins off the tree
# The builder gives the macros a tree of their own and clocks them well ahead
# of the registers beside them, so the clk_dp pins join the register tree
# afterwards (the pattern tables' clk and the capture banks' wclk). The read
# clocks (rclk) on hclk stay, since hclk has few registers near
# the macros and 4 ns to spare.
set waiting {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {clk wclk}} {
      lappend waiting [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $waiting] macro clk_dp pins taken off the tree"

# Trees, SLVT from the root down
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -repair_clock_nets

# scan_clk runs from the north edge to the scan branch of the mux
repair_clock_nets

# Source clocks unbuffered
# clk_g4 and clk_g3 reach only the mux, a few microns from their pins, and
# the buffers that the builder puts there add about 35 ps to the root.
set source_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_.*_clk_g[34]$} [$inst getName]]} {
    lappend source_buffers [$inst getName]
  }
}
puts "cts: removing [llength $source_buffers] source clock buffers: $source_buffers"
if {[llength $source_buffers]} {
  remove_buffers {*}$source_buffers
}

# SRAM clock pins onto the nearest leaf
# A leaf net of the register tree drives register clock pins and no buffer.
# The delay nets that balance the clock gates are left out, since they run
# up to 50 ps ahead of the leaves. Distance counts
# from the macro's clock pin to the leaf's driver.
proc leaf_nets {root_net} {
  set leaves {}
  set todo [list $root_net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$iterm isClocked] && ![[$inst getMaster] isBlock]} {
        incr registers
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        incr buffers
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      }
    }
    if {$registers && !$buffers && [string match clknet_leaf_* [$net getName]]} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set leaves_of {}
foreach pair $waiting {
  lassign $pair iterm root_net
  set key [$root_net getName]
  if {![dict exists $leaves_of $key]} {
    dict set leaves_of $key [leaf_nets $root_net]
  }
  lassign [pin_center $iterm] x y
  set best $root_net
  set nearest Inf
  foreach leaf [dict get $leaves_of $key] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [pin_center $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $leaf
    }
  }
  $iterm connect $best
  puts "cts: [[$iterm getInst] getName] on [$best getName], [format %.1f [ord::dbu_to_microns $nearest]] um from its driver"
}

foreach inst $held {
  $inst setDoNotTouch 1
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build/6_1_tree.odb

# Reports
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.txt
report_cts -out_file $build/reports/cts_tree.txt
