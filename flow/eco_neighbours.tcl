# Signal nets on the pins of unchanged cells next to the cells that an ECO
# placed, for flow/eco.tcl (NEIGHBOURS OF NEW AND MOVED CELLS).
#
# placed: the dbInsts that the ECO added, resized, moved or turned.
# changed: a dict whose keys are the nets that lose their wires anyway.
# halo: the reach from the placed cell's outline, in database units, across
# and up and down.
# Returns a dict with the keys nets (a list of net names), pins (the count
# of signal pins found) and clock_pins (the count of clock pins found,
# whose nets are not listed).
proc eco_neighbour_nets {block placed changed halo} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  set names {}
  foreach inst $placed {
    set box [$inst getBBox]
    dict set names [$inst getName] 1
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  # Unchanged cells by row, so that each placed cell is compared only with
  # the cells of the rows that its halo reaches; a cell taller than a row
  # is listed in each row that it spans.
  set by_row {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [dict exists $names [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    for {set row [expr {[$box yMin] / $row_height}]} {$row * $row_height < [$box yMax]} {incr row} {
      dict lappend by_row $row [list [$box xMin] [$box xMax] $inst]
    }
  }
  set nets {}
  set pins 0
  set clock_pins 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set near {}
    for {set row [expr {$y0 / $row_height}]} {$row <= $y1 / $row_height} {incr row} {
      if {![dict exists $by_row $row]} {
        continue
      }
      foreach entry [dict get $by_row $row] {
        lassign $entry left right inst
        if {$right >= $x0 && $left <= $x1} {
          dict set near $inst 1
        }
      }
    }
    foreach inst [dict keys $near] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} ||
            [dict exists $changed [$net getName]]} {
          continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMax] < $x0 || [$pin xMin] > $x1 || [$pin yMax] < $y0 || [$pin yMin] > $y1} {
          continue
        }
        if {[$net getSigType] eq "CLOCK" || [$iterm isClocked]} {
          incr clock_pins
          continue
        }
        incr pins
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict create nets [dict keys $nets] pins $pins clock_pins $clock_pins]
}
