# DEFAULT PATHS
# The final database is timed with its extracted parasitics and the tree as
# built. Without STAGE_SPEF the placed database is timed on estimated wires.
set root [file dirname [file dirname [file normalize [info script]]]]
set base $root/build/flow
foreach {name value} [list \
  RESULTS_DIR $base/results/asap7/rtu/base \
  FLOW_DIR $root/flow \
  DESIGN_NAME rtu \
  PLATFORM_DIR /opt/orfs/flow/platforms/asap7 \
  STAGE_SDC $root/constraints/rtu_func.sdc] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
if {![info exists ::env(STAGE_ODB)]} {
  set ::env(STAGE_ODB) $::env(RESULTS_DIR)/3_place.odb
}
source $::env(FLOW_DIR)/netlist.tcl

# The floor is the specification's target, 60% of the period, and the only
# figure that fails. The planning figure is what the budget leaves for logic
# once skew and OCV are counted, and it is reported alone, because setup at
# sign-off holds the upper end of every stage.
set floor 533
if {[info exists ::env(STAGE_FLOOR_PS)]} {
  set floor $::env(STAGE_FLOOR_PS)
}
set planning 775
if {[info exists ::env(STAGE_PLANNING_PS)]} {
  set planning $::env(STAGE_PLANNING_PS)
}

set routed [expr {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""}]
set inputs [list $::env(STAGE_ODB) $::env(STAGE_SDC)]
if {$routed} {
  lappend inputs $::env(STAGE_SPEF)
}
foreach path $inputs {
  if {![file exists $path]} {
    puts "FAIL no file at $path"
    exit 1
  }
}
if {[info exists ::env(STAGE_OUT)]} {
  file mkdir [file dirname $::env(STAGE_OUT)]
  file delete -force $::env(STAGE_OUT)
}

# SS LIBRARIES
set libs [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]
lappend libs $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
if {[llength $libs] != 16} {
  puts "FAIL [llength $libs] SS libraries found, 16 expected"
  exit 1
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

# The SDC sets the output loads after the parasitics were read, and OpenSTA
# times such a load wrongly until they are read again.
if {$routed} {
  read_spef $::env(STAGE_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(STAGE_SDC)
  read_spef $::env(STAGE_SPEF)
} else {
  read_sdc $::env(STAGE_SDC)
  source $::env(FLOW_DIR)/rc.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# STAGES
# Flops whose D input lies in the combinational fanout of the given nets.
proc next_stage {nets seen} {
  upvar $seen visited
  set found {}
  set pending $nets
  while {$pending ne {}} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(ICG|DLL|DHL)} [$master getName]]} {
        continue
      }
      if {[is_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "D" && ![info exists visited($inst)]} {
          set visited($inst) 1
          lappend found $inst
        }
        continue
      }
      if {[info exists visited(comb,$inst)]} {
        continue
      }
      set visited(comb,$inst) 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

set macro_outputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend macro_outputs [$iterm getNet]
      }
    }
  }
}
array set visited {}
set stages [list [next_stage $macro_outputs visited]]
if {[llength [lindex $stages 0]] == 0} {
  puts "FAIL no R registers found behind the SRAM outputs"
  exit 1
}
while {[llength $stages] < 32} {
  set nets [lmap flop [lindex $stages end] {[$flop findITerm QN] getNet}]
  set next [next_stage $nets visited]
  if {$next eq {}} {
    break
  }
  lappend stages $next
}

# The last stage must hold the cost register, the flops behind cost_value.
proc driver_flop {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [is_flop $driver]} {
      return $driver
    }
    if {![is_repeater $driver]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}
set cost_flops {}
foreach bterm [$block getBTerms] {
  if {[string match cost_value* [$bterm getName]]} {
    set flop [driver_flop [$bterm getNet]]
    if {$flop ne "NULL"} {
      lappend cost_flops $flop
    }
  }
}
set cost_stage -1
foreach stage $stages index [lsearch -all $stages *] {
  foreach flop $cost_flops {
    if {$flop in $stage} {
      set cost_stage $index
    }
  }
}

# TABLE
# Timing objects are reached from the database's flops through a map,
# because the two name the same register with different escapes.
set sta_cells [dict create]
foreach cell [all_registers -edge_triggered] {
  dict set sta_cells [sta::sta_to_db_inst $cell] $cell
}
set stage_pins {}
for {set index 1} {$index < [llength $stages]} {incr index} {
  lappend stage_pins [lmap flop [lindex $stages $index] {[dict get $sta_cells $flop] find_pin D}]
}

proc worst_end {pins} {
  return [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
}

# Setup slack is taken as sign-off takes it, with the clocks as they are
# (propagated on the routed database) and the derates of the SDC.
set slacks {}
foreach pins $stage_pins {
  set end [worst_end $pins]
  lappend slacks [expr {$end eq "" ? "" : [sta::time_sta_ui [$end slack]]}]
}

# The used time counts logic, wire and the capturing flop's setup alone,
# because the budget behind the floor and the planning figure counts skew and
# OCV apart. So the stages are timed again on ideal clocks without derates.
unset_propagated_clock [all_clocks]
unset_timing_derate

set lines {}
proc table_line {text} {
  upvar lines lines
  lappend lines $text
  puts $text
}
set parasitics [expr {$routed ? "parasitics [file tail $::env(STAGE_SPEF)]" : "placement wire estimate"}]
table_line "stage table of [file tail $::env(STAGE_ODB)] at SS, $parasitics, [file tail $::env(STAGE_SDC)]"
table_line "used time on ideal clocks without derates, setup slack on [expr {$routed ? "propagated" : "ideal"}] clocks with the SDC's derates"
table_line [format "%-6s %6s %8s %8s  %-11s %-13s %s" stage flops used_ps slack_ps floor planning "worst path (used)"]
set failures 0
foreach pins $stage_pins slack $slacks index [lsearch -all $stage_pins *] {
  set stage [expr {$index + 1}]
  set end [worst_end $pins]
  if {$end eq "" || $slack eq ""} {
    table_line "FAIL stage $stage has no timed path"
    incr failures
    continue
  }
  set used [sta::time_sta_ui [expr {[$end data_arrival_time] + [$end margin]}]]
  set start "?"
  foreach pin [lreverse [[$end path] pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [is_flop [$iterm getInst]]} {
      set start [string map {\\ {}} [[$iterm getInst] getName]]
      break
    }
  }
  set floor_verdict [expr {$used >= $floor ? "ok >=$floor" : "UNDER $floor"}]
  if {$used < $floor} {
    incr failures
  }
  set planning_note [expr {$used <= $planning ? "within $planning" : "over $planning"}]
  table_line [format "%-6d %6d %8.0f %8.0f  %-11s %-13s %s -> %s" $stage [llength [lindex $stages $stage]] \
    $used $slack $floor_verdict $planning_note $start [get_full_name [$end pin]]]
}
table_line "register depth from R to the cost register: $cost_stage"
if {$cost_stage != [llength $stages] - 1} {
  table_line "FAIL the cost register is not the last stage"
  incr failures
}
if {$failures > 0} {
  table_line "STAGE TABLE FAILED ($failures)"
} else {
  table_line "STAGE TABLE PASSED"
}
if {[info exists ::env(STAGE_OUT)]} {
  set file [open $::env(STAGE_OUT) w]
  puts $file [join $lines \n]
  close $file
}
exit [expr {$failures > 0}]
