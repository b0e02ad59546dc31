# clk_dp insertion at every sink of the clock mux output, run by scripts/clock_report.py

foreach lib $::env(CLOCK_REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_REPORT_ODB)

# Constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# Parasitics
# They follow the SDC, because a load that it sets after them would be timed wrongly.
set extracted [expr {$::env(CLOCK_REPORT_SPEF) ne ""}]
if {$extracted} {
    read_spef $::env(CLOCK_REPORT_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Tree sinks below the mux output
set root [get_pins -quiet $::env(CLOCK_REPORT_ROOT)]
if {$root eq ""} {
    puts "CLOCK_REPORT_ERROR no pin $::env(CLOCK_REPORT_ROOT)"
    exit 1
}

set sink_pins {}
foreach pin [all_registers -clock_pins] {
    dict set sink_pins $pin 1
}
set registers {}
foreach inst [all_registers -cells] {
    dict set registers $inst 1
}

proc repeater {inst} {
    set cell [get_lib_cells -of_objects $inst]
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc port_net {port} {
    return [[[sta::get_port_pin $port] term] net]
}

# PHY port registers
# These take a phy_rx pin on a data input, or drive a phy_tx pin, through
# nothing but buffers and inverters. The port buffers are buffers, SDFH has
# only QN so each transmit register has an inverter, and the hold delay cells
# of the receive pins are buffers too.
set phy {}
set unreached {}
foreach port [get_ports phy_rx*] {
    set found 0
    set nets [list [port_net $port]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set inst [get_cells -of_objects $pin]
            if {[dict exists $registers $inst] && ![dict exists $sink_pins $pin]} {
                dict set phy $inst 1
                set found 1
            } elseif {[repeater $inst]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
            }
        }
    }
    if {!$found} {
        lappend unreached [get_full_name $port]
    }
}
foreach port [get_ports phy_tx*] {
    set found 0
    set net [port_net $port]
    while {$net ne "NULL" && $net ne ""} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set inst [get_cells -of_objects $driver]
        if {[dict exists $registers $inst]} {
            dict set phy $inst 1
            set found 1
            break
        }
        if {![repeater $inst]} {
            break
        }
        set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    }
    if {!$found} {
        lappend unreached [get_full_name $port]
    }
}

# Buffers, inverters and clock gates pass the clock on. Anything else that the
# tree reaches is reported, since a clock should end only on a register or macro.
set sinks {}
set other {}
set seen {}
set nets [list [get_nets -of_objects $root]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        set cell [get_lib_cells -of_objects $inst]
        if {[get_property $cell is_memory]} {
            lappend sinks [list $pin macro]
            continue
        }
        if {[dict exists $sink_pins $pin]} {
            lappend sinks [list $pin [expr {[dict exists $phy $inst] ? "phy" : "register"}]]
            continue
        }
        if {[repeater $inst] || [string match ICG* [get_name $cell]]} {
            foreach out [get_pins -of_objects $inst -filter "direction == output"] {
                lappend nets [get_nets -of_objects $out]
            }
        } else {
            lappend other [get_full_name $pin]
        }
    }
}

# Arrivals of the rising edge, late and early
set expected $::env(CLOCK_REPORT_CLOCK)
puts "CLOCK_REPORT_SECTION sinks $::env(CLOCK_REPORT_MODE) $::env(CLOCK_REPORT_CORNER) $expected"
foreach sink $sinks {
    lassign $sink pin kind
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks ne [list $expected]} {
        puts "CLOCK_REPORT_WRONG $name [join $clocks ,]"
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts "CLOCK_REPORT_SINK $name $kind $late $early"
}
foreach name $other {
    puts "CLOCK_REPORT_OTHER $name"
}
foreach name $unreached {
    puts "CLOCK_REPORT_UNREACHED $name"
}
puts "CLOCK_REPORT_ROOT [get_property $root arrival_max_rise]"

# Clock nets without parasitics
# A SPEF from another layout or an older run would leave the tree's nets bare
# and its delays far too short, so every tree net must carry parasitics.
set listing ""
tee -quiet -variable listing {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $listing "\n"] {
    dict set unannotated [string trim $line] 1
}
set bare 0
foreach net [dict keys $seen] {
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        if {[dict exists $unannotated [get_full_name $driver]]} {
            puts "CLOCK_REPORT_BARE [get_full_name $net]"
            incr bare
        }
    }
}
puts "CLOCK_REPORT_PARASITICS [expr {$extracted ? "spef" : "estimated"}] [dict size $seen] $bare"

# Threshold flavours of every cell that has a signal pin
set block [ord::get_db_block]
set total 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        continue
    }
    incr total
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts "CLOCK_REPORT_SECTION cells"
puts "CLOCK_REPORT_CELLS $total $slvt"
puts "CLOCK_REPORT_END"
