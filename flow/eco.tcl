# LIBRARIES AND DATABASE
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

set results $::env(RESULTS_DIR)
read_db $results/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
# The constraints pick their reference pins from the clock arrivals that they
# see, so the extracted parasitics are read ahead of them. They are read again
# afterwards because a load set after read_spef is timed wrongly until then.
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}

# TIMING BEFORE
source [file join [file dirname [info script]] corner_report.tcl]
corner_report "eco before"

set misses {}
foreach corner {slow fast} {
  foreach side {max min} {
    set worst [sta::worst_slack_scene $corner $side]
    if {$worst < 0} {
      lappend misses [format "%s %s %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] [expr {$worst * 1e12}]]
    }
  }
}

# DESIGN RULES
# Slew and capacitance against Liberty's and the SDC's limits at both
# corners, as the finished database's parasitics give them. Fanout is not
# counted here: sta::max_fanout_violation_count crashes this OpenROAD
# (signal 11 in CheckFanouts::check, seen on the placed database).
proc design_rule_misses {} {
  set found {}
  foreach {name count} [list slew [sta::max_slew_violation_count] \
      capacitance [sta::max_capacitance_violation_count]] {
    if {$count > 0} {
      lappend found "$count $name violations"
    }
  }
  return $found
}
lappend misses {*}[design_rule_misses]

# PORT BUFFERS
# Every port that switches meets a buffer on the block's side. Scan stitching
# joins the chain ends to scan_out and the cloned flops to scan_en after the
# flow has buffered the ports, so some of these meet logic directly. Clock
# ports and outputs that a tie cell drives are left out.
set ::clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set ::clock_ports [get_full_name $source] 1
  }
}
proc is_buffer {iterm} {
  set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
  return [expr {$cell ne "NULL" && [get_property $cell is_buffer]}]
}
proc unbuffered_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} ||
        [dict exists $::clock_ports [$bterm getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set logic 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_buffer $iterm]} {
          incr logic
        }
      }
      if {$logic > 0} {
        lappend found [$bterm getName]
      }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![is_buffer $driver] &&
          ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}
set port_misses [unbuffered_ports]
if {$port_misses ne {}} {
  lappend misses "[llength $port_misses] ports without a buffer ([join $port_misses {, }])"
}

# CLOCK-PIN SLEW
# The specification bounds clock-pin slew at the typical corner, which this
# session does not load. The clock tree check, run on 6_final at that corner
# in a session of its own, names the tree cells that drive a clock pin over
# the bar. It may fail on other items; only the list is read here.
set root [file dirname [file dirname [file normalize [info script]]]]
set slew_list $::env(REPORTS_DIR)/7_eco_clock_slew.txt
file delete -force $slew_list
catch {exec env CLOCK_CORNER=typical CLOCK_TREE_ODB=$results/6_final.odb \
  CLOCK_TREE_SPEF=$results/6_final.spef CLOCK_SLEW_DRIVERS=$slew_list \
  openroad -no_init -no_splash -exit -threads 2 $root/scripts/check_clock_tree.tcl} clock_check
puts $clock_check
if {![file readable $slew_list]} {
  utl::error FLW 973 "the clock tree check at the typical corner wrote no list $slew_list"
}
set stream [open $slew_list]
set clock_drivers [lsearch -all -inline -not [split [read $stream] "\n"] {}]
close $stream
if {$clock_drivers ne {}} {
  lappend misses "clock-pin slew over the bar behind [llength $clock_drivers] tree cells"
}

# ROUTING VIOLATIONS
# The nets named in the detailed router's last report get their wires
# destroyed and are routed again with the repaired ones.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file readable $drc_report]} {
  utl::error FLW 972 "no detailed route report $drc_report"
}
set drc_nets {}
set drc_count 0
set stream [open $drc_report]
foreach line [split [read $stream] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr drc_count
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[string match net:* $source]} {
        dict set drc_nets [string range $source 4 end] 1
      }
    }
  }
}
close $stream
if {$drc_count > 0} {
  lappend misses "$drc_count routing violations on [dict size $drc_nets] nets"
}

# NOTHING TO REPAIR
if {$misses eq {}} {
  foreach extension {odb def v spef gds} {
    file copy -force $results/6_final.$extension $results/7_eco.$extension
  }
  puts "eco: timing, design rules, port buffers, clock-pin slew and routing are clean, 6_final copied unchanged to 7_eco"
  exit
}
puts "eco: repairing [join $misses {, }]"

# REPAIR
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental

# Master, place and connections of every cell, to find afterwards the cells
# that the repair and the legalizer changed and the nets on their pins.
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Each repair runs on, whatever the one before it gave. A repair that stops
# with an error is counted as a miss and the ECO goes on with what it made.
set ::stopped {}
proc eco_step {name script} {
  puts "eco: $name"
  if {[catch {uplevel 1 $script} message]} {
    puts "eco: $name stopped: $message"
    lappend ::stopped "$name ($message)"
  }
}

