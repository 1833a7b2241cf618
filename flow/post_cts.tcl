# AFTER THE CLOCK TREE
# Port budgets count from the built tree, so the constraints are read again
# with the tree marked as built, and only then is timing repaired. ORFS has
# unset SDC_FILE by this stage, so the path comes as POST_CTS_SDC.
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
estimate_parasitics -placement

# LEAVES
# The tree builder can hang a register straight on an upper-level buffer
# beside the buffers that it drives. One such pin (u_pass/pass_out_valid on a
# BUFx24 of the third level) had 62.8 ps of clock slew at the typical corner
# against 60. Every register clock pin on such a net is moved to the leaf
# below it whose driver is nearest, so all registers hang on leaves.
proc tree_loads {net} {
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CLKBUF)} $master] && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend buffers [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(SDFH|DFF|DHL|DLL)} $master]} {
      lappend registers $iterm
    }
  }
  return [list $buffers $registers]
}

proc leaves_below {net} {
  set leaves {}
  set pending [lindex [tree_loads $net] 0]
  while {[llength $pending]} {
    set pending [lassign $pending below]
    set buffers [lindex [tree_loads $below] 0]
    if {$buffers eq {}} {
      lappend leaves $below
    } else {
      lappend pending {*}$buffers
    }
  }
  return $leaves
}

set moved 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [tree_loads $net] buffers registers
  if {$buffers eq {} || $registers eq {}} {
    continue
  }
  set leaves [leaves_below $net]
  foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    set best {}
    foreach leaf $leaves {
      set driver_box [[[$leaf getFirstOutput] getInst] getBBox]
      set distance [expr {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $leaf $distance]
      }
    }
    if {$best eq {}} {
      continue
    }
    puts "clock leaf: [[$iterm getInst] getName] moved from [$net getName] to [[lindex $best 0] getName]"
    $iterm disconnect
    $iterm connect [lindex $best 0]
    incr moved
  }
}
utl::info FLW 945 "Moved $moved register clock pins from upper tree levels to leaves."
estimate_parasitics -placement

# GATE BALANCE
# The registers behind each clock gate are held to the mean latency of all
# registers at the slow corner. A branch more than 10 ps early gets delay
# buffers ahead of its gate, about 20 ps each; one more than 30 ps late has
# its gate moved one level up the tree, about 40 ps earlier.
proc gate_registers {gate} {
  set found {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    lassign [tree_loads $net] buffers registers
    lappend pending {*}$buffers
    foreach iterm $registers {
      lappend found [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $found
}

proc gate_means {} {
  lassign [::clock_arrival::measure core_clk] clock_name register_pins register_means
  set latency {}
  dict for {pin corners} $register_pins {
    dict set latency [string map {\\ {}} [get_full_name $pin]] [dict get $corners slow]
  }
  set means {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set values {}
    foreach name [gate_registers $inst] {
      if {[dict exists $latency $name]} {
        lappend values [dict get $latency $name]
      }
    }
    if {$values ne {}} {
      dict set means [$inst getName] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return [list [dict get $register_means slow] $means]
}

proc spread {means} {
  set values [dict values $means]
  return [format "%.1f to %.1f ps" [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
}

set block [ord::get_db_block]
lassign [gate_means] target means
set delay_buffer BUFx4_ASAP7_75t_L
set delayed 0
set raised 0
dict for {name mean} $means {
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set offset [expr {($target - $mean) * 1e12}]
  if {$offset > 10} {
    set box [$gate getBBox]
    for {set index 0} {$index < round($offset / 20.0)} {incr index} {
      set stem [regsub -all {[^A-Za-z0-9]} $name _]_delay_$index
      insert_buffer -buffer_cell $delay_buffer -net [[$clock_pin getNet] getName] \
        -load_pins [get_pins $name/CLK] -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name $stem -net_name ${stem}_net
      [$clock_pin getNet] setSigType CLOCK
    }
    incr delayed
  } elseif {$offset < -30} {
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    incr raised
  }
}
estimate_parasitics -placement
set before [spread $means]
lassign [gate_means] target means
utl::info FLW 946 [format "Clock gates: %d delayed, %d moved up; gated branch means %s before, %s after, against the registers' mean of %.1f ps (slow)" \
  $delayed $raised $before [spread $means] [expr {$target * 1e12}]]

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
detailed_placement
estimate_parasitics -placement
corner_report "tree after repair"
