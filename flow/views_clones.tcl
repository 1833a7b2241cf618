# INPUTS
foreach name {VIEWS_LIBS VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_CLONES VIEWS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach path [list {*}$::env(VIEWS_LIBS) $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC) $::env(VIEWS_CLONES)] {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 1
  }
}
source [file join [file dirname [info script]] netlist.tcl]

# CLONE LIST
# Global placement recorded each copy with its source and the source's slack
# before cloning. The sinks and the slack after are taken afresh here.
set file [open $::env(VIEWS_CLONES) r]
set lines [split [string trim [read $file]] \n]
close $file
if {[lrange [split [lindex $lines 0] \t] 0 3] ne {source copy sinks slack_before_ps}} {
  puts "FAIL $::env(VIEWS_CLONES) does not hold the clone list of global placement"
  exit 1
}

# SS TIMING
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# REPORT
set block [ord::get_db_block]
set rows {}
set sources {}
set failures 0
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  if {[llength $fields] < 4} {
    puts "FAIL clone list line not parsed: $line"
    incr failures
    continue
  }
  lassign $fields source copy sinks slack_before
  set inst [$block findInst $copy]
  if {$inst eq "NULL"} {
    puts "FAIL clone $copy is gone from [file tail $::env(VIEWS_ODB)]"
    incr failures
    continue
  }
  set sinks [llength [fanout_sinks [[$inst findITerm QN] getNet] $inst]]
  lappend rows [join [list $source $copy $sinks $slack_before [format %.1f [qn_slack $inst]]] \t]
  dict set sources $source 1
}
file mkdir [file dirname $::env(VIEWS_OUT)]
set file [open $::env(VIEWS_OUT) w]
puts $file "# clones of [file tail $::env(VIEWS_ODB)], slack after at SS with [file tail $::env(VIEWS_SPEF)] and the tree as built"
puts $file [join {source copy sinks slack_before_ps slack_after_ps} \t]
puts $file [join $rows \n]
puts $file "# [llength $rows] copies of [dict size $sources] registers"
close $file
puts "clone report: [llength $rows] copies of [dict size $sources] registers in $::env(VIEWS_OUT)"
if {$failures > 0} {
  puts "CLONE REPORT FAILED ($failures)"
  exit 1
}
