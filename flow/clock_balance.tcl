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
utl::info FLW 948 "Moved $moved register clock pins from upper tree levels to leaves."
estimate_parasitics -placement

# GATE BALANCE
# The tree builder leaves the branches behind the clock gates up to 40 ps
# ahead of the registers on the ungated tree. Each branch whose registers are
# more than 8 ps early at the slow corner gets delay buffers ahead of its
# gate, as many as that round's measured delay a buffer calls for, and the
# tree is timed again, for up to three rounds. A late branch is left as it
# is: moving its gate up the tree made it later still, through the longer
# wire and the upper buffer's new load.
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

# Registers straight on the ungated tree set the reference.
proc ungated_mean {} {
  lassign [::clock_arrival::measure core_clk] clock_name register_pins register_means
  set latency {}
  dict for {pin corners} $register_pins {
    dict set latency [string map {\\ {}} [get_full_name $pin]] [dict get $corners slow]
  }
  set values {}
  set pending [list [[ord::get_db_block] findNet core_clk]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lassign [tree_loads $net] buffers registers
    lappend pending {*}$buffers
    foreach iterm $registers {
      set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $latency $name]} {
        lappend values [dict get $latency $name]
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set ::delay_buffer BUFx4_ASAP7_75t_L
proc delay_gate {name label} {
  set gate [[ord::get_db_block] findInst $name]
  set clock_pin [$gate findITerm CLK]
  set box [$gate getBBox]
  set stem [regsub -all {[^A-Za-z0-9]} $name _]_delay_$label
  insert_buffer -buffer_cell $::delay_buffer -net [[$clock_pin getNet] getName] \
    -load_pins [get_pins $name/CLK] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name $stem -net_name ${stem}_net
  [$clock_pin getNet] setSigType CLOCK
}

set step 20e-12
set delay_buffers 0
lassign [gate_means] all_mean means
set target [ungated_mean]
set first_spread [spread $means]
for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  dict for {name mean} $means {
    set offset [expr {$target - $mean}]
    if {$offset <= 8e-12} {
      continue
    }
    set count [expr {max(1, round($offset / $step))}]
    for {set index 0} {$index < $count} {incr index} {
      delay_gate $name ${round}_$index
      incr delay_buffers
    }
    dict set added $name $count
    incr changed
  }
  estimate_parasitics -placement
  set old_means $means
  lassign [gate_means] all_mean means
  set target [ungated_mean]
  # Measured delay per added buffer, for the next round.
  set gains {}
  dict for {name count} [expr {[info exists added] ? $added : {}}] {
    lappend gains [expr {([dict get $means $name] - [dict get $old_means $name]) / $count}]
  }
  if {$gains ne {}} {
    set step [expr {max(5e-12, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
  }
  unset -nocomplain added
  utl::info FLW 949 [format "Clock gate balance round %d: %d gates delayed, %.1f ps a buffer; branch means now %s against the ungated registers' %.1f ps (slow)" \
    $round $changed [expr {$step * 1e12}] [spread $means] [expr {$target * 1e12}]]
  if {$changed == 0} {
    break
  }
}
utl::info FLW 955 "Clock gates: $delay_buffers delay buffers; branch means $first_spread before, [spread $means] after (slow)"

# USEFUL SKEW
# A branch whose registers miss setup on their incoming paths while their
# outgoing paths have room is clocked one delay buffer later, and one whose
# outgoing paths miss while the incoming ones have room gives back a delay
# buffer of the gate balance. A move is made only where it raises the worse
# of the two slacks by 2 ps or more, on branches that miss setup. Slacks are
# timed again after every round, for up to four rounds. Hold that a move
# costs is left to the repair after the tree. Sign-off holds every register
# on a port path within 5% of the period (44.45 ps) of the mean arrival that
# the port budgets count from, at every corner. A branch with such registers
# therefore moves only while they stay within 25 ps of the mean at SS and FF
# after the move, which leaves 19 ps for what routing changes in the tree.
# The scan inputs and outputs have port budgets too, so the first and last
# flop of each chain count as port path registers. Only scan_en, timed by a
# maximum delay that ignores the clock, and scan_mode, held by case analysis,
# are left out: with them every register would count.
proc branch_slacks {gate} {
  set incoming {}
  set outgoing {}
  foreach clock_pin [gate_registers $gate] {
    set register [string range $clock_pin 0 [expr {[string last / $clock_pin] - 1}]]
    foreach pin [get_pins -quiet $register/D] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF"} {
        lappend incoming $slack
      }
    }
    foreach pin [get_pins -quiet [list $register/Q $register/QN]] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF"} {
        lappend outgoing $slack
      }
    }
  }
  set worst {{values} {expr {$values eq {} ? 1e6 : [tcl::mathfunc::min {*}$values]}}}
  return [list [apply $worst $incoming] [apply $worst $outgoing]]
}

