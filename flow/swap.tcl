# THRESHOLD SWAP ON THE ROUTED DATABASE
# The last setup misses of the ECO stage's routed database are mended by
# swapping cells between threshold voltages alone. The kit draws the three
# flavours of a cell with the same size and pin shapes (checked below for
# every swap), so a swap leaves every wire valid: nothing is placed or
# routed again, and the routed parasitics stay exact. Only the GDS changes,
# through the cells' implant layers.
#
# Moves, tried on the worst setup path at SS that misses SWAP_SETUP_MARGIN
# ps (2 unless set):
# - a cell of the data path, the launch and capture registers among them,
#   to the next faster flavour (RVT to LVT, LVT to SLVT);
# - a clock cell of the launch branch to the next faster flavour, or one of
#   the capture branch to the next slower, which moves a clock edge by a few
#   ps; only clock gates, cells below one and the delay buffer ahead of
#   one, whose registers have no port path, so that the port budgets, which
#   count from the mean clock arrival, keep their registers where they
#   were, and only while the slew at those registers stays within
#   SWAP_CLOCK_SLEW ps.
# Each candidate is timed at SS, TT and FF with the routed parasitics and
# undone again; the one that most reduces the total miss against the margin
# is kept, and only while no guard below gets worse. An endpoint that no
# move helps is set aside, and the next one is taken.

# LIBRARIES AND DATABASE
foreach name {RESULTS_DIR REPORTS_DIR OBJECTS_DIR SLOW_LIB_FILES FAST_LIB_FILES SDC_FILE
              PLATFORM_DIR DONT_USE_CELLS SCRIPTS_DIR UTILS_DIR GDS_FILES DESIGN_NAME NUM_CORES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 990 "$name is not set"
  }
}
set results $::env(RESULTS_DIR)
set ::flow_dir [file dirname [file normalize [info script]]]
set margin [expr {([info exists ::env(SWAP_SETUP_MARGIN)] ? $::env(SWAP_SETUP_MARGIN) : 2) * 1e-12}]
set max_moves [expr {[info exists ::env(SWAP_MAX_MOVES)] ? $::env(SWAP_MAX_MOVES) : 100}]

# The flow names no typical Liberty, so the TT files are the slow list's
# with the corner's tag changed; the SRAM's one typical view serves all.
set typical_libs {}
foreach lib $::env(SLOW_LIB_FILES) {
  set typical [string map {_SS_ _TT_} $lib]
  if {![file exists $typical]} {
    utl::error FLW 991 "no typical library $typical"
  }
  lappend typical_libs $typical
}
define_corners slow typical fast
foreach corner {slow typical fast} libs [list $::env(SLOW_LIB_FILES) $typical_libs $::env(FAST_LIB_FILES)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $results/7_eco.odb
set block [ord::get_db_block]

# The ECO stage extracted 7_eco.spef from the routed wires with the flow's
# rules. The constraints pick their reference pins from the clock arrivals,
# so the parasitics come first, and again after them because a load set
# after read_spef is timed wrongly until then.
proc read_parasitics {spef} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
}
read_parasitics $results/7_eco.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_parasitics $results/7_eco.spef

