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

        write_timing_model -library_name ${design}_${mode}_${corner} -cell_name $design $output
        stamp $output "/* Written by write_timing_model in flow/views.tcl from [file tail $source_odb], mode $mode, corner $corner, [expr {$drivers ? "with" : "without"}] input drivers, parasitics from [file tail $::env(VIEW_SPEF)] */"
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
