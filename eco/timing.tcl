# Timing of one mode and corner on the routed database, as sign-off sets it up

source flow/load.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set eco $::env(ECO_DIR)

# Cells of the corner
# The kit's SEQ libraries give a clock gate's falling GCLK arc a condition that
# disables its default arc once ENA or SE is held high. In shift mode every gate
# is held open that way and its registers would lose their clock, so a copy
# without that condition is read, as sign-off does.
set libs [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
file mkdir $eco/liberty
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set copy $eco/liberty/[file tail $lib]
    if {![file exists $copy]} {
      set file [open $lib]
      set text [read $file]
      close $file
      regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
      set file [open $copy.$mode w]
      puts -nonewline $file $text
      close $file
      file rename -force $copy.$mode $copy
    }
    set lib $copy
  }
  read_liberty $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# The SPEF goes in before the SDC, whose port delays follow the routed clock
# arrivals, and once more after it, since a load that the SDC sets is timed
# wrongly until the parasitics are read again.
proc load_mode {spef} {
  read_spef $spef
  set ::clock_tree_built 1
  set ::env(SDC_FILE) constraints/$::mode.sdc
  load_timing
  read_spef $spef
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

proc path_start {end} {
  get_property $end startpoint
}

# Endpoint classes
# A scan path ends on a flop's SI pin, a port path starts or ends at a port,
# and every other path is a functional one.
proc path_class {end} {
  set endpoint [get_property $end endpoint]
  set start [path_start $end]
  if {[get_property $endpoint is_port] || [get_property $start is_port]} {
    return port
  }
  if {[get_property $endpoint lib_pin_name] eq "SI"} {
    return scan
  }
  return functional
}
