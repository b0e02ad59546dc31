# Hold endpoints under the target in one mode and corner
source eco/timing.tcl
load_mode $::env(ECO_SPEF)

# A path end lives only until the next search, so every hold path is read
# before the setup slack of its endpoint is asked for.
set limit [expr {$::env(ECO_HOLD_TARGET) + $::env(ECO_COUNT_BAND)}]
set rows {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
  lappend rows [list [path_class $end] [get_property $end slack] [get_property $end endpoint] [path_start $end]]
}

set file [open $::env(ECO_OUT).new w]
puts $file "# mode corner class hold_slack_ps setup_slack_ps endpoint startpoint driver driver_cell"
foreach row $rows {
  lassign $row class slack endpoint start
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $endpoint] -filter "direction == output"]
  if {$driver eq ""} {
    set driver_name -
    set driver_cell -
  } else {
    set cell [get_cells -of_objects [lindex $driver 0]]
    set driver_name [get_full_name $cell]
    set driver_cell [get_property $cell ref_name]
  }
  set setup [get_property $endpoint slack_max]
  if {$setup ne "INF"} {
    set setup [format %.1f $setup]
  }
  puts $file [format "%s %s %s %.2f %s %s %s %s %s" $::mode $::corner $class $slack $setup \
    [get_full_name $endpoint] [get_full_name $start] $driver_name $driver_cell]
}
close $file
file rename -force $::env(ECO_OUT).new $::env(ECO_OUT)
puts "eco count: [llength $rows] endpoints under $limit ps of hold slack in $::mode at $::corner"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
