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
# The top routes nothing across the block on the signal layers, so M1 to M7
# are blocked over the whole of its area and the top reaches only the pins
# at the edges. M8 is blocked where the block's supply straps run, and M9
# holds nothing but the supply pins. The implant layers that the abstract
# also lists are no routing obstructions and are left out.
file mkdir [file dirname $::env(VIEWS_LEF)]
file delete -force $::env(VIEWS_LEF)
set written $::env(VIEWS_LEF).tmp
write_abstract_lef -bloat_occupied_layers $written
if {![file exists $written] || [file size $written] == 0} {
  puts "FAIL no abstract written to $written"
  exit 1
}
set file [open $written r]
set lines [split [read $file] \n]
close $file
file delete $written

set block [ord::get_db_block]
set die [$block getDieArea]
proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}
set whole "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
set obstructions [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend obstructions "    LAYER $layer ;" "     RECT  $whole ;"
}
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps "     RECT  [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
      }
    }
  }
}
if {$straps eq {}} {
  puts "FAIL no M8 supply straps found"
  exit 1
}
lappend obstructions "    LAYER M8 ;" {*}$straps "  END"

set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0} {
  puts "FAIL no obstruction section in the abstract"
  exit 1
}
set file [open $::env(VIEWS_LEF) w]
puts -nonewline $file [join [lreplace $lines $start $end {*}$obstructions] \n]
close $file
puts "abstract: $::env(VIEWS_LEF)"
