# Worst setup and hold slack at each interface of the block, for flow/views.tcl
# and flow/views_check.tcl

# Interface groups: name, direction and ports
set interfaces {
    phy_rx    from {phy_rx*}
    phy_tx    to   {phy_tx*}
    ahb_in    from {ahb_*}
    hresetn   from {hresetn}
    ahb_out   to   {ahb_* trig_out}
    scan_in   from {scan_in*}
    scan_out  to   {scan_out*}
    dp_resetn from {dp_resetn}
}

proc write_slacks {path} {
    set file [open $path w]
    foreach {name direction pattern} $::interfaces {
        set port_direction [dict get {from input to output} $direction]
        set ports [get_ports -quiet $pattern -filter "direction == $port_direction"]
        foreach {check side} {setup max hold min} {
            set ends {}
            if {[llength $ports]} {
                set ends [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1 -sort_by_slack]
            }
            if {$ends eq ""} {
                puts $file "$name $check none"
                continue
            }
            set worst [lindex $ends 0]
            foreach end $ends {
                if {[$end slack] < [$worst slack]} {
                    set worst $end
                }
            }
            set slack [format %.2f [sta::time_sta_ui [$worst slack]]]
            puts $file "$name $check $slack [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]"
        }
    }
    close $file
}