# Clock tree cells one size up in their family and threshold voltage, so
# that the tree keeps its cells' kind and only the slow edges get faster.
proc next_size {master} {
  if {![regexp {^([A-Z]+)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family vt]} {
    return NULL
  }
  set best NULL
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regexp "^${family}x\[0-9p\]+f?${vt}\$" $name] && ![string match *x1p* $name] &&
          ![string match *xp* $name] && [sta::find_liberty_cell $name] ne "NULL" &&
          [$candidate getWidth] > [$master getWidth] &&
          ($best eq "NULL" || [$candidate getWidth] < [$best getWidth])} {
        set best $candidate
      }
    }
  }
  return $best
}
foreach name $clock_drivers {
  set inst [$block findInst $name]
  set bigger [expr {$inst eq "NULL" ? "NULL" : [next_size [$inst getMaster]]}]
  if {$bigger eq "NULL"} {
    lappend ::stopped "clock cell $name has no larger size"
    continue
  }
  puts "eco: clock cell $name [[$inst getMaster] getName] -> [$bigger getName]"
  $inst swapMaster $bigger
}

# A buffer beside each unbuffered port, on the port's side of the net.
set port_buffer [expr {[info exists ::env(ECO_PORT_BUFFER)] ? $::env(ECO_PORT_BUFFER) : "BUFx4_ASAP7_75t_R"}]
foreach name $port_misses {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($micron)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($micron)}]
  set cell_name eco_port_[regsub -all {[^A-Za-z0-9]} $name _]
  eco_step "port buffer $name" {
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
        -buffer_name $cell_name -net_name ${cell_name}_net
    } else {
      insert_buffer -buffer_cell $port_buffer -net [$net getName] -load_pins [get_ports $name] \
        -location [list $x $y] -buffer_name $cell_name -net_name ${cell_name}_net
    }
  }
}

# The routed database's global routes cannot always be rebuilt into a tree
# for a net (RSZ-0074 on a flop's output in an earlier run), and only moves
# that add buffers or clones need that tree. So setup is first repaired by
# sizing, threshold voltage and pin swaps alone, and the full repair runs
# only where that leaves a miss. The design rules come first, with a margin
# of 10% for the difference between the flow's extraction and sign-off's.
eco_step "design rules" {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
}
eco_step "setup by sizing" {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering -skip_gate_cloning -verbose
}
if {min([sta::worst_slack_scene slow max], [sta::worst_slack_scene fast max]) < 0} {
  eco_step "setup" {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  }
}
# Hold is repaired only where it is missed, since every hold buffer is a
# net to route again; the flow's margin then applies.
if {min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min]) < 0} {
  eco_step "hold" {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
}

# LEGALIZATION
# Every cell that kept its master is locked, so that only new and resized
# cells move and the routes of the others stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    dict unset before $name
    if {$old eq $state} {
      continue
    }
    foreach {pin net} [lindex $old 3] {
      dict set changed $net 1
    }
  }
  foreach {pin net} [lindex $state 3] {
    dict set changed $net 1
  }
}
dict for {name old} $before {
  foreach {pin net} [lindex $old 3] {
    dict set changed $net 1
  }
}

foreach name [dict keys $drc_nets] {
  dict set changed $name 1
}

set rewired 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: [dict size $changed] nets changed, wires destroyed on $rewired"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTE
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 10}]

# The router can stop with DRT-1231 on the pin of a net that the ECO left
# alone. Destroying that net's wires as well and routing again clears it.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$message ne "DRT-1231" || $pins eq {} || $attempt == 3} {
    error $message
  }
  foreach {line pin} $pins {
    set owner [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set term [string range $pin [expr {[string last / $pin] + 1}] end]
    if {$owner eq "PIN"} {
      set net [[$block findBTerm $term] getNet]
    } else {
      set net [[[$block findInst $owner] findITerm $term] getNet]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: DRT-1231 on $pin, wires of [$net getName] destroyed"
  }
}
if {![design_is_routed]} {
  utl::error FLW 971 "unrouted nets remain after the ECO's detailed route"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# OUTPUTS
# The database and the DEF are written ahead of extraction, which rewrites
# the wires that it reads.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
write_db $results/7_eco.odb
deleteRoutingObstructions
write_def $results/7_eco.def
write_verilog -remove_cells [find_physical_only_masters] $results/7_eco.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/7_eco.spef
}

# TIMING AFTER
corner_report "eco after"
foreach item [concat $::stopped [design_rule_misses]] {
  utl::warn FLW 974 "after the ECO: $item"
}
set port_misses [unbuffered_ports]
if {$port_misses ne {}} {
  utl::warn FLW 975 "after the ECO: ports without a buffer: [join $port_misses {, }]"
}
foreach corner {slow fast} {
  foreach side {max min} {
    set worst [sta::worst_slack_scene $corner $side]
    if {$worst < 0} {
      utl::warn FLW 970 [format "%s %s still misses by %.1f ps after the ECO" $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] [expr {-$worst * 1e12}]]
    }
  }
}

# GDS
# The same merge as the flow's GDS step, on the ECO's DEF.
exec $::env(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$::env(DESIGN_NAME) \
  -rd in_def=$results/7_eco.def \
  -rd "in_files=$::env(GDS_FILES)" \
  -rd seal_file= \
  -rd out_file=$results/7_eco.gds \
  -rd tech_file=$::env(OBJECTS_DIR)/klayout.lyt \
  -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
