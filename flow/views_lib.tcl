# INPUTS
foreach name {VIEWS_CORNER VIEWS_LIBS VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set corner $::env(VIEWS_CORNER)
set libs $::env(VIEWS_LIBS)
if {[lsearch -glob $libs */fakeram7_64x256.lib] < 0} {
  puts "FAIL the $corner libraries hold no fakeram7_64x256 view"
  exit 1
}
foreach path [list {*}$libs $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)] {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 1
  }
}

# ONE CORNER
# Only this corner's Liberty is loaded. With a second corner in the session,
# the model of the fast corner takes its clock-to-output from the slow one.
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The input drivers are left out while the SDC is read, because
# write_timing_model adds the clock port's driver to every arc and the top
# times its own drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# The constraints as the session holds them must name no driver.
file mkdir [file dirname $::env(VIEWS_LIB)]
set held [file join [file dirname $::env(VIEWS_LIB)] rtu_$corner.held.sdc]
write_sdc -no_timestamp $held
set file [open $held r]
set drivers [regexp -all -line {^set_driving_cell} [read $file]]
close $file
file delete $held
if {$drivers > 0} {
  puts "FAIL $drivers input drivers are set in the $corner session"
  exit 1
}

# The SDC sets the output loads after the parasitics were read, and OpenSTA
# times such a load wrongly until they are read again.
read_spef $::env(VIEWS_SPEF)

# MODEL
file delete -force $::env(VIEWS_LIB)
write_timing_model -library_name rtu_$corner -cell_name rtu $::env(VIEWS_LIB)
if {![file exists $::env(VIEWS_LIB)] || [file size $::env(VIEWS_LIB)] == 0} {
  puts "FAIL no timing model written to $::env(VIEWS_LIB)"
  exit 1
}
puts "timing model $corner: $::env(VIEWS_LIB)"