# FIGURES
# Setup and hold at each corner, the total setup miss at SS against 0 and
# against the margin, and the Liberty limit misses at each corner. Slacks are
# in seconds; the constraints' unit (ps) is used only for -slack_max.
proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}
proc margin_miss {} {
  set total 0.0
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$::margin - 1e-15}]]] {
    set total [expr {$total + [$end slack] - $::margin}]
  }
  return $total
}
proc timing_figures {} {
  set figures {}
  foreach corner {slow typical fast} {
    dict set figures setup_$corner [sta::worst_slack_scene $corner max]
    dict set figures hold_$corner [sta::worst_slack_scene $corner min]
  }
  dict set figures tns_slow [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
  dict set figures miss [margin_miss]
  return $figures
}
proc limit_misses {check corner} {
  set report $::env(REPORTS_DIR)/8_swap_${check}_$corner.rpt
  report_check_types -$check -violators -scenes $corner > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  return [regexp -all {\(VIOLATED\)} $text]
}
proc limit_figures {} {
  set figures {}
  foreach corner {slow typical fast} {
    dict set figures slew_$corner [limit_misses max_slew $corner]
    dict set figures capacitance_$corner [limit_misses max_capacitance $corner]
  }
  return $figures
}
proc print_figures {label figures} {
  set text {}
  dict for {key value} $figures {
    lappend text "$key [expr {[string is integer $value] ? $value : [ps $value]}]"
  }
  puts "swap $label: [join $text {, }]"
}

set start [timing_figures]
set start_limits [limit_figures]
print_figures start $start
print_figures "start limits" $start_limits

# GUARDS
# A move must leave hold at every corner no lower than the lower of its value
# at the start and the margin above 0 that the flow repaired to, and setup
# at TT and FF no lower than at the start or 0, whichever is lower.
set hold_floor [expr {(([info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0)) * 1e-12}]
proc guards_hold {figures} {
  foreach corner {slow typical fast} {
    set floor [expr {min([dict get $::start hold_$corner], $::hold_floor)}]
    if {[dict get $figures hold_$corner] < $floor - 1e-15} {
      return "hold at $corner [ps [dict get $figures hold_$corner]] ps"
    }
  }
  foreach corner {typical fast} {
    set floor [expr {min([dict get $::start setup_$corner], 0.0)}]
    if {[dict get $figures setup_$corner] < $floor - 1e-15} {
      return "setup at $corner [ps [dict get $figures setup_$corner]] ps"
    }
  }
  return {}
}

# FLAVOURS
# A cell's twin in the next flavour, faster or slower, if the libraries of
# every corner have it, the flow may use it and the database draws it with
# the same footprint.
set ::flavours {R L SL}
set ::dont_use $::env(DONT_USE_CELLS)
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}
proc twin {master_name direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour]} {
    return {}
  }
  set index [expr {[lsearch -exact $::flavours $flavour] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return {}
  }
  set name $stem[lindex $::flavours $index]
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return {}
    }
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || [footprint $master] ne [footprint [[ord::get_db] findMaster $master_name]]} {
    return {}
  }
  foreach corner {slow typical fast} {
    if {[get_lib_cells -quiet */$name] eq {}} {
      return {}
    }
  }
  return $name
}

# CLOCK CELLS THAT MAY MOVE
# The registers that a clock cell drives, through buffers, inverters and
# clock gates. A port path register is one on a timed path from an input
# other than scan_en and scan_mode, or to an output, as the tree's useful
# skew counts them.
set port_registers {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en scan_mode}} {
    lappend inputs $port
  }
}
foreach end [find_timing_paths -from $inputs -scenes slow -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [[get_property $end endpoint] instance]] 1
}
foreach end [find_timing_paths -to [all_outputs] -scenes slow -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [[get_property $end startpoint] instance]] 1
}
puts "swap: [dict size $port_registers] port path registers"

# The clock pins of the registers below a clock cell (an STA instance),
# through buffers, inverters and clock gates.
proc clock_sinks {inst} {
  set found {}
  set pending {}
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_driver] && [$pin net] ne "NULL"} {
      lappend pending [$pin net]
    }
  }
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![$pin is_load]} {
        continue
      }
      set load [$pin instance]
      set cell [get_property $load liberty_cell]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter] ||
          [string match ICG* [get_property $load ref_name]])} {
        foreach out [get_pins -of_objects $load] {
          if {[$out is_driver] && [$out net] ne "NULL"} {
            lappend pending [$out net]
          }
        }
      } else {
        lappend found $pin
      }
    }
  }
  return $found
}
# A clock cell may move if it is a clock gate, lies below one, or is the
# delay buffer that the tree put ahead of one alone, and none of its
# registers is on a port path.
set ::clock_cell_ok {}
proc is_gate {inst} {
  return [string match ICG* [get_property $inst ref_name]]
}
proc clock_cell_movable {inst} {
  set name [get_full_name $inst]
  if {[dict exists $::clock_cell_ok $name]} {
    return [dict get $::clock_cell_ok $name]
  }
  set sinks [clock_sinks $inst]
  set gated [is_gate $inst]
  # below a gate: a clock gate drives it, through buffers
  set up $inst
  while {!$gated && $up ne {}} {
    set next {}
    foreach pin [get_pins -of_objects $up] {
      if {[$pin is_load] && [$pin net] ne "NULL"} {
        foreach driver [get_pins -quiet -of_objects [$pin net]] {
          if {[$driver is_driver] && ![$driver is_top_level_port]} {
            set next [$driver instance]
          }
        }
      }
    }
    set up $next
    if {$up ne {} && [is_gate $up]} {
      set gated 1
    }
  }
  # or the delay buffer ahead of exactly one gate
  if {!$gated} {
    set loads {}
    foreach pin [get_pins -of_objects $inst] {
      if {[$pin is_driver] && [$pin net] ne "NULL"} {
        foreach load [get_pins -quiet -of_objects [$pin net]] {
          if {[$load is_load]} {
            lappend loads [$load instance]
          }
        }
      }
    }
    set gated [expr {[llength $loads] == 1 && [is_gate [lindex $loads 0]]}]
  }
  set ok [expr {$gated && [llength $sinks] > 0}]
  foreach sink $sinks {
    if {[dict exists $::port_registers [get_full_name [$sink instance]]]} {
      set ok 0
      break
    }
  }
  dict set ::clock_cell_ok $name $ok
  return $ok
}

