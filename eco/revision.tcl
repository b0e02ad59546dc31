# Metal revision: the REVISION register at 0x000C from two spare groups
source flow/load.tcl
source eco/route.tcl
read_db $::env(REVISION_START)
set block [ord::get_db_block]
set dir $::env(REVISION_DIR)
set revision $::env(REVISION_NUMBER)
file mkdir $dir/logs

proc fail {message} {
  error "revision: $message"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The net that one cell of the given masters drives from its input on $net
proc driven_by {net masters {scope ""}} {
  set found {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[regexp "^([join $masters |])" [[$inst getMaster] getName]] && [string match $scope* [$inst getName]]} {
      lappend found [[driver_of_inst $inst] getNet]
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] cells of [join $masters /] on [$net getName], not one"
  }
  return [lindex $found 0]
}

# The net ahead of any buffers that repair added
proc unbuffered {net} {
  set driver [driver_of $net]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  return $net
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}

# Routing layers of an existing net
# Its wires are routed again, so a net that reaches M5 or above now would
# change the masks above M4.
proc top_layer_of {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "[$net getName] has no wire"
  }
  set top 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      if {[regexp {^M(\d+)$} [[$decoder getLayer] getName] -> number] && $number > $top} {
        set top $number
      }
    }
  }
  return $top
}

proc check_layers {net} {
  set top [top_layer_of $net]
  if {$top > 4} {
    fail "[$net getName] is routed on M$top, above M4"
  }
}

# Address register bits
# Every scan flop gives only QN, so each bit's true value is the inverter
# after it (a2 is capture_high, a3 to a7 are capture_index[0] to [4]).
foreach bit {2 3 4 5 6 7} {
  set flop [$block findInst "u_ahb_slave/address\\\[$bit\\\]\$_DFFE_PP_"]
  if {$flop eq "NULL"} {
    fail "no address register bit $bit"
  }
  set inverted($bit) [[$flop findITerm QN] getNet]
  set address($bit) [driven_by $inverted($bit) {INV}]
}

# Decode inputs in the hclk registers
# not_a2 is the inverter of a2 there, and upper the OR of a4 to a7 that the
# decode of 0x0004 uses. Repair can put a buffer on any address bit ahead of
# the OR, so its inputs are compared ahead of buffers.
set not_a2 [driven_by $address(2) {INV} u_hclk_registers/]
set upper {}
set address_bits [lsort [list [$address(4) getName] [$address(5) getName] [$address(6) getName] [$address(7) getName]]]
set candidates {}
foreach bit {4 5 6 7} {
  foreach iterm [loads_of $address($bit)] {
    set inst [$iterm getInst]
    if {[string match OR4* [[$inst getMaster] getName]] && $inst ni $candidates} {
      lappend candidates $inst
    }
  }
}
foreach inst $candidates {
  set inputs {}
  foreach pin {A B C D} {
    lappend inputs [[unbuffered [[$inst findITerm $pin] getNet]] getName]
  }
  if {[lsort $inputs] eq $address_bits} {
    lappend upper [[driver_of_inst $inst] getNet]
  }
}
if {[llength $upper] != 1} {
  fail "[llength $upper] OR4 cells of a4 to a7, not one"
}
set upper [lindex $upper 0]

