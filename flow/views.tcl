# Hand-off views of the block, one kind, mode and corner a session (flow/views.mk)

set_thread_count $::env(THREADS)
set design $::env(DESIGN_NAME)
set kind $::env(VIEW_KIND)
set output $::env(VIEW_OUTPUT)
set source_odb $::env(VIEW_ODB)

# First line naming the generator
proc stamp {path line} {
    set marked [open $path.marked w]
    puts $marked $line
    set original [open $path r]
    fcopy $original $marked
    close $original
    close $marked
    file rename -force $path.marked $path
}

# Cells that have only supply pins: taps, fillers and decaps
proc physical_only {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    set signal 1
                    break
                }
            }
            if {!$signal} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}

# Cells of the corner, database, parasitics and constraints of the mode
# The kit's SEQ libraries give a clock gate's falling GCLK arc a condition that
# disables its default arc once ENA or SE is held high. In shift mode every gate
# is held open that way and its registers would lose their clock, so a copy
# without that condition is read.
proc load_design {mode sdc} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    file mkdir $::env(VIEW_WORK)/liberty
    foreach lib $::env(VIEW_LIBS) {
        if {[string match *_SEQ_* [file tail $lib]]} {
            set file [open $lib r]
            set text [read $file]
            close $file
            if {[regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
                set lib $::env(VIEW_WORK)/liberty/[file tail $lib]
                set file [open $lib w]
                puts -nonewline $file $text
                close $file
            }
        }
        read_liberty $lib
    }
    read_db $::env(VIEW_ODB)

    # The SPEF is read ahead of the SDC, so that at_mean_arrival picks its
    # reference pins on the routed clock tree as sign-off does, and once more
    # after it, since the port loads that the SDC sets do not reach nets whose
    # arrivals were already asked for.
    read_parasitics
    set ::clock_tree_built 1
    read_sdc $sdc
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    read_parasitics
}

# Sign-off's SPEF of the corner
# A SPEF of another database names nets that this one lacks, which the reader
# only warns about, so any warning stops the session.
proc read_parasitics {} {
    tee -variable messages [list read_spef $::env(VIEW_SPEF)]
    if {[regexp {WARNING [A-Z]+-\d+} $messages]} {
        error "$::env(VIEW_SPEF) does not match [file tail $::env(VIEW_ODB)]"
    }
}

# An SDF of the same database: any warning, such as an instance or arc that
# the reader does not find, stops the session.
proc read_delays {path} {
    tee -variable messages [list read_sdf $path]
    if {[regexp {WARNING [A-Z]+-\d+} $messages]} {
        error "$path does not annotate [file tail $::env(VIEW_ODB)] cleanly"
    }
}

# Slews at the input ports, as the constraints' driving cells give them
proc write_port_slews {path} {
    set file [open $path w]
    foreach port [all_inputs] {
        set pin [sta::get_port_pin $port]
        set values {}
        foreach side {max min} {
            foreach edge {rise fall} {
                lappend values [get_property $pin slew_${side}_$edge]
            }
        }
        puts $file [list [get_full_name $port] {*}$values]
    }
    close $file
}