# CANDIDATES
# From the worst path: the data path's cells and the movable clock cells of
# both branches, each with the flavour that it would take.
proc candidates {end} {
  set moves {}
  # The data path's pins run from the clock source through the launch
  # branch to the launch register's clock pin, and on from its output.
  set pins [lreverse [[$end path] pins]]
  set launch_clock {}
  set data $pins
  set index 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne "" && [[$iterm getMTerm] getSigType] eq "CLOCK" &&
        ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set launch_clock [lrange $pins 0 [expr {$index - 1}]]
      set data [lrange $pins $index end]
      break
    }
    incr index
  }
  set seen {}
  foreach {pins direction side} [list $data faster data $launch_clock faster launch \
                                   [lreverse [[$end target_clk_path] pins]] slower capture] {
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      set name [get_full_name $inst]
      set db_inst [sta::sta_to_db_inst $inst]
      if {[dict exists $seen $name] || $db_inst eq "NULL" || [$db_inst isDoNotTouch]} {
        continue
      }
      dict set seen $name 1
      if {$side ne "data" && ![clock_cell_movable $inst]} {
        continue
      }
      set new [twin [get_property $inst ref_name] $direction]
      if {$new ne {}} {
        lappend moves [list $inst $new $side]
      }
    }
  }
  return $moves
}

# The worst slew at the registers below a clock cell. The property is the
# worst over the corners loaded, SS among them, whose slews exceed those at
# TT, where sign-off bounds them to 60 ps. A clock move is kept only while
# this stays within SWAP_CLOCK_SLEW ps (50 unless set).
set clock_slew_bar [expr {([info exists ::env(SWAP_CLOCK_SLEW)] ? $::env(SWAP_CLOCK_SLEW) : 50) * 1e-12}]
proc sink_slew {inst} {
  set worst 0.0
  foreach pin [clock_sinks $inst] {
    set worst [expr {max($worst, [sta::time_ui_sta [get_property $pin slew_max]])}]
  }
  return $worst
}

proc swap_to {inst master} {
  replace_cell $inst [lindex [get_lib_cells */$master] 0]
}

