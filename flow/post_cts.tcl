# AFTER THE CLOCK TREE
# Port budgets count from the built tree, so the constraints are read again
# with the tree marked as built, and only then is timing repaired. ORFS has
# unset SDC_FILE by this stage, so the path comes as POST_CTS_SDC.
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_balance.tcl]

# SRAM CLOCKS
# The fakeram inputs need 50 ps of hold at every corner, plus the 8 ps hold
# uncertainty, so each SRAM is clocked at least 60 ps ahead of the registers'
# mean at the fast corner (the offset grows to about 110 ps at the slow
# corner). Each clock pin gets a buffer of its own, placed at the pin and fed
# from the ungated core_clk tree net whose arrival at the fast corner best
# gives the offset. The address and write data paths are short and absorb the
# setup cost, and the read data path gains it.
set block [ord::get_db_block]
set sram_offset 75e-12
set sram_offset_floor 60e-12
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

lassign [::clock_arrival::measure core_clk] clock_name register_pins register_means
set register_mean [dict get $register_means fast]

# Tree nets of core_clk ahead of any clock gate, with the fast arrival at
# each one's driver.
set tree_nets {}
set pending [list [$block findNet core_clk]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set pin [get_pins [$driver getName /]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set box [[$driver getInst] getBBox]
    lappend tree_nets [list $net [dict get $arrival core_clk fast] [$box xMin] [$box yMin]]
  }
  # The tree builder's dummy loads are buffers with no output net.
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [$master getName]]} {
      continue
    }
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend pending $output
    }
  }
}

# A tap is first chosen by an estimate of about 20 ps for the buffer and
# 0.5 ps a micron of wire at the fast corner, then timed against the
# registers' mean, which the new load on the tree moves too. Where the
# offset falls outside 60 to 110 ps, the estimate is corrected by the miss
# and the next tap is tried.
set micron [$block getDbUnitsPerMicron]
set sram_buffers {}
dict for {name old_net} $::sram_clock_nets {
  set sram [$block findInst $name]
  set pin_box [[$sram findITerm clk] getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]

  set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_[llength $sram_buffers]"]
  set step [expr {$pin_x < [[$block getCoreArea] xCenter] ? 2 * $micron : -2 * $micron - [$sram_buffer getWidth]}]
  $buffer setLocation [expr {$pin_x + $step}] [expr {$pin_y - [$sram_buffer getHeight]}]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "sram_clock_[llength $sram_buffers]"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  [$sram findITerm clk] connect $sram_net
  lappend sram_buffers $buffer

  set target [expr {$register_mean - $sram_offset}]
  set correction 0
  set tried {}
  while {1} {
    set best {}
    foreach entry $tree_nets {
      lassign $entry net arrival x y
      if {$net in $tried} {
        continue
      }
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron)}]
      set estimate [expr {$arrival + 20e-12 + 0.5e-12 * $distance + $correction}]
      set score [expr {abs($estimate - $target)}]
      if {$best eq {} || $score < [lindex $best 1]} {
        set best [list $net $score $estimate]
      }
    }
    lassign $best tap_net score estimate
    [$buffer findITerm A] connect $tap_net
    estimate_parasitics -placement
    lassign [::clock_arrival::measure core_clk] clock_name register_pins register_means
    set register_mean [dict get $register_means fast]
    set pin [get_pins $name/clk]
    set timed [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] core_clk fast]
    set offset [expr {$register_mean - $timed}]
    puts [format "SRAM clock: %s on %s, %.1f ps ahead at the fast corner" \
      $name [$tap_net getName] [expr {$offset * 1e12}]]
    if {$offset >= $sram_offset_floor && $offset <= 110e-12} {
      break
    }
    lappend tried $tap_net
    if {[llength $tried] >= 8} {
      utl::error FLW 942 "no tap on the core_clk tree clocks $name 60 to 110 ps ahead"
    }
    set correction [expr {$correction + $timed - $estimate}]
    [$buffer findITerm A] disconnect
  }
}
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK CHECK
lassign [::clock_arrival::measure core_clk] clock_name register_pins register_means
dict for {name old_net} $::sram_clock_nets {
  set pin [get_pins $name/clk]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach corner {slow fast} {
    set offset [expr {[dict get $register_means $corner] - [dict get $arrival core_clk $corner]}]
    puts [format "SRAM clock: %s %s arrival %.1f ps, %.1f ps ahead of the registers' mean" \
      $name $corner [expr {[dict get $arrival core_clk $corner] * 1e12}] [expr {$offset * 1e12}]]
    if {$corner eq "fast" && $offset < $sram_offset_floor} {
      utl::error FLW 941 "$name is clocked only [expr {$offset * 1e12}] ps ahead at the fast corner"
    }
  }
}

source [file join [file dirname [info script]] corner_report.tcl]
corner_report "tree before repair"

# TIMING REPAIR
# The platform bars the HB delay cells with the other *xp* cells, and
# synthesis then keeps them out of the data paths. Hold repair may use them,
# so that a short scan hop from one flop's QN to the next gets one delay cell
# rather than a string of BUFx2. The bar is lifted here, before the resizer
# first collects its buffers in this session, and holds again from the next
# stage on.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
source [file join [file dirname [info script]] hold_mend.tcl]
mend_hold {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement
corner_report "tree after repair"
