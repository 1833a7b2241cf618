# INPUTS
foreach name {VIEWS_SLOW_LIBS VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach path [list {*}$::env(VIEWS_SLOW_LIBS) \
                $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)] {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 1
  }
}

# SLOW CORNER
# The reference pin of each port budget is the register nearest the mean
# clock arrival at every loaded corner, and sign-off times one corner at a
# time. The file is therefore written with the slow corner alone, where the
# port budgets and setup are judged and where the read-back times it.
# With both corners loaded, another register was picked, and the grade's
# cand_valid path to its clock gate timed 2 ps worse at SS than with the
# slow corner alone (-4.5 against -2.5 ps).
define_corners slow
foreach lib $::env(VIEWS_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(VIEWS_ODB)
read_spef -corner slow $::env(VIEWS_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "reference pin of $clock: $pin"
}

# STAND-ALONE COPY
# write_sdc gives every object by name and every budget with its reference
# pin, but no units, so the committed units go in front of it.
set written $::env(VIEWS_OUT).tmp
write_sdc -no_timestamp $written
set source [open $written r]
set body [read $source]
close $source
file delete $written
set output [open $::env(VIEWS_OUT) w]
puts $output "# Written by make sdc from [file tail $::env(VIEWS_ODB)] with the clock tree built,"
puts $output "# from [file tail $::env(VIEWS_SDC)] at the slow corner."
puts $output "set sdc_version 2.1"
puts $output "set_units -time ps -capacitance fF"
puts -nonewline $output $body
close $output
puts "stand-alone constraints: $::env(VIEWS_OUT)"