# MOVES
set moves {}
set set_aside {}
set figures $start
while {[llength $moves] < $max_moves} {
  set target {}
  foreach end [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 200 \
                 -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$margin - 1e-15}]]] {
    if {![dict exists $set_aside [get_full_name [$end pin]]]} {
      set target $end
      break
    }
  }
  if {$target eq {}} {
    break
  }
  set target_pin [get_full_name [$target pin]]
  set target_slack [$target slack]
  set best {}
  set best_miss [dict get $figures miss]
  set tried 0
  foreach move [candidates $target] {
    lassign $move inst new side
    set old [get_property $inst ref_name]
    swap_to $inst $new
    incr tried
    set trial [timing_figures]
    set slew [expr {$side eq "data" ? 0.0 : [sink_slew $inst]}]
    swap_to $inst $old
    # Setup at SS may not get worse where it already misses the margin.
    if {[dict get $trial setup_slow] < [dict get $figures setup_slow] - 1e-15 &&
        [dict get $trial setup_slow] < $margin} {
      continue
    }
    if {[guards_hold $trial] ne {} || $slew > $clock_slew_bar} {
      continue
    }
    if {[dict get $trial miss] > $best_miss + 0.05e-12} {
      set best [list $inst $old $new $side $trial]
      set best_miss [dict get $trial miss]
    }
  }
  if {$best eq {}} {
    puts "swap: none of $tried moves helps $target_pin ([ps $target_slack] ps), set aside"
    dict set set_aside $target_pin 1
    continue
  }
  lassign $best inst old new side trial
  set name [get_full_name $inst]
  swap_to $inst $new
  # Limits are counted for the kept move only; one that breaks a limit is
  # undone, and its endpoint is set aside.
  set limits [limit_figures]
  set broken {}
  dict for {key value} $limits {
    if {$value > [dict get $start_limits $key]} {
      lappend broken "$key $value"
    }
  }
  if {$broken ne {}} {
    swap_to $inst $old
    puts "swap: $name $old -> $new undone, it breaks [join $broken {, }]; $target_pin set aside"
    dict set set_aside $target_pin 1
    continue
  }
  set figures $trial
  lappend moves [list $name $old $new $side $inst]
  puts [format "swap: %s %s -> %s (%s) for %s at %s ps: SS setup %s ps, miss %s ps, hold %s/%s/%s ps" \
    $name $old $new $side $target_pin [ps $target_slack] [ps [dict get $figures setup_slow]] \
    [ps [dict get $figures miss]] [ps [dict get $figures hold_slow]] \
    [ps [dict get $figures hold_typical]] [ps [dict get $figures hold_fast]]]
}
puts "swap: [llength $moves] cells swapped, [dict size $set_aside] endpoints set aside"
set stream [open $::env(REPORTS_DIR)/8_swap_changes.txt w]
foreach move $moves {
  puts $stream [join [lrange $move 0 3] " "]
}
close $stream

# FOOTPRINTS
# Every swapped cell keeps its place, orientation and connections, and its
# new master the old one's footprint, so the routed wires stay valid.
foreach move $moves {
  lassign $move name old new side sta_inst
  set inst [sta::sta_to_db_inst $sta_inst]
  if {[[$inst getMaster] getName] ne $new ||
      [footprint [[ord::get_db] findMaster $old]] ne [footprint [$inst getMaster]]} {
    utl::error FLW 992 "$name did not keep its footprint in the swap to $new"
  }
}

# VIEWS
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
set candidate $results/8_swap-unchecked
write_db $candidate.odb
deleteRoutingObstructions
write_def $candidate.def
write_verilog -remove_cells [find_physical_only_masters] $candidate.v

# TIMING AFTER
# The swapped database is extracted again in a session of its own, and its
# figures are taken with those parasitics.
set ::env(ECO_EXTRACT_ODB) $candidate.odb
set ::env(ECO_EXTRACT_SPEF) $candidate.spef
file delete -force $candidate.spef
exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  $::flow_dir/eco_extract.tcl >@ stdout 2>@ stderr
if {![file readable $candidate.spef]} {
  utl::error FLW 993 "the extraction of $candidate.odb wrote no spef"
}
read_parasitics $candidate.spef
set after [timing_figures]
set after_limits [limit_figures]
print_figures end $after
print_figures "end limits" $after_limits

# VERDICT
# No figure may end worse than it started: setup at SS neither in its worst
# slack nor in its total, hold at no corner, no limit count higher.
set worse {}
foreach key {setup_slow tns_slow miss hold_slow hold_typical hold_fast setup_typical setup_fast} {
  if {[dict get $after $key] < [dict get $start $key] - 1e-15} {
    lappend worse "$key [ps [dict get $start $key]] -> [ps [dict get $after $key]] ps"
  }
}
dict for {key value} $after_limits {
  if {$value > [dict get $start_limits $key]} {
    lappend worse "$key [dict get $start_limits $key] -> $value"
  }
}
if {$worse ne {}} {
  file rename -force $candidate.odb $results/8_swap-failed.odb
  file delete -force $candidate.def $candidate.v $candidate.spef
  utl::error FLW 994 "the swap made the design worse, no 8_swap views written: [join $worse {; }]"
}
foreach extension {odb def v spef} {
  file rename -force $candidate.$extension $results/8_swap.$extension
}

# GDS
# The same merge as the flow's GDS step, on the swapped DEF.
exec $::env(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$::env(DESIGN_NAME) \
  -rd in_def=$results/8_swap.def \
  -rd "in_files=$::env(GDS_FILES)" \
  -rd seal_file= \
  -rd out_file=$results/8_swap.gds \
  -rd tech_file=$::env(OBJECTS_DIR)/klayout.lyt \
  -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
