# DEFAULT PATHS
set root [file dirname [file dirname [file normalize [info script]]]]
set base $root/build/flow
foreach {name value} [list \
  RESULTS_DIR $base/results/asap7/rtu/base \
  FLOW_DIR $root/flow \
  DESIGN_NAME rtu] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
foreach {name file} {FLOORPLAN_ODB 2_floorplan.odb PLACED_ODB 3_place.odb} {
  if {![info exists ::env($name)]} {
    set ::env($name) $::env(RESULTS_DIR)/$file
  }
}
source $::env(FLOW_DIR)/netlist.tcl

set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# A make setting from the flow's stage files, which must be set exactly once.
proc setting {name} {
  set values {}
  foreach path [glob $::env(FLOW_DIR)/*.mk] {
    set file [open $path r]
    foreach line [split [read $file] \n] {
      if {[regexp "^\\s*export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $line -> value]} {
        lappend values $value
      }
    }
    close $file
  }
  if {[llength $values] != 1} {
    puts "FAIL setting $name found [llength $values] times"
    exit 1
  }
  return [lindex $values 0]
}

proc instance_area {block include_taps} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {!$include_taps && [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

foreach name {FLOORPLAN_ODB PLACED_ODB} {
  if {![file exists $::env($name)]} {
    puts "FAIL no database at $::env($name)"
    exit 1
  }
}

# SETTINGS
set min_layer [setting MIN_ROUTING_LAYER]
set max_layer [setting MAX_ROUTING_LAYER]
check {$min_layer eq "M2" && $max_layer eq "M7"} "signal routing layers $min_layer to $max_layer (M2 to M7)"
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]

# FLOORPLAN UTILIZATION
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set start_utilization [expr {100.0 * [instance_area $block 0] / $core_area}]
set start_low 52.0
set start_high 56.0
if {[info exists ::env(FLOORPLAN_START_RANGE)]} {
  lassign $::env(FLOORPLAN_START_RANGE) start_low start_high
}
check {$start_utilization >= $start_low && $start_utilization <= $start_high} \
  [format "starting utilization %.1f%% (%.0f to %.0f)" $start_utilization $start_low $start_high]

read_db $::env(PLACED_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy]}]

# PLACED UTILIZATION
set placed_utilization [expr {100.0 * [instance_area $block 1] / $core_area}]
check {$placed_utilization <= 64.0} [format "placed utilization %.1f%% (at most 64)" $placed_utilization]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check {$unplaced == 0} "$unplaced instances unplaced"
set ratio [expr {double([$core dx]) / [$core dy]}]
check {abs($ratio - 1.6) <= 0.02} [format "core %s x %s um, ratio %.3f (1.6)" [um [$core dx]] [um [$core dy]] $ratio]

# FROZEN OUTLINE
set outline [list [um [$die dx]] [um [$die dy]] [um [$core xMin]] [um [$core yMin]] [um [$core dx]] [um [$core dy]]]
check {$outline eq {197.424 124.200 1.080 1.080 195.264 122.040}} "die and core $outline (die 197.424 x 124.2 um, core at 1.08 1.08, 195.264 x 122.04 um)"

# MACROS
proc sram {side bank} {
  return [[ord::get_db_block] findInst u_buffer/u_sram_s${side}_b${bank}/u_macro]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check {[llength $macros] == 4} "[llength $macros] macros (4)"
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
foreach side {0 1} orientation {MY R0} {
  set upper [sram $side 0]
  set lower [sram $side 1]
  if {$upper eq "NULL" || $lower eq "NULL"} {
    check 0 "side $side SRAMs found"
    continue
  }
  set upper_box [$upper getBBox]
  set lower_box [$lower getBBox]
  foreach inst [list $upper $lower] {
    check {[$inst getOrient] eq $orientation} "[$inst getName] orientation [$inst getOrient] ($orientation)"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "[$inst getName] fixed ([$inst getPlacementStatus])"
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    check {($pin_y - $m4_origin) % $m4_pitch == 0} "[$inst getName] pins on M4 tracks"
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set box [$inst getBBox]
    set facing [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
    set wanted [expr {$side == 0 ? "east" : "west"}]
    check {$facing eq $wanted} "[$inst getName] pins face $facing ($wanted)"
    set halo [$inst getHalo]
    check {$halo ne "NULL" && [$halo xMin] >= round($halo_x * $dbu) && [$halo yMin] >= round($halo_y * $dbu) &&
      [$halo xMax] >= round($halo_x * $dbu) && [$halo yMax] >= round($halo_y * $dbu)} "[$inst getName] halo of at least $halo_x x $halo_y um"
  }
  check {[$upper_box yMax] == [$core yMax]} "side $side stack flush with the core top ([um [$upper_box yMax]] vs [um [$core yMax]])"
  set channel [expr {[$upper_box yMin] - [$lower_box yMax]}]
  check {$channel >= 2 * round($halo_y * $dbu) && [$lower_box xMin] == [$upper_box xMin]} \
    "side $side macros aligned, [um $channel] um apart (at least both halos, [expr {2 * $halo_y}] um)"
  if {$side == 0} {
    check {[$upper_box xMin] == [$core xMin]} "side 0 stack flush with the west edge"
  } else {
    check {[$upper_box xMax] == [$core xMax]} "side 1 stack flush with the east edge"
  }
}

# KEEP-OUTS
# No row and no standard cell may lie inside a macro or its halo.
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
proc overlaps {box keepout} {
  lassign $keepout x1 y1 x2 y2
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}
set row_hits 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    incr row_hits [overlaps [$row getBBox] $keepout]
  }
}
check {$row_hits == 0} "$row_hits rows inside macro keep-outs"
set cell_hits 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach keepout $keepouts {
    incr cell_hits [overlaps [$inst getBBox] $keepout]
  }
}
check {$cell_hits == 0} "$cell_hits cells inside macro keep-outs"

# FENCES
set regions [$block getRegions]
check {[llength $regions] == 2} "[llength $regions] fences (2)"
foreach region $regions {
  set boxes [$region getBoundaries]
  set box [lindex $boxes 0]
  set members 0
  set outside 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set inst_box [$inst getBBox]
      if {[$inst_box xMin] < [$box xMin] || [$inst_box xMax] > [$box xMax] ||
          [$inst_box yMin] < [$box yMin] || [$inst_box yMax] > [$box yMax]} {
        incr outside
      }
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    set inst_box [$inst getBBox]
    if {[$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax] &&
        [$inst_box yMin] >= [$box yMin] && [$inst_box yMax] <= [$box yMax]} {
      incr intruders
    }
  }
  check {[$region getRegionType] eq "EXCLUSIVE" && $members >= 257} "fence [$region getName]: [$region getRegionType], $members members"
  check {$outside == 0 && $intruders == 0} "fence [$region getName]: $outside members outside, $intruders other cells inside"
}
set stage1 [$block findRegion pass_stage1]
set stage2 [$block findRegion pass_stage2]
set west_stack [[sram 0 1] getBBox]
set east_stack [[sram 1 1] getBBox]
if {$stage1 ne "NULL" && $stage2 ne "NULL"} {
  set box1 [lindex [$stage1 getBoundaries] 0]
  set box2 [lindex [$stage2 getBoundaries] 0]
  check {[$box1 yMin] == [$core yMin] && [$box1 yMax] <= [$west_stack yMin] && [$box1 xMin] >= [$west_stack xMin] &&
    [$box1 xMax] <= [$west_stack xMax]} "pass_stage1 under the west stack on the south edge"
  check {[$box2 yMin] == [$core yMin] && [$box2 yMax] <= [$east_stack yMin] && [$box2 xMin] >= [$east_stack xMin] &&
    [$box2 xMax] <= [$east_stack xMax]} "pass_stage2 under the east stack on the south edge"
} else {
  check 0 "fences pass_stage1 and pass_stage2 found"
}

# PINS
set sides {
  cu_* north cand_* north
  cost_* south apb_* south scan_* south core_clk south apb_clk south core_rst_n south apb_rst_n south
  pass_in_* west pass_out_* east
}
set wrong {}
set unmatched {}
set layers_bad {}
set lowest_macro [tcl::mathfunc::min [$west_stack yMin] [$east_stack yMin]]
set pass_high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend layers_bad $name
        }
      }
    }
    continue
  }
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    lappend unmatched $name
    continue
  }
  set box [$bterm getBBox]
  set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
    [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  if {$side ne $wanted} {
    lappend wrong "$name:$side"
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set number [[$pin_box getTechLayer] getRoutingLevel]
      if {$number < 2 || $number > 7} {
        lappend layers_bad $name
      }
    }
  }
  if {[string match pass_* $name]} {
    lappend pass_high [$box yMax]
  }
}
check {$unmatched eq {}} "every port has a side ([llength $unmatched] without: [lrange $unmatched 0 5])"
check {$wrong eq {}} "pins on their sides ([llength $wrong] wrong: [lrange $wrong 0 5])"
check {$layers_bad eq {}} "signal pins on M2 to M7 and supply pins on M9 ([llength $layers_bad] wrong: [lrange [lsort -unique $layers_bad] 0 5])"
check {$pass_high ne {} && [tcl::mathfunc::max {*}$pass_high] < $lowest_macro} "pass-through pins below the SRAM stacks"

# SCAN CHAINS
set synchronizers [synchronizer_flops]

proc is_apb_flop {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "apb_clk"}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return 0
}

# Follow one chain from scan_in[index]: returns {members latches end_port}.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set driver NULL
  set members {}
  set latches {}
  for {set step 0} {$step < 20000} {incr step} {
    if {$net eq "NULL"} {
      return [list $members $latches "open"]
    }
    set next {}
    foreach sink [fanout_sinks $net $driver] {
      set term [lindex $sink 0]
      if {[string match *dbBTerm* $term]} {
        if {[string match scan_out* [$term getName]]} {
          lappend next $term
        }
      } elseif {[[$term getMTerm] getName] eq "SI" ||
                [string match DLL* [[[$term getInst] getMaster] getName]]} {
        lappend next $term
      }
    }
    if {[llength $next] != 1} {
      return [list $members $latches "fork of [llength $next]"]
    }
    set term [lindex $next 0]
    if {[string match *dbBTerm* $term]} {
      return [list $members $latches [$term getName]]
    }
    set driver [$term getInst]
    if {[string match DLL* [[$driver getMaster] getName]]} {
      lappend latches [list [llength $members] $driver]
      set net [[$driver findITerm Q] getNet]
    } else {
      lappend members $driver
      set net [[$driver findITerm QN] getNet]
    }
  }
  return [list $members $latches "too long"]
}

set lengths {}
set chained {}
for {set index 0} {$index < 12} {incr index} {
  if {[$block findBTerm "scan_in\[$index\]"] eq "NULL"} {
    check 0 "scan_in\[$index\] exists"
    continue
  }
  lassign [trace_chain $index] members latches end
  lappend lengths [llength $members]
  lappend chained {*}$members
  check {$end eq "scan_out\[$index\]"} "chain $index: [llength $members] flops, ends at $end"
  set last [lindex $members end]
  check {$last ne "" && ![is_first_stage $last $synchronizers]} "chain $index does not end on a synchronizer's first stage"
  set apb [lmap flop $members {is_apb_flop $flop}]
  if {$index == 0} {
    set head [lsearch -exact $apb 0]
    set tail_apb [lsearch -exact [lrange $apb $head end] 1]
    check {[llength $latches] == 1 && [lindex $latches 0 0] == $head && $head > 0 && $tail_apb < 0} \
      "chain 0: $head apb_clk flops at the head, then [llength $latches] lockup latch"
  } else {
    check {[lsearch -exact $apb 1] < 0 && $latches eq {}} "chain $index: core_clk flops only, no latch"
  }
}
if {[llength $lengths] == 12} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  check {$shortest > 0 && ($longest - $shortest) <= 0.05 * $longest} "chain lengths $shortest to $longest (within 5%)"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
check {[llength $chained] == $scan_flops && [llength [lsort -unique $chained]] == $scan_flops} \
  "[llength $chained] chain places for $scan_flops scan flops"
# A spare flop stays off the chains: its clock is tied low and its output
# drives nothing until a metal change uses it.
proc is_spare_flop {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$clock eq "NULL" || $output ne "NULL"} {
    return 0
  }
  set driver [$clock getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}
set plain 0
set spares 0
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![string match SDFH* [[$inst getMaster] getName]] && $inst ni $synchronizers} {
    if {[is_spare_flop $inst]} {
      incr spares
    } else {
      incr plain
    }
  }
}
check {$plain == 0} "$plain flops off the chains besides the reset synchronizers and $spares spare flops"
check {$spares > 0} "$spares spare flops, each with its clock tied low and its output free"

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
