# LIBRARIES AND DESIGN
# One database in one mode, at SS, TT and FF with its extracted parasitics.
foreach name {ECO1_TIMING_ODB ECO1_TIMING_SPEF ECO1_TIMING_SDC ECO1_TIMING_PATHS ECO1_TIMING_CLOCK_PINS
              ECO1_TIMING_OUT ECO1_TIMING_REPORT SLOW_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1140 "$name is not set"
  }
}

# The flow names no typical Liberty, so the TT files are the slow list's
# with the corner's tag changed; the SRAM's one typical view serves all.
set typical_libs {}
foreach lib $::env(SLOW_LIB_FILES) {
  set typical [string map {_SS_ _TT_} $lib]
  if {![file exists $typical]} {
    utl::error FLW 1141 "no typical library $typical"
  }
  lappend typical_libs $typical
}
define_corners slow typical fast
foreach corner {slow typical fast} libs [list $::env(SLOW_LIB_FILES) $typical_libs $::env(FAST_LIB_FILES)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO1_TIMING_ODB)

# The constraints pick their reference pins from the clock arrivals, so the
# parasitics come first, and again after them because a load set after
# read_spef is timed wrongly until then.
proc read_parasitics {} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(ECO1_TIMING_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(ECO1_TIMING_SDC)
read_parasitics

# FIGURES
# Worst setup and hold slack and the setup TNS at each corner, the Liberty
# slew and capacitance misses, and the worst slack of each path group that
# the patch changed. Slacks are in ps; a group with no timed path has none.
proc misses {check corner} {
  set report [file rootname $::env(ECO1_TIMING_OUT)]_${check}_$corner.rpt
  report_check_types -$check -violators -scenes $corner > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  return [regexp -all {\(VIOLATED\)} $text]
}
set figures {}
foreach corner {slow typical fast} {
  dict set figures setup $corner [expr {[sta::worst_slack_scene $corner max] * 1e12}]
  dict set figures hold $corner [expr {[sta::worst_slack_scene $corner min] * 1e12}]
  dict set figures tns $corner [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] * 1e12}]
  dict set figures slew $corner [misses max_slew $corner]
  dict set figures capacitance $corner [misses max_capacitance $corner]
}

file delete -force $::env(ECO1_TIMING_REPORT)
foreach {label key pins} $::env(ECO1_TIMING_PATHS) {
  foreach corner {slow typical fast} {
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side -scenes $corner -$key [get_pins $pins] \
                  -group_path_count 1 -endpoint_path_count 1]
      if {$ends eq {}} {
        dict set figures path $label $corner $side none
        continue
      }
      dict set figures path $label $corner $side [sta::time_sta_ui [[lindex $ends 0] slack]]
      if {$corner eq "slow" || $side eq "min"} {
        report_checks -path_delay $side -scenes $corner -$key [get_pins $pins] \
          -fields {capacitance slew net} -digits 1 >> $::env(ECO1_TIMING_REPORT)
      }
    }
  }
}

# The worst slew over the corners and the latest and earliest arrival at
# each clock pin of the leaf; a pin outside the tree has no arrival.
foreach name $::env(ECO1_TIMING_CLOCK_PINS) {
  foreach property {slew_max arrival_max_rise arrival_min_rise} {
    set value [get_property [get_pins $name] $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      set value none
    }
    dict set figures clock $name $property $value
  }
}

set stream [open $::env(ECO1_TIMING_OUT) w]
puts $stream $figures
close $stream
puts "eco1 timing [file tail $::env(ECO1_TIMING_ODB)] [file tail $::env(ECO1_TIMING_SDC)]: [dict remove $figures path clock]"