# Read data of the hclk registers, ahead of the slave's data phase select
foreach bit {0 1 2 3} {
  set net [$block findNet "register_read_data\\\[$bit\\\]"]
  if {$net eq "NULL" || ![string match u_hclk_registers/* [[[driver_of $net] getInst] getName]]} {
    fail "no read data net for bit $bit from u_hclk_registers"
  }
  set read_data($bit) $net
}

# Where each term goes in
# A term goes on the read data net itself, ahead of all its loads. Where that
# net reaches M5, it goes instead on the OR input (B) of the AO21 that drives
# it, whose net is routed again in its place. Where the driver has no OR
# input, it goes on the C input of the slave's AO221 that takes the read
# data, and since that is past the slave's register select, the term takes
# the select too.
set gated {}
foreach bit {0 1 2 3} {
  set net $read_data($bit)
  set term_select($bit) 0
  if {[top_layer_of $net] <= 4} {
    set tap($bit) $net
    set moved($bit) [loads_of $net]
    continue
  }
  set driver [[driver_of $net] getInst]
  if {[string match AO21* [[$driver getMaster] getName]]} {
    set input [$driver findITerm B]
    set where [$driver getName]/B
  } else {
    set loads [loads_of $net]
    set load [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match AO221* [[$load getMaster] getName]]
        || [[$load findITerm A1] getNet] ne $net} {
      fail "[$net getName] reaches M5, its driver has no OR input and its load is no AO221"
    }
    set input [$load findITerm C]
    set where [$load getName]/C
    set register_select [[$load findITerm A2] getNet]
    set term_select($bit) 1
    lappend gated $bit
  }
  set tap($bit) [$input getNet]
  set moved($bit) [list $input]
  if {[llength [loads_of $tap($bit)]] != 1} {
    fail "[$tap($bit) getName] at $where has more than one load"
  }
  puts "revision: read data bit $bit taken at $where ([$tap($bit) getName]), since [$net getName] reaches M5"
}
# a3 runs to every lane and can reach M5. Then it is taken from its flop's
# QN net instead, through an inverter of the second group.
set a3_local [expr {[top_layer_of $address(3)] > 4}]
if {$a3_local} {
  set a3_source $inverted(3)
  puts "revision: a3 taken from [$inverted(3) getName] through an inverter, since [$address(3) getName] reaches M5"
} else {
  set a3_source $address(3)
}
set tapped [list $not_a2 $upper $a3_source $tap(0) $tap(1) $tap(2) $tap(3)]
if {[llength $gated]} {
  lappend tapped $register_select
}
foreach net $tapped {
  check_layers $net
}
puts "revision: a3 [$a3_source getName], not a2 [$not_a2 getName], a4 to a7 [$upper getName]"

# Spare groups
# A group is free when all eleven cells are there, no output drives a net
# and every data input is on the group's low net. The two free groups
# nearest to the read data nets' drivers and loads are taken.
set roles {tie inv0 inv1 nand0 nand1 nor0 xnor0 ao21 ao22 flop0 flop1}
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d+)_tie$} [$inst getName] -> group]} {
    lappend groups $group
  }
}
set points {}
foreach bit {0 1 2 3} {
  lappend points [[driver_of $read_data($bit)] getInst]
  foreach iterm [loads_of $read_data($bit)] {
    lappend points [$iterm getInst]
  }
}
set sum_x 0
set sum_y 0
foreach inst $points {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set target_x [expr {$sum_x / [llength $points]}]
set target_y [expr {$sum_y / [llength $points]}]

set ranked {}
foreach group [lsort $groups] {
  set low [$block findNet ${group}_low]
  set free [expr {$low ne "NULL"}]
  set centre_x 0
  set centre_y 0
  foreach role $roles {
    set inst [$block findInst ${group}_$role]
    if {$inst eq "NULL"} {
      set free 0
      break
    }
    lassign [$inst getLocation] x y
    incr centre_x $x
    incr centre_y $y
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $role ne "tie" && $net ne "NULL"} {
        set free 0
      }
      if {[$iterm isInputSignal] && $net ne $low} {
        set free 0
      }
    }
  }
  if {$free} {
    set distance [expr {abs($centre_x / 11 - $target_x) + abs($centre_y / 11 - $target_y)}]
    lappend ranked [list $distance $group]
  }
}
set ranked [lsort -integer -index 0 $ranked]
if {[llength $ranked] < 2} {
  fail "fewer than two free spare groups"
}
lassign [lindex $ranked 0] distance_a group_a
lassign [lindex $ranked 1] distance_b group_b
puts [format "revision: groups %s and %s, %.1f and %.1f um from the read data cells" $group_a $group_b \
  [ord::dbu_to_microns $distance_a] [ord::dbu_to_microns $distance_b]]

# Incremental global routing on M2 to M4
# The router is opened before the edits, so that it takes every net that
# they touch as changed, and it keeps the new wires below M5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M4 -clock $::env(MIN_ROUTING_LAYER)-M4
global_route_layers
global_route -start_incremental

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Spares and tie nets are dont_touch, which also bars edits by odb, so each
# is released for the one connection and held again.
proc connect {group role pin net} {
  set inst [[ord::get_db_block] findInst ${group}_$role]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  if {$old ne "NULL"} {
    $old setDoNotTouch $held
  }
  $inst setDoNotTouch 1
}

# Select of address[7:2] equal to 3
set decode [new_net revision_a2_upper_zero]
set select_n [new_net revision_select_n]
set select [new_net revision_select]
connect $group_a nor0 A $not_a2
connect $group_a nor0 B $upper
connect $group_a nor0 Y $decode
if {$a3_local} {
  set a3 [new_net revision_a3]
  connect $group_b inv0 A $a3_source
  connect $group_b inv0 Y $a3
} else {
  set a3 $address(3)
}
connect $group_a nand0 A $a3
connect $group_a nand0 B $decode
connect $group_a nand0 Y $select_n
connect $group_a inv0 A $select_n
connect $group_a inv0 Y $select

# The same select ANDed with the slave's register select, for terms past it
if {[llength $gated]} {
  set select_register_n [new_net revision_select_register_n]
  set select_register [new_net revision_select_register]
  connect $group_a nand1 A $select
  connect $group_a nand1 B $register_select
  connect $group_a nand1 Y $select_register_n
  connect $group_a inv1 A $select_register_n
  connect $group_a inv1 Y $select_register
}

# Bit values
# Each bit is the A2 pin of its AND-OR gate, on the group's low net for 0
# and on the group's high net for 1. An XNOR2 with both inputs low gives the
# high net, and a group makes one only when one of its bits is 1.
foreach bit {0 1 2 3} {
  set value($bit) [expr {($revision >> $bit) & 1}]
}
foreach {letter bits} {A {0 1} B {2 3}} {
  set group [set group_[string tolower $letter]]
  set level($letter) [$block findNet ${group}_low]
  if {$value([lindex $bits 0]) || $value([lindex $bits 1])} {
    set high($letter) [new_net revision_high_$letter]
    connect $group xnor0 Y $high($letter)
  }
}

# Read data with the REVISION term
foreach {bit letter role} {0 A ao21 1 A ao22 2 B ao21 3 B ao22} {
  set group [set group_[string tolower $letter]]
  set old $tap($bit)
  set new [new_net revision_read_data_$bit]
  foreach iterm $moved($bit) {
    $iterm disconnect
    $iterm connect $new
  }
  set bit_net [expr {$value($bit) ? $high($letter) : $level($letter)}]
  if {$term_select($bit)} {
    connect $group $role A1 $select_register
  } else {
    connect $group $role A1 $select
  }
  connect $group $role A2 $bit_net
  if {$role eq "ao21"} {
    connect $group $role B $old
  } else {
    connect $group $role B1 $old
    connect $group $role B2 $old
  }
  connect $group $role Y $new
  puts "revision: read data bit $bit = $value($bit) through ${group}_$role"
}

# Nets over the two groups
# A wire of another net can run over a spare pin that was free until now and
# leave the router no way in, so every net with a wire over the two groups'
# cells is routed again as well, if it stays on M1 to M4.
write_db $dir/revision_edited.odb
set crossing {}
foreach group [list $group_a $group_b] {
  exec openroad -python -no_splash -exit scripts/spare_crossings.py --db $dir/revision_edited.odb \
    --prefix ${group}_ --out $dir/${group}_crossing.txt >@ stdout 2>@ stderr
  set file [open $dir/${group}_crossing.txt]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne "" && [string match revision_* $name] == 0} {
      lappend crossing $name
    }
  }
  close $file
}
set kept 0
foreach name [lsort -unique $crossing] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [lsearch -exact $tapped $net] >= 0} {
    continue
  }
  if {[top_layer_of $net] > 4} {
    incr kept
    continue
  }
  lappend tapped $net
}
puts "revision: [llength [lsort -unique $crossing]] nets over the two groups, $kept of them left as they are since they reach M5"

foreach net [list {*}$tapped [$block findNet ${group_a}_low] [$block findNet ${group_b}_low]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach net [$block getNets] {
  if {[string match revision_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set file [open $dir/spares_used.txt w]
puts $file "# spare cells that revision $revision uses"
foreach role {nor0 nand0 inv0 ao21 ao22} {
  puts $file ${group_a}_$role
}
if {[llength $gated]} {
  puts $file ${group_a}_nand1
  puts $file ${group_a}_inv1
}
foreach role {ao21 ao22} {
  puts $file ${group_b}_$role
}
if {$a3_local} {
  puts $file ${group_b}_inv0
}
foreach letter {A B} {
  if {[info exists high($letter)]} {
    puts $file [set group_[string tolower $letter]]_xnor0
  }
}
close $file
global_route -end_incremental
if {[info exists ::env(REVISION_SKIP_ROUTE)]} {
  write_db $dir/revision_unrouted.odb
  exit
}

# Detailed routing of the touched nets on M2 to M4, every other wire held
route_held $dir revision $dir/eco.odb M4