switch $kind {
    lef {
        read_db $source_odb
        write_abstract_lef -bloat_occupied_layers $output
        stamp $output "# Written by write_abstract_lef in flow/views.tcl from [file tail $source_odb]"
    }

    netlist {
        read_db $source_odb
        write_verilog -remove_cells [physical_only] $output
        stamp $output "// Written by write_verilog in flow/views.tcl from [file tail $source_odb], without taps, fillers and decaps"
    }

    sdf {
        # Delays of the mode and corner with the derates in them
        # write_timing_model sets the SDC's derates aside while it builds the
        # model. The delays are therefore written as an SDF, each min field
        # multiplied by the early and each max field by the late derate
        # (scripts/sdf_derate.py, VIEW_DERATES), and read back in the view's
        # session. Here the flat block is timed both ways, with the derates
        # and with the SDF and no derates, and the session stops if any
        # interface's worst slack differs by more than 1 ps, as it would if
        # VIEW_DERATES did not match the constraints (a 5% factor left out
        # moves the tightest interface by 10 ps or more). The SDF gives a
        # cell's conditional arcs between two pins one entry, the least and
        # the greatest of them (scripts/sdf_derate.py), where the flat block
        # may time only the arc whose condition the mode's case analysis
        # holds, such as a clock gate's with scan_en held in shift mode; that
        # is pessimistic by up to 0.9 ps at the AHB-Lite inputs' hold in
        # shift. The SDF that the
        # view reads leaves out the input ports' interconnects, which hold
        # the delays of the constraints' driving cells (scripts/sdf_derate.py).
        set mode $::env(VIEW_MODE)
        load_design $mode constraints/$mode.sdc
        set work $::env(VIEW_WORK)
        file mkdir $work
        source flow/views_slacks.tcl
        write_slacks $work/derated.txt
        write_port_slews $output.slews
        write_sdf -digits 6 -no_timestamp $work/written.sdf
        puts [exec python3 scripts/sdf_derate.py $work/written.sdf $work/derated.sdf {*}$::env(VIEW_DERATES) \
                  --without-ports $output.tmp]
        file delete $work/written.sdf
        unset_timing_derate
        read_delays $work/derated.sdf
        write_slacks $work/annotated.txt
        set files {}
        foreach name {derated annotated} {
            set file [open $work/$name.txt r]
            lappend files [split [string trim [read $file]] \n]
            close $file
        }
        set worst 0.0
        foreach derated [lindex $files 0] annotated [lindex $files 1] {
            lassign $derated group check slack
            lassign $annotated group_sdf check_sdf slack_sdf
            if {$group ne $group_sdf || $check ne $check_sdf || ($slack eq "none") != ($slack_sdf eq "none")} {
                error "views: $derated and $annotated do not pair"
            }
            if {$slack eq "none"} continue
            set difference [expr {abs($slack_sdf - $slack)}]
            puts [format "views: %-10s %-5s derated %9.2f  SDF %9.2f" $group $check $slack $slack_sdf]
            if {$difference > 1.0} {
                error "views: $group $check reads $slack_sdf ps with the SDF and $slack ps with the derates"
            }
            set worst [expr {max($worst, $difference)}]
        }
        puts "views: the SDF reproduces every interface's worst slack within [format %.2f $worst] ps"
        file delete $work/derated.sdf
        file rename -force $output.tmp $output
    }

    liberty {
        set mode $::env(VIEW_MODE)
        set corner $::env(VIEW_CORNER)

        # Constraints without input drivers
        # write_timing_model counts the driving cell of an input into every arc
        # from that port, the clock ports' too, and the next level would then
        # read hold that much better than it is. The model is therefore written
        # from copies of the SDC without set_driving_cell, and the chip's own
        # drivers are timed at the top. VIEW_DRIVERS=keep writes a view with
        # them, which make views-check must fail.
        set drivers [expr {[info exists ::env(VIEW_DRIVERS)] && $::env(VIEW_DRIVERS) eq "keep"}]
        set copies $::env(VIEW_WORK)/sdc
        file mkdir $copies
        foreach name [list $mode.sdc common.tcl] {
            set file [open constraints/$name r]
            set text [read $file]
            close $file
            if {!$drivers} {
                regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
            }
            if {!$drivers && [string match *set_driving_cell* $text]} {
                error "constraints/$name sets a driving cell in a way that the views cannot leave out"
            }
            set file [open $copies/$name w]
            puts -nonewline $file $text
            close $file
        }
        load_design $mode $copies/$mode.sdc

        # Slews and delays of the flat block, derates included
        # Each input port gets the slew that its driving cell gives it in the
        # flat block, as a transition, which adds no delay. Every cell and net
        # delay comes from the SDF of the same mode and corner, whose min and
        # max fields carry the early and late derates (the sdf kind above).
        # The derates are taken out here, so that the other figures of this
        # session count them once.
        if {!$drivers} {
            set file [open $::env(VIEW_SDF).slews r]
            foreach line [split [string trim [read $file]] \n] {
                lassign $line name max_rise max_fall min_rise min_fall
                set port [get_ports $name]
                set_input_transition -rise -max $max_rise $port
                set_input_transition -fall -max $max_fall $port
                set_input_transition -rise -min $min_rise $port
                set_input_transition -fall -min $min_fall $port
            }
            close $file
        }
        unset_timing_derate
        read_delays $::env(VIEW_SDF)

        # Source clock through the mux
        # The model relates its checks only to clocks that enter at a port, so
        # clk_dp, defined at the mux output, is taken out and the open branch's
        # source clock is traced through the mux instead. The other branches
        # are cut, as their enables are held low in this mode.
        set closed {gen4 {u_icg_g3 u_icg_scan} gen3 {u_icg_g4 u_icg_scan}}
        if {[dict exists $closed $mode]} {
            delete_generated_clock [get_clocks clk_dp]
            foreach gate [dict get $closed $mode] {
                set_disable_timing -from CLK -to GCLK [get_cells u_clock_mux/$gate]
            }
        }

        set work $::env(VIEW_WORK)
        file mkdir $work
        write_timing_model -library_name ${design}_${mode}_${corner} -cell_name $design $work/model.lib

        # What the model cannot hold
        # An output arc has one delay table, from the latest path, and the
        # chip would time output hold on it. Its values also come out 4 to 5
        # ps above the latest arrival that this session times at the same
        # load, as write_timing_model sizes the last stage again. Each output
        # arc is therefore anchored to this session's arrivals at the load
        # that the constraints set: the late view's table is moved so that it
        # gives the port's latest arrival there, and the early view's (_min)
        # so that it gives the earliest, in each direction, also where the
        # mode leaves the port unconstrained (scan_out in gen4 and gen3). Each
        # output has arcs from one clock only (scripts/liberty_views.py stops
        # otherwise), so that both arrivals count from its edge. A port that
        # the SDC bounds with set_max_delay -ignore_clock_latency gets setup
        # arcs without the clock latency inside the block, which the model
        # subtracts: its data delay to each endpoint plus that endpoint's
        # setup time, the greatest for each capture clock.
        set file [open $copies/common.tcl r]
        set loads [regexp -all -inline -line {^\s*set_load\s.*$} [read $file]]
        close $file
        if {[llength $loads] != 1 || ![regexp {^\s*set_load (\S+) \[all_outputs\]\s*$} [lindex $loads 0] -> load]} {
            error "views: the outputs' load is not set once for all of them in constraints/common.tcl"
        }
        set patches [open $work/patches.txt w]
        puts $patches "load $load"
        sta::worst_slack_cmd max
        sta::worst_slack_cmd min
        foreach port [all_outputs] {
            set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
            foreach edge {rise fall} {
                set latest [sta::vertex_worst_arrival_path_rf $vertex $edge max]
                set earliest [sta::vertex_worst_arrival_path_rf $vertex $edge min]
                if {$latest eq "NULL" && $earliest eq "NULL"} continue
                if {$latest eq "NULL" || $earliest eq "NULL"} {
                    error "views: [get_full_name $port] has only one of a latest and an earliest $edge arrival"
                }
                puts $patches "arrival [get_full_name $port] $edge [format %.5f [sta::time_sta_ui [$latest arrival]]] [format %.5f [sta::time_sta_ui [$earliest arrival]]]"
            }
        }
        set file [open $copies/$mode.sdc r]
        set text [read $file]
        close $file
        foreach {-> name} [regexp -all -inline -line {^\s*set_max_delay\s.*-ignore_clock_latency\s.*-from \[get_ports (\w+)\]\s*$} $text] {
            set port [get_ports $name]
            foreach edge {rise fall} {
                set worst {}
                foreach end [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    set clock [get_name [get_property $end endpoint_clock]]
                    set points [get_property $end points]
                    set value [expr {[sta::time_sta_ui [$end data_arrival_time]] - [get_property [lindex $points 0] arrival] + [sta::time_sta_ui [$end margin]]}]
                    if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
                        dict set worst $clock $value
                    }
                }
                if {[dict size $worst] == 0} {
                    error "views: $name is bounded with -ignore_clock_latency but has no $edge path"
                }
                dict for {clock value} $worst {
                    puts $patches "latency $name $clock $edge [format %.5f $value]"
                }
            }
        }
        close $patches
        set stem [file rootname $output]
        puts [exec python3 scripts/liberty_views.py --model $work/model.lib --patches $work/patches.txt \
                  --late $output --early ${stem}_min.lib]
        set origin "from [file tail $source_odb], mode $mode, corner $corner, [expr {$drivers ? "with" : "without"}] input drivers, parasitics from [file tail $::env(VIEW_SPEF)], delays from [file tail $::env(VIEW_SDF)] with the derates in them"
        stamp $output "/* Written by write_timing_model and scripts/liberty_views.py in flow/views.tcl $origin; late view, for setup */"
        stamp ${stem}_min.lib "/* Written by write_timing_model and scripts/liberty_views.py in flow/views.tcl $origin; early view, for hold */"
    }

    timing {
        set mode $::env(VIEW_MODE)
        set corner $::env(VIEW_CORNER)
        set check $::env(VIEW_CHECK)
        set side [dict get {setup max hold min} $check]
        load_design $mode constraints/$mode.sdc

        set report [open $output w]
        puts $report "$check, mode $mode, corner $corner, [file tail $source_odb], parasitics from [file tail $::env(VIEW_SPEF)]"
        puts $report "Written by report_checks in flow/views.tcl"
        puts $report ""
        puts $report "worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] ps"
        puts $report "total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]] ps"
        puts $report "violating endpoints [sta::endpoint_violation_count $side]"

        # Worst slack at each interface
        set interfaces [list \
            "phy_rx inputs" [get_ports -quiet phy_rx*] {} \
            "phy_tx outputs" {} [get_ports -quiet phy_tx*] \
            "AHB-Lite inputs" [get_ports -quiet {ahb_* hresetn} -filter "direction == input"] {} \
            "AHB-Lite outputs and trig_out" {} [get_ports -quiet {ahb_* trig_out} -filter "direction == output"] \
            "scan_in" [get_ports -quiet scan_in*] {} \
            "scan_out" {} [get_ports -quiet scan_out*]]
        puts $report ""
        puts $report [format "%-32s %10s  %s" interface "slack (ps)" "worst path"]
        foreach {name from to} $interfaces {
            set ends {}
            if {$from ne ""} {
                set ends [find_timing_paths -from $from -path_delay $side -group_path_count 1 -sort_by_slack]
            } elseif {$to ne ""} {
                set ends [find_timing_paths -to $to -path_delay $side -group_path_count 1 -sort_by_slack]
            }
            if {$ends eq ""} {
                puts $report [format "%-32s %10s  %s" $name - "no constrained path"]
                continue
            }
            set worst [lindex $ends 0]
            foreach end $ends {
                if {[$end slack] < [$worst slack]} {
                    set worst $end
                }
            }
            set path "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
            puts $report [format "%-32s %10.1f  %s" $name [sta::time_sta_ui [$worst slack]] $path]
        }
        puts $report ""
        close $report

        # Worst paths of every group, with their clock paths
        report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap input_pin} -digits 1 >> $output
    }

    sdc {
        set mode $::env(VIEW_MODE)
        load_design $mode constraints/$mode.sdc
        write_sdc -no_timestamp $output
        stamp $output "# Written by write_sdc in flow/views.tcl from constraints/$mode.sdc on [file tail $source_odb] and [file tail $::env(VIEW_SPEF)], with the port delays' reference pins resolved, times in ps and loads in fF"
    }

    flat {
        load_design $::env(VIEW_MODE) constraints/$::env(VIEW_MODE).sdc
        source flow/views_check.tcl
    }

    default {
        error "unknown view kind $kind"
    }
}
