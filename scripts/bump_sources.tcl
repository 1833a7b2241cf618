# Prints the [power] source lists of signoff/rtu.toml from the floorplan's
# M9 straps: openroad -exit scripts/bump_sources.tcl (BUMP_ODB picks another
# database than build's 2_floorplan.odb).
set root [file dirname [file dirname [file normalize [info script]]]]
set odb $root/build/flow/results/asap7/rtu/base/2_floorplan.odb
if {[info exists ::env(BUMP_ODB)]} {
  set odb $::env(BUMP_ODB)
}
if {![file exists $odb]} {
  puts "bump_sources: FAIL (no database at $odb)"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# BUMP ARRAY
# One bump per rail every 50 um in both directions: VDD at (25 + 50i,
# 25 + 50j) um, VSS offset from it by 25 um in both. A bump's 16 um pad
# feeds every M9 strap of its rail that lies wholly under the pad, at five
# points 4 um apart along the strap.
set pitch 50.0
set pad   16.0
set first {VDD 25.0 VSS 50.0}

proc strap_centres {net_name} {
  set centres {}
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    return {}
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box xMax] - [$box xMin]}]]
    }
  }
  return [lsort -integer -index 0 -unique $centres]
}

set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
foreach net {VDD VSS} {
  set centres [strap_centres $net]
  if {$centres eq {}} {
    puts "bump_sources: FAIL (no M9 strap on $net)"
    exit 1
  }
  set points {}
  set bumps 0
  for {set bump_x [dict get $first $net]} {$bump_x < $width} {set bump_x [expr {$bump_x + $pitch}]} {
    for {set bump_y [dict get $first $net]} {$bump_y < $height} {set bump_y [expr {$bump_y + $pitch}]} {
      set fed 0
      foreach strap $centres {
        lassign $strap centre strap_width
        set x [expr {$centre / double($dbu)}]
        if {abs($x - $bump_x) + $strap_width / 2.0 / $dbu > $pad / 2} {
          continue
        }
        foreach step {-8 -4 0 4 8} {
          lappend points [format {["M9", %.3f, %.1f]} $x [expr {$bump_y + $step}]]
        }
        incr fed
      }
      if {$fed == 0} {
        puts "bump_sources: FAIL (no $net strap under the pad at $bump_x, $bump_y)"
        exit 1
      }
      incr bumps
    }
  }
  puts "# $net: $bumps bumps, [llength $points] points"
  puts "sources.$net = \["
  set lines {}
  for {set index 0} {$index < [llength $points]} {incr index 5} {
    lappend lines "  [join [lrange $points $index [expr {$index + 4}]] {, }]"
  }
  puts "[join $lines ",\n"]"
  puts "\]"
}
