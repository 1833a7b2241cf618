# REGISTER CLONING
# Every register that drives more than the limit of leaf sinks is copied, and
# its sinks are split between the copies by location. The copies share D,
# clock and scan enable. Each group keeps its polarity: sinks that saw QN
# stay on the copy's QN, and those behind an odd number of inverters get one
# new inverter. The old buffer tree is removed, and repair_design builds the
# new nets afresh. Synchronizer flops are never cloned.
source [file join [file dirname [info script]] netlist.tcl]

# The stitched chains add one SI sink to every flop, so groups are kept one
# under the specification's 24 sinks.
set ::clone_limit 23

# Split sinks into count groups by recursive bisection of their bounding box.
proc split_sinks {sinks count} {
  if {$count == 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [sink_centre [lindex $sink 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [sink_centre [lindex $sink 0]] $axis] $sink]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  set first_count [expr {$count / 2}]
  set split [expr {round(double([llength $ordered]) * $first_count / $count)}]
  return [concat \
    [split_sinks [lrange $ordered 0 [expr {$split - 1}]] $first_count] \
    [split_sinks [lrange $ordered $split end] [expr {$count - $first_count}]]]
}

proc centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [sink_centre [lindex $sink 0]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc place_at {inst point} {
  set master [$inst getMaster]
  lassign $point x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc connect_sink {sink net} {
  $sink disconnect
  $sink connect $net
}

# Drive the sinks of one group from flop's QN net, with one inverter for the
# sinks of odd parity.
proc drive_group {flop net sinks} {
  set block [ord::get_db_block]
  set inverted {}
  foreach sink $sinks {
    lassign $sink term parity
    if {$parity} {
      lappend inverted $sink
    } else {
      connect_sink $term $net
    }
  }
  if {$inverted eq {}} {
    return
  }
  set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
  set inverter [odb::dbInst_create $block $inverter_master "[$flop getName]_inv"]
  set inverted_net [odb::dbNet_create $block "[$flop getName]_q"]
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $inverted_net
  foreach sink $inverted {
    connect_sink [lindex $sink 0] $inverted_net
  }
  place_at $inverter [centroid $inverted]
}

# Copying a register adds a D load to the net of its driver, so the search
# runs again until no register is over the limit.
proc registers_over_limit {synchronizers} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst] || $inst in $synchronizers} {
      continue
    }
    set qn [[$inst findITerm QN] getNet]
    if {$qn eq "NULL"} {
      continue
    }
    set sinks [fanout_sinks $qn $inst]
    if {[llength $sinks] > $::clone_limit} {
      lappend found [list $inst $sinks]
    }
  }
  return $found
}

# STATE LOOPS
# A register bank's own next-state logic (a counter's increment, say) stays
# on the original flops and never reads a copy. Where a read pointer's
# next state came only from copies of itself, sign-off's rtl check could not
# pair the copies with the RTL, and 3,427 registers failed to match.
proc bank_name {name} {
  return [regsub {\\?\[[0-9]+\\?\]$} [regsub {\$_.*$} $name {}] {}]
}

set ::bank_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_flop $inst]} {
    dict lappend ::bank_flops [bank_name [$inst getName]] $inst
  }
}
set ::bank_cones {}

proc bank_cone {bank} {
  if {[dict exists $::bank_cones $bank]} {
    return [dict get $::bank_cones $bank]
  }
  set pending {}
  foreach flop [dict get $::bank_flops $bank] {
    set net [[$flop findITerm D] getNet]
    if {$net ne "NULL"} {
      lappend pending $net
    }
  }
  set cone {}
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_flop $inst] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    dict set cone [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  dict set ::bank_cones $bank $cone
  return $cone
}

# Split the sinks of flop into groups of at most the limit, one per copy,
# naming the copies after the register that synthesis made (source). Sinks
# in the bank's own next-state logic join the original's group.
proc clone_register {flop sinks source} {
  set block [ord::get_db_block]
  set scan_en_net [[$block findBTerm scan_en] getNet]
  set name $source
  set qn [[$flop findITerm QN] getNet]
  set count [expr {([llength $sinks] + $::clone_limit - 1) / $::clone_limit}]
  set cone [bank_cone [bank_name $source]]
  set kept {}
  set others {}
  foreach sink $sinks {
    set term [lindex $sink 0]
    if {![string match *dbBTerm* $term] && [dict exists $cone [[$term getInst] getName]]} {
      lappend kept $sink
    } else {
      lappend others $sink
    }
  }
  set groups [split_sinks $others $count]
  lset groups 0 [concat [lindex $groups 0] $kept]

  # Free the sinks and remove the old tree
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach repeater [fanout_repeaters $qn] {
    set output [[output_iterm $repeater] getNet]
    odb::dbInst_destroy $repeater
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }

  # Copies are numbered on from those of earlier rounds
  set copies [list $flop]
  drive_group $flop $qn [lindex $groups 0]
  set number 1
  for {set index 1} {$index < $count} {incr index} {
    while {[$block findInst "${name}_clone$number"] ne "NULL"} {
      incr number
    }
    set copy [odb::dbInst_create $block [$flop getMaster] "${name}_clone$number"]
    set copy_qn [odb::dbNet_create $block "${name}_clone${number}_qn"]
    foreach pin {CLK D} {
      [$copy findITerm $pin] connect [[$flop findITerm $pin] getNet]
    }
    [$copy findITerm SE] connect $scan_en_net
    [$copy findITerm QN] connect $copy_qn
    [$copy findITerm SI] connect $copy_qn
    drive_group $copy $copy_qn [lindex $groups $index]
    place_at $copy [centroid [lindex $groups $index]]
    lappend copies $copy
  }
  return $copies
}

set synchronizers [synchronizer_flops]
set slack_before [dict create]
set source_of [dict create]
for {set round 1} {$round <= 8} {incr round} {
  set candidates [registers_over_limit $synchronizers]
  if {$candidates eq {}} {
    break
  }
  foreach candidate $candidates {
    lassign $candidate flop sinks
    set name [$flop getName]
    if {[dict exists $source_of $name]} {
      set source [dict get $source_of $name]
    } else {
      set source $name
      dict set source_of $name $name
      dict set slack_before $name [qn_slack $flop]
    }
    foreach copy [clone_register $flop $sinks $source] {
      dict set source_of [$copy getName] $source
    }
  }
  utl::info FLW 941 "Clone round $round: [llength $candidates] registers over $::clone_limit sinks."
}
if {[registers_over_limit $synchronizers] ne {}} {
  utl::error FLW 942 "registers still over $::clone_limit sinks after 8 rounds"
}

# CLONE REPORT
# The copies are timed again once placement is done (clone_report.tcl), after
# repair and legalization, which fills in the last column.
set report [open $::env(REPORTS_DIR)/clones.tsv w]
puts $report [join {source copy sinks slack_before_ps} \t]
dict for {copy source} $source_of {
  set inst [[ord::get_db_block] findInst $copy]
  set sinks [llength [fanout_sinks [[$inst findITerm QN] getNet] $inst]]
  puts $report [join [list $source $copy $sinks [format %.1f [dict get $slack_before $source]]] \t]
}
close $report
set sources [lsort -unique [dict values $source_of]]
utl::info FLW 940 "Cloned [llength $sources] registers into [dict size $source_of] copies; see $::env(REPORTS_DIR)/clones.tsv."
