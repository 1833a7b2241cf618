# SCAN CHAINS
# Twelve chains are stitched by location after global placement, with
# lengths within one flop of each other. The core flops are sorted into
# twelve vertical strips and each strip is walked as a serpentine in bands
# from south to north. Chain 0 takes the strip nearest the apb_clk flops and
# starts with those flops, which sit behind a DLLx1 lockup latch on their
# own clock, so the constraints can time scan_in[0] on apb_clk. A chain never
# ends on the first stage of a synchronizer, and the reset synchronizer flops
# are no scan flops at all.
source [file join [file dirname [info script]] netlist.tcl]

set chain_count 12
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band_height [expr {round(10.0 * $dbu)}]

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops as a serpentine over bands of band_height, south to north.
proc serpentine {flops band_height} {
  set keyed {}
  foreach flop $flops {
    set band [expr {[centre_y $flop] / $band_height}]
    set x [centre_x $flop]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 950 "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Remove the drivers that a net no longer needs, back through buffers.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dead_net $input
  }
}

# CHAIN MEMBERS
set synchronizers [synchronizer_flops]
set apb_flops {}
foreach cell [all_registers -clock apb_clk -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend apb_flops $inst
  }
}
set core_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $apb_flops} {
    lappend core_flops $inst
  }
}
set total [expr {[llength $core_flops] + [llength $apb_flops]}]
if {$apb_flops eq {} || [llength $core_flops] < $chain_count} {
  utl::error FLW 951 "unexpected scan flop counts: [llength $core_flops] core, [llength $apb_flops] apb"
}

# CHAIN LENGTHS
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# STRIPS
set by_x [lsort -integer -index 0 [lmap flop $core_flops {list [centre_x $flop] $flop}]]
set apb_x [expr {round(double([::tcl::mathop::+ {*}[lmap flop $apb_flops {centre_x $flop}]]) / [llength $apb_flops])}]
set rank 0
foreach entry $by_x {
  if {[lindex $entry 0] >= $apb_x} {
    break
  }
  incr rank
}
set apb_strip [expr {min($chain_count - 1, $rank * $chain_count / [llength $core_flops])}]

# Strip s holds chain 0 when s is the APB strip, else the next chain in order.
set strip_chains {}
set next_chain 1
for {set strip 0} {$strip < $chain_count} {incr strip} {
  if {$strip == $apb_strip} {
    lappend strip_chains 0
  } else {
    lappend strip_chains $next_chain
    incr next_chain
  }
}

set chains [dict create]
set start 0
foreach chain $strip_chains {
  set size [lindex $lengths $chain]
  if {$chain == 0} {
    set size [expr {$size - [llength $apb_flops]}]
  }
  set members [lmap entry [lrange $by_x $start [expr {$start + $size - 1}]] {lindex $entry 1}]
  dict set chains $chain [serpentine $members $band_height]
  incr start $size
}

# STITCHING
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report [join {chain flops first last} \t]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [dict get $chains $chain]
  if {[is_first_stage [lindex $members end] $synchronizers]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set net [port_net "scan_in\[$chain\]"]
  set first [lindex $members 0]
  if {$chain == 0} {
    set first [lindex [serpentine $apb_flops $band_height] 0]
    foreach flop [serpentine $apb_flops $band_height] {
      [$flop findITerm SI] disconnect
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    set apb_clock_net [[$flop findITerm CLK] getNet]
    set latch [odb::dbInst_create $block $latch_master scan_lockup]
    set latch_q [odb::dbNet_create $block scan_lockup_q]
    [$latch findITerm CLK] connect $apb_clock_net
    [$latch findITerm D] connect $net
    [$latch findITerm Q] connect $latch_q
    $latch setLocation [expr {[centre_x $flop]}] [[$flop getBBox] yMin]
    $latch setPlacementStatus PLACED
    set net $latch_q
  }
  foreach flop $members {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old_net ne "NULL"} {
    remove_dead_net $old_net
  }

  set length [expr {[llength $members] + ($chain == 0 ? [llength $apb_flops] : 0)}]
  puts $report [join [list $chain $length [$first getName] [[lindex $members end] getName]] \t]
}
close $report
utl::info FLW 952 "Stitched $chain_count chains over $total flops ([llength $apb_flops] on apb_clk)."

# PORT BUFFERS
# The flow buffers the ports before this step, so the nets that stitching
# hands to scan_in and scan_out, and scan_en with its new loads, meet logic
# directly. Each gets a buffer beside its pin, as every other port has.
proc meets_logic {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && ![is_buffer_cell [$driver getInst]]}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_buffer_cell [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc is_buffer_cell {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && [get_property $cell is_buffer]}]
}

# insert_buffer refuses to run without a parasitics estimate (EST-0104).
estimate_parasitics -placement
set port_buffer BUFx4_ASAP7_75t_R
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[\d+\]$|^scan_en$} [$bterm getName]] || ![meets_logic $bterm]} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  set cell_name scan_port_[regsub -all {[^A-Za-z0-9]} $name _]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] -location [list $x $y] \
      -buffer_name $cell_name -net_name ${cell_name}_net
  } else {
    insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] -load_pins [get_ports $name] \
      -location [list $x $y] -buffer_name $cell_name -net_name ${cell_name}_net
  }
  incr buffered
}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[\d+\]$|^scan_en$} [$bterm getName]] && [meets_logic $bterm]} {
    utl::error FLW 953 "[$bterm getName] still meets logic without a buffer"
  }
}
utl::info FLW 954 "Buffered $buffered scan ports."
