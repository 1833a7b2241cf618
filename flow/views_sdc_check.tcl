# INPUTS
foreach name {VIEWS_LIBS VIEWS_ODB VIEWS_SPEF VIEWS_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach path [list {*}$::env(VIEWS_LIBS) $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)] {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 1
  }
}
set standalone [expr {[info exists ::env(VIEWS_STANDALONE)] && $::env(VIEWS_STANDALONE)}]

# ONE CORNER
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# READ BACK
# The hand-off copy must need nothing beyond itself, so any source command
# in it stops the read. Every warning or error of the read counts, since an
# object that matches nothing is only a warning to OpenSTA.
set failures 0
if {$standalone} {
  rename source sdc_source
  proc source {args} {
    error "the constraints source $args"
  }
} else {
  set ::clock_tree_built 1
}
utl::teeStringBegin
set read_error [catch {read_sdc $::env(VIEWS_SDC)} message]
set text [utl::teeStringEnd]
if {$standalone} {
  rename source {}
  rename sdc_source source
}
if {$read_error} {
  puts "FAIL read_sdc stopped: $message"
  incr failures
}
set complaints [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text]
puts "warnings and errors while the constraints were read: [llength $complaints]"
if {$standalone && $complaints ne {}} {
  puts "FAIL the stand-alone constraints do not read cleanly"
  incr failures
}
if {$standalone && [info commands at_mean_arrival] ne ""} {
  puts "FAIL the sign-off helper was loaded"
  incr failures
}

# The SDC sets the output loads after the parasitics were read, and OpenSTA
# times such a load wrongly until they are read again.
read_spef $::env(VIEWS_SPEF)

# TIMING
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_endpoints 0
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  incr setup_endpoints
}
puts [format "timing [file tail $::env(VIEWS_SDC)]: setup WNS %.1f ps, TNS %.1f ps, %d endpoints failing, hold WNS %.1f ps" \
  $setup_wns $setup_tns $setup_endpoints $hold_wns]

if {$failures > 0} {
  puts "SDC READ-BACK FAILED ($failures)"
  exit 1
}
puts "SDC READ-BACK PASSED"
