# SRAM CLOCK PINS
# The tree builder would balance the four SRAMs on a macro tree of their own.
# Their clock pins are taken off here and hung on the register tree once it
# is built, clocked ahead of the registers (post_cts.tcl).
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
if {[dict size $::sram_clock_nets] != 4} {
  utl::error FLW 940 "found [dict size $::sram_clock_nets] SRAM clock pins, not 4"
}

# The stock report at the end of this stage would time the tree before
# post_cts.tcl has repaired it, so it is skipped there, and post_cts.tcl
# reports each corner after the repair instead.
set ::env(SKIP_REPORT_METRICS) 1

# CLOCK GATES
# Global placement pulls a clock gate towards its enable logic, up to 42 um
# from its registers, and the tree below the gate then needs an extra level.
# Each gate is moved to the centre of its registers before the tree is built.
set block [ord::get_db_block]
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {$sum_x / $count - [$box getDX] / 2}]
  set y [expr {$sum_y / $count - [$box getDY] / 2}]
  if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > 5 * [$block getDbUnitsPerMicron]} {
    $inst setLocation $x $y
    incr moved_gates
  }
}
detailed_placement
utl::info FLW 943 "Moved $moved_gates clock gates to the centre of their registers."
