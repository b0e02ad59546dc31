# Hand-off views of the block, one kind, mode and corner a session (flow/views.mk)

set_thread_count $::env(THREADS)
set design $::env(DESIGN_NAME)
set kind $::env(VIEW_KIND)
set output $::env(VIEW_OUTPUT)
set source_odb $::env(VIEW_ODB)

# First line naming the generator
# The file is streamed through rather than read whole, since a SPEF of the
# routed block runs to hundreds of megabytes.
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

# Cells of the corner, database and constraints of the mode
# The kit's SEQ libraries give a clock gate's falling GCLK arc a condition that
# disables its default arc once ENA or SE is held high. In shift mode every gate
# is held open that way and its registers would lose their clock, so a copy
# without that condition is read.
proc load_constraints {mode} {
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

    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
}

# Parasitics follow the SDC, since a load that it sets after them would be timed wrongly.
proc load_parasitics {} {
    if {$::env(VIEW_SPEF) ne ""} {
        read_spef $::env(VIEW_SPEF)
        return "parasitics from [file tail $::env(VIEW_SPEF)]"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    return "parasitics estimated from placement, not extracted"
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

    spef {
        read_db $source_odb
        set routed 0
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                incr routed
            }
        }
        if {!$routed} {
            error "[file tail $source_odb] has no routed signal net, so there is nothing to extract"
        }

        # ASAP7 has one set of extraction rules, so one SPEF serves every corner.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $output
        stamp $output "// Written by extract_parasitics and write_spef in flow/views.tcl from [file tail $source_odb]"
    }

    liberty {
        set mode $::env(VIEW_MODE)
        set corner $::env(VIEW_CORNER)

        # No input drivers in the model
        # write_timing_model counts the driving cell of a clock port into every
        # arc (about 40 ps on clk_g4 at SS), and the next level would then read
        # hold that much better than it is. The SDC's set_driving_cell is
        # therefore ignored in this session. set_drive 0 does not undo it.
        foreach command {::set_driving_cell ::sta::set_driving_cell} {
            if {[namespace which $command] ne ""} {
                rename $command {}
            }
            proc $command {args} {}
        }
        load_constraints $mode
        set parasitics [load_parasitics]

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
        stamp $output "/* Written by write_timing_model in flow/views.tcl from [file tail $source_odb], mode $mode, corner $corner, without input drivers, $parasitics */"
    }

    timing {
        set mode $::env(VIEW_MODE)
        set corner $::env(VIEW_CORNER)
        load_constraints $mode
        set parasitics [load_parasitics]

        set report [open $output w]
        puts $report "Written by report_checks, report_wns and report_tns in flow/views.tcl from [file tail $source_odb]"
        puts $report "Mode $mode, corner $corner, $parasitics"
        close $report

        report_wns -max >> $output
        report_tns -max >> $output
        report_wns -min >> $output
        report_tns -min >> $output
        report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pin} -digits 1 >> $output
        report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pin} -digits 1 >> $output
    }

    sdc {
        set mode $::env(VIEW_MODE)
        load_constraints $mode
        write_sdc -no_timestamp $output
        stamp $output "# Written by write_sdc in flow/views.tcl from constraints/$mode.sdc on [file tail $source_odb], with the port delays' reference pins resolved, times in ps and loads in fF"
    }

    default {
        error "unknown view kind $kind"
    }
}
