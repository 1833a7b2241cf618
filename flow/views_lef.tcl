# INPUTS
foreach name {VIEWS_ODB VIEWS_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(VIEWS_ODB)]} {
  puts "FAIL missing $::env(VIEWS_ODB)"
  exit 1
}
read_db $::env(VIEWS_ODB)

# ABSTRACT
# Every layer that the block uses is blocked over the whole of its area, so
# the top routes nothing across the block and reaches only its pins.
file mkdir [file dirname $::env(VIEWS_LEF)]
file delete -force $::env(VIEWS_LEF)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
if {![file exists $::env(VIEWS_LEF)] || [file size $::env(VIEWS_LEF)] == 0} {
  puts "FAIL no abstract written to $::env(VIEWS_LEF)"
  exit 1
}
puts "abstract: $::env(VIEWS_LEF)"
