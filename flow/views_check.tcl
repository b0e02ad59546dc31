# Worst slack at each interface of the flat block, or of its Liberty view in a wrapper (make views-check)

set output $::env(VIEW_OUTPUT)

source flow/views_slacks.tcl

# Flat block
# views.tcl has loaded it. The port delays that count from a register's clock
# pin (at_mean_arrival) are recorded as that pin's early and late arrival of
# the rising edge, so that the wrapper can count the same budgets from its
# clock ports.
if {[info exists kind] && $kind eq "flat"} {
    set arrivals [open $::env(VIEW_ARRIVALS) w]
    foreach clock [all_clocks] {
        if {[$clock is_generated]} continue
        set name [get_name $clock]
        set words [at_mean_arrival $name]
        if {[set at [lsearch $words -reference_pin]] < 0} continue
        set vertex [lindex [[lindex $words [expr {$at + 1}]] vertices] 0]
        set early [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
        set late [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
        puts $arrivals [list $name $early $late [get_full_name [lindex $words [expr {$at + 1}]]]]
    }
    close $arrivals
    write_slacks $output
    return
}

# Liberty view in a wrapper
# The wrapper's ports have the block's names and connect straight to it.
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
# The late view times setup and the early one hold, as the chip reads them
read_liberty -max $::env(VIEW_LIBERTY)
read_liberty -min $::env(VIEW_LIBERTY_EARLY)

set file [open $::env(VIEW_LIBERTY) r]
set text [read $file]
close $file
set ranges {}
foreach {-> type from to} [regexp -all -inline {type \("(\w+)"\) \{[^\}]*?bit_from : (\d+);\s*bit_to : (\d+);} $text] {
    dict set ranges $type "\[$from:$to\]"
}
set names {}
set declarations {}
foreach {-> name type direction} [regexp -all -inline {bus\("(\w+)"\) \{\s*bus_type : (\w+);\s*direction : (\w+);} $text] {
    lappend names $name
    lappend declarations "$direction [dict get $ranges $type] $name;"
}
foreach {-> name direction} [regexp -all -inline {\n    pin\("(\w+)"\) \{\s*direction : (\w+);} $text] {
    lappend names $name
    lappend declarations "$direction $name;"
}
file mkdir $::env(VIEW_WORK)
set wrapper $::env(VIEW_WORK)/wrapper.v
set file [open $wrapper w]
puts $file "module $::env(DESIGN_NAME)_wrapper ([join $names {, }]);"
puts $file "  [join $declarations "\n  "]"
puts $file "  $::env(DESIGN_NAME) u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $file "endmodule"
close $file
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEW_LEF)
read_verilog $wrapper
link_design $::env(DESIGN_NAME)_wrapper

# Boundary constraints
# The SDC that views.tcl wrote for the mode, with its port and clock lines
# only. A port delay against a register's clock pin becomes one against the
# clock port, moved by that pin's arrival in the flat block at this corner,
# the late one for -max and the early one for -min. For inputs that is what
# the flat block does. For outputs it takes the other arrival but credits the
# clock path that the reference register shares with the launching one
# (reconvergence pessimism), which is all of it but the last stages.
set reference {}
set file [open $::env(VIEW_ARRIVALS) r]
foreach line [split [string trim [read $file]] \n] {
    lassign $line name early late
    dict set reference $name [list $early $late]
}
close $file

set file [open $::env(VIEW_SDC) r]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set constraints [open $::env(VIEW_WORK)/wrapper.sdc w]
set dropped 0
foreach line [split $text \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\w+)\}\] (-min|-max)(.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} \
             $line -> command delay clock side middle rest]} {
        lassign [dict get $reference $clock] early late
        set arrival [expr {$side eq "-max" ? $late : $early}]
        set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        set line "$command [format %.4f $delay] -clock \[get_clocks {$clock}\] $side$middle$rest"
    } elseif {[string match *-reference_pin* $line]} {
        error "views_check: cannot move the reference of: $line"
    } elseif {[regexp {get_pins|get_cells|clk_dp|current_design} $line]} {
        incr dropped
        continue
    }
    puts $constraints $line
}
close $constraints
puts "views_check: $dropped lines of [file tail $::env(VIEW_SDC)] name inner pins, cells or clk_dp and were left out"
read_sdc $::env(VIEW_WORK)/wrapper.sdc

# The views carry the block's derates in their delays, so the block's cell
# is not derated again (doc/integration.rst)
set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
set_timing_derate -cell_delay -late 1.0 [get_cells u_block]

write_slacks $output
