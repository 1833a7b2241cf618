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
  puts "eco: setup and hold are met at both corners, 6_final copied unchanged to 7_eco"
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

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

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