proc balance_buffer {gate} {
  set stem [regsub -all {[^A-Za-z0-9]} [$gate getName] _]_delay_
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match $stem* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return NULL
}

set port_registers {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en scan_mode}} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
foreach end [find_timing_paths -from $inputs -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [string map {\\ {}} [get_full_name [[get_property $end endpoint] instance]]] 1
}
foreach end [find_timing_paths -to $outputs -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [string map {\\ {}} [get_full_name [[get_property $end startpoint] instance]]] 1
}

# Clock arrivals of every register pin by name, less the corner's mean.
proc register_offsets {} {
  lassign [::clock_arrival::measure core_clk] clock_name register_pins register_means
  set offsets {}
  dict for {pin corners} $register_pins {
    set name [string map {\\ {}} [get_full_name $pin]]
    foreach corner {slow fast} {
      dict set offsets $name $corner [expr {[dict get $corners $corner] - [dict get $register_means $corner]}]
    }
  }
  return $offsets
}

# How late and how early the branch's port path registers are against the
# mean, the worse corner of each; {} for a branch without any.
proc port_offsets {gate port_registers offsets} {
  set late {}
  set early {}
  foreach clock_pin [gate_registers $gate] {
    if {![dict exists $port_registers [string range $clock_pin 0 [expr {[string last / $clock_pin] - 1}]]]} {
      continue
    }
    if {![dict exists $offsets $clock_pin]} {
      utl::error FLW 958 "No clock arrival for the port path register pin $clock_pin."
    }
    foreach corner {slow fast} {
      set offset [dict get $offsets $clock_pin $corner]
      set late [expr {$late eq {} ? $offset : max($late, $offset)}]
      set early [expr {$early eq {} ? -$offset : max($early, -$offset)}]
    }
  }
  return [expr {$late eq {} ? {} : [list $late $early]}]
}
set port_window 25e-12

set skew_step [expr {$step * 1e12}]
set later 0
set earlier 0
set held 0
for {set round 1} {$round <= 4} {incr round} {
  set moves {}
  set offsets [register_offsets]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    lassign [branch_slacks $gate] incoming outgoing
    set worst [expr {min($incoming, $outgoing)}]
    if {$worst >= 0} {
      continue
    }
    set late_ok 1
    set early_ok 1
    set ports [port_offsets $gate $port_registers $offsets]
    if {$ports ne {}} {
      lassign $ports late early
      set late_ok [expr {$late + $step <= $port_window}]
      set early_ok [expr {$early + $step <= $port_window}]
    }
    if {min($incoming + $skew_step, $outgoing - $skew_step) >= $worst + 2} {
      if {$late_ok} {
        lappend moves [list later $gate $incoming $outgoing]
      } else {
        incr held
      }
    } elseif {min($incoming - $skew_step, $outgoing + $skew_step) >= $worst + 2 &&
              [balance_buffer $gate] ne "NULL"} {
      if {$early_ok} {
        lappend moves [list earlier $gate $incoming $outgoing]
      } else {
        incr held
      }
    }
  }
  foreach move $moves {
    lassign $move direction gate incoming outgoing
    set name [$gate getName]
    puts [format "useful skew: %s %s (setup in %.1f ps, out %.1f ps)" $name $direction $incoming $outgoing]
    if {$direction eq "later"} {
      delay_gate $name skew_${round}
      incr later
    } else {
      set buffer [balance_buffer $gate]
      set inner [[$buffer findITerm Y] getNet]
      set outer [[$buffer findITerm A] getNet]
      set clock_pin [$gate findITerm CLK]
      $clock_pin disconnect
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      $clock_pin connect $outer
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $inner
      incr earlier
    }
  }
  estimate_parasitics -placement
  utl::info FLW 956 [format "Useful skew round %d: %d branches moved, worst setup %.1f ps (slow)" \
    $round [llength $moves] [expr {[sta::worst_slack_scene slow max] * 1e12}]]
  if {$moves eq {}} {
    break
  }
}
set offsets [register_offsets]
set worst_port 0
dict for {name value} $port_registers {
  foreach pin [list $name/CLK $name/clk] {
    if {[dict exists $offsets $pin]} {
      foreach corner {slow fast} {
        set worst_port [expr {max($worst_port, abs([dict get $offsets $pin $corner]))}]
      }
    }
  }
}
utl::info FLW 957 [format "Useful skew: %d delay buffers added, %d balance buffers taken out, %d moves held for %d port path registers; port path registers now within %.1f ps of the mean (SS and FF)" \
  $later $earlier $held [dict size $port_registers] [expr {$worst_port * 1e12}]]
