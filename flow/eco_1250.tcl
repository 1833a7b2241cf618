# GRADE ECO ON THE ROUTED DATABASE
# The grade's 6_final misses sign-off in two ways only (run record "Grade
# routes", first sign-off run): setup at SS on one port path by a few ps,
# which the threshold swap after this stage mends, and the clock slew at TT
# at three register clock pins that hang far out on third-level tree nets
# (70.1 ps at u_queue/cand_ready_q against 60 ps). A threshold swap of the
# driving BUFx24 moved that pin by 0.8 ps only, since the slew is the wire's,
# so the pins need buffers and the design needs routing again.
#
# The release's ECO stage (flow/eco.tcl) routes the changed nets
# incrementally. On the grade that route stopped twice with DRT-1231 on pins
# of untouched registers, and the router kept its state between attempts in
# the session: the attempt after all wires were destroyed started from the
# 1,711 markers of the stopped one and ended there. This stage therefore
# makes its changes, destroys the wires of every signal net and clock net,
# and routes the whole design once along the guides, in the one detailed
# route of its session. Every pin's access is then computed afresh, as in
# the route stage.
#
# Changes, all judged at the corners of sign-off (SS, TT, FF) with the
# routed parasitics, and with the port budgets' reference registers picked
# at SS alone, as sign-off picks them (flow/views_sdc.tcl):
# - the register or clock gate clock pin with the worst clock slew at TT
#   gets a buffer half-way to its tree driver while that slew exceeds
#   ECO_CLOCK_SLEW ps (57 unless set, 3 ps under the specification's 60);
# - slew and capacitance repair with a margin of 10%;
# - setup repair to ECO_SETUP_MARGIN ps (10 unless set) by sizing,
#   threshold swaps and buffers, without gate cloning, so that the clone
#   report of placement still lists every clone;
# - hold repair to the flow's HOLD_SLACK_MARGIN at every corner, since a
#   full route moves each path's wires.
#
# Verdict: the stage writes 7_eco only when the router reports no
# violation, hold is met at every corner, setup at TT and FF is met, setup
# at SS is no worse than in 6_final, no clock pin exceeds 60 ps at TT and
# no more slew or capacitance limits are missed than in 6_final.

foreach name {RESULTS_DIR REPORTS_DIR OBJECTS_DIR SLOW_LIB_FILES FAST_LIB_FILES SDC_FILE PLATFORM_TCL
              LAYER_PARASITICS_FILE HOLD_SLACK_MARGIN DONT_USE_CELLS FILL_CELLS
              CELL_PAD_IN_SITES_DETAIL_PLACEMENT SCRIPTS_DIR UTILS_DIR GDS_FILES DESIGN_NAME NUM_CORES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1200 "$name is not set"
  }
}
set results $::env(RESULTS_DIR)
set ::flow_dir [file dirname [file normalize [info script]]]
set clock_slew_bar [expr {([info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 57) * 1e-12}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set clock_pin_buffer [expr {[info exists ::env(ECO_CLOCK_PIN_BUFFER)] ? $::env(ECO_CLOCK_PIN_BUFFER) : "BUFx4_ASAP7_75t_L"}]
set max_clock_buffers [expr {[info exists ::env(ECO_MAX_CLOCK_BUFFERS)] ? $::env(ECO_MAX_CLOCK_BUFFERS) : 8}]

# LIBRARIES AND DATABASE
# The flow names no typical Liberty, so the TT files are the slow list's
# with the corner's tag changed; the SRAM's one typical view serves all.
source $::env(PLATFORM_TCL)
set typical_libs {}
foreach lib $::env(SLOW_LIB_FILES) {
  set typical [string map {_SS_ _TT_} $lib]
  if {![file exists $typical]} {
    utl::error FLW 1201 "no typical library $typical"
  }
  lappend typical_libs $typical
}
set ::corners {slow typical fast}
define_corners {*}$::corners
foreach corner $::corners libs [list $::env(SLOW_LIB_FILES) $typical_libs $::env(FAST_LIB_FILES)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
source $::flow_dir/supplies.tcl
read_db $results/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# PARASITICS
# Extracted with the flow's rules in a session of their own (extraction
# rewrites the wires that it reads); one file serves every corner.
proc read_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
proc extract_parasitics_of {odb spef} {
  set ::env(ECO_EXTRACT_ODB) $odb
  set ::env(ECO_EXTRACT_SPEF) $spef
  file delete -force $spef
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::flow_dir/eco_extract.tcl >@ stdout 2>@ stderr
  if {![file readable $spef]} {
    utl::error FLW 1202 "the extraction of $odb wrote no $spef"
  }
  read_parasitics $spef
}
set spef_before $::env(OBJECTS_DIR)/6_final_extracted.spef
extract_parasitics_of $results/6_final.odb $spef_before

# CONSTRAINTS
# Written from 6_final at SS alone, with every budget's reference register
# named, and read here with all three corners loaded. The parasitics are
# read again after them, since a load set after read_spef is timed wrongly
# until then.
set slow_sdc $::env(OBJECTS_DIR)/7_eco_slow.sdc
file delete -force $slow_sdc
set ::env(VIEWS_SLOW_LIBS) $::env(SLOW_LIB_FILES)
set ::env(VIEWS_ODB) $results/6_final.odb
set ::env(VIEWS_SPEF) $spef_before
set ::env(VIEWS_SDC) $::env(SDC_FILE)
set ::env(VIEWS_OUT) $slow_sdc
exec openroad -no_init -no_splash -exit -threads 2 $::flow_dir/views_sdc.tcl >@ stdout 2>@ stderr
if {![file readable $slow_sdc]} {
  utl::error FLW 1203 "the constraints at SS were not written to $slow_sdc"
}
read_sdc $slow_sdc
read_parasitics $spef_before

# FIGURES
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
# The clock pins of registers and clock gates (the SRAMs' are left out, as
# the specification bounds the cells' clock pins), each with its slew at TT,
# the larger of rise and fall, in seconds.
proc clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}
proc typical_slew {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 1204 "no timing pin $name"
  }
  set scene [list [sta::find_scene typical]]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [sta::time_ui_sta [$vertex slew_scenes_string $edge $scene max 0 3]])}]
    }
  }
  return $worst
}
proc worst_clock_pin {} {
  set worst_pin {}
  set worst 0.0
  set over 0
  foreach name [clock_pins] {
    set slew [typical_slew $name]
    if {$slew > 60e-12} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  return [list $worst_pin $worst $over]
}
proc limit_misses {check corner stage} {
  set report $::env(REPORTS_DIR)/7_eco_${stage}_${check}_$corner.rpt
  file delete -force $report
  report_check_types -$check -violators -scenes $corner > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  return [regexp -all {\(VIOLATED\)} $text]
}
proc router_violations {report} {
  if {![file readable $report]} {
    utl::error FLW 1205 "no detailed route report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}
proc eco_figures {stage router_count} {
  foreach corner $::corners {
    dict set figures setup_$corner [ps [sta::worst_slack_scene $corner max]]
    dict set figures hold_$corner [ps [sta::worst_slack_scene $corner min]]
  }
  lassign [worst_clock_pin] pin slew over
  dict set figures clock_slew_typical [ps $slew]
  dict set figures clock_pins_over_60 $over
  foreach check {max_slew max_capacitance} key {slew capacitance} {
    foreach corner {slow fast} {
      dict set figures ${key}_$corner [limit_misses $check $corner $stage]
    }
  }
  dict set figures router $router_count
  return $figures
}
proc print_figures {label figures} {
  set text {}
  dict for {key value} $figures {
    lappend text "$key $value"
  }
  puts "eco $label: [join $text {, }]"
}
set before [eco_figures before [router_violations $::env(REPORTS_DIR)/5_route_drc.rpt]]
print_figures before $before

# REPAIR SETUP
# Master and place of every cell, so that the legalizer moves only new and
# resized cells.
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# The repairs estimate the nets that they change from their Steiner trees,
# and every other net keeps its extracted parasitics.
global_route -start_incremental
est::set_parasitics_src placement

set ::changes {}
proc eco_step {name script} {
  puts "eco: $name"
  if {[catch {uplevel 1 $script} message]} {
    utl::error FLW 1206 "$name stopped: $message"
  }
  set slacks {}
  foreach corner $::corners {
    lappend slacks "$corner setup [ps [sta::worst_slack_scene $corner max]] ps" \
      "$corner hold [ps [sta::worst_slack_scene $corner min]] ps"
  }
  puts "eco: after $name: [join $slacks {, }]"
}

# CLOCK PIN BUFFERS
# The buffer stands half-way between the pin's cell and the tree cell that
# drives it, and drives that pin alone. insert_buffer appends a number to
# the names that it is given, so the new net is found from the pin.
proc cell_centre {inst} {
  set box [$inst getBBox]
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
}
set buffered {}
for {set count 1} {1} {incr count} {
  lassign [worst_clock_pin] pin slew over
  if {$slew <= $clock_slew_bar} {
    break
  }
  if {$count > $max_clock_buffers || [dict exists $buffered $pin]} {
    utl::error FLW 1207 "clock pin $pin still at [ps $slew] ps at TT after [dict size $buffered] clock pin buffers"
  }
  set at [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$at - 1}]]]
  set iterm [$inst findITerm [string range $pin [expr {$at + 1}] end]]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 1208 "clock pin $pin has no driver"
  }
  lassign [cell_centre $inst] sx sy
  lassign [cell_centre [$driver getInst]] dx dy
  set cell_name eco_clock_slew_$count
  eco_step "clock pin buffer $pin ([ps $slew] ps at TT, driver [[$driver getInst] getName])" {
    insert_buffer -buffer_cell $clock_pin_buffer -load_pins [get_pins $pin] \
      -location [list [expr {($sx + $dx) / 2}] [expr {($sy + $dy) / 2}]] \
      -buffer_name $cell_name -net_name ${cell_name}_net
  }
  [$iterm getNet] setSigType CLOCK
  dict set buffered $pin 1
  lappend ::changes "clock pin buffer for $pin ([ps $slew] ps at TT) on [[$iterm getNet] getName]"
}
puts "eco: [dict size $buffered] clock pin buffers, worst clock pin at TT now [ps $slew] ps ($pin)"

# DESIGN RULES AND TIMING
eco_step "design rules" {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
}
if {[sta::worst_slack_scene slow max] < $setup_margin * 1e-12} {
  eco_step "setup" {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning -verbose
  }
}
set hold_worst [tcl::mathfunc::min {*}[lmap corner $::corners {sta::worst_slack_scene $corner min}]]
if {$hold_worst < $hold_margin * 1e-12} {
  eco_step "hold" {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
}
foreach corner $::corners {
  if {[sta::worst_slack_scene $corner min] < 0} {
    utl::error FLW 1209 "hold at $corner still misses after repair ([ps [sta::worst_slack_scene $corner min]] ps), stopped before routing"
  }
}

# LEGALIZATION
# Every cell that kept its master, place and orientation is locked, so that
# only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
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

# CHANGES
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    lappend ::changes "added $name [lindex $state 0]"
  } else {
    set old [dict get $cells_before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
      lappend ::changes "changed $name [lindex $old 0] -> [lindex $state 0]"
    } elseif {$old ne $state} {
      lappend ::changes "moved $name"
    }
    dict unset cells_before $name
  }
}
foreach name [dict keys $cells_before] {
  lappend ::changes "removed $name"
}
set stream [open $::env(REPORTS_DIR)/7_eco_changes.txt w]
puts $stream [join $::changes "\n"]
close $stream
puts "eco: [llength $::changes] changes, listed in 7_eco_changes.txt"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTE
# Every signal and clock net loses its wires, and the one route of the
# session routes them all along their guides. The supply nets keep theirs.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets destroyed"
set drc_report $::env(REPORTS_DIR)/7_eco_drc.rpt
file delete -force $drc_report
set route_iterations [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ?
  $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
set started [clock seconds]
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
puts "eco: detailed route done in [expr {[clock seconds] - $started}] s"
if {![design_is_routed]} {
  utl::error FLW 1210 "unrouted nets remain after the ECO's detailed route"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
connect_supplies

# CANDIDATE VIEWS
# Written under a name of their own and renamed only once the verdict has
# held, so that a failed ECO leaves no 7_eco views. The database is
# extracted first; hold mends by threshold swap keep every wire, so the
# parasitics stay those of the database written again after them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
set candidate $results/7_eco-unchecked
write_db $candidate.odb
extract_parasitics_of $candidate.odb $candidate.spef
set after [eco_figures after [router_violations $drc_report]]
print_figures after $after

# HOLD MENDS
# The repairs time the nets that they change from estimates. On the first
# run of this stage (run record "Grade routes") hold at FF came out at
# -1.3 ps once routed, at u_queue/cand_ready_q, whose clock pin buffer's
# branch read later than estimated. Such misses are mended by threshold
# swaps alone (flow/hold_swap.tcl), at most ECO_HOLD_SWAPS (20 unless set).
source $::flow_dir/hold_swap.tcl
set hold_swaps {}
if {min([dict get $after hold_slow], [dict get $after hold_typical], [dict get $after hold_fast]) < 0} {
  set hold_swaps [hold_swap_mend $::corners $::env(DONT_USE_CELLS) \
    [expr {[info exists ::env(ECO_HOLD_SWAPS)] ? $::env(ECO_HOLD_SWAPS) : 20}]]
  foreach move $hold_swaps {
    lappend ::changes "hold swap [join $move { }]"
  }
  set stream [open $::env(REPORTS_DIR)/7_eco_changes.txt w]
  puts $stream [join $::changes "\n"]
  close $stream
  set after [eco_figures mended [router_violations $drc_report]]
  print_figures "after hold swaps" $after
}
write_db $candidate.odb
deleteRoutingObstructions
write_def $candidate.def
write_verilog -remove_cells [find_physical_only_masters] $candidate.v

# VERDICT
set worse {}
if {[dict get $after router] > 0} {
  lappend worse "[dict get $after router] router violations"
}
foreach corner $::corners {
  if {[dict get $after hold_$corner] < 0} {
    lappend worse "hold at $corner [dict get $after hold_$corner] ps"
  }
}
foreach corner {typical fast} {
  if {[dict get $after setup_$corner] < 0} {
    lappend worse "setup at $corner [dict get $after setup_$corner] ps"
  }
}
if {[dict get $after setup_slow] < [dict get $before setup_slow]} {
  lappend worse "setup at SS [dict get $before setup_slow] -> [dict get $after setup_slow] ps"
}
if {[dict get $after clock_pins_over_60] > 0} {
  lappend worse "[dict get $after clock_pins_over_60] clock pins over 60 ps at TT (worst [dict get $after clock_slew_typical] ps)"
}
foreach key {slew_slow slew_fast capacitance_slow capacitance_fast} {
  if {[dict get $after $key] > [dict get $before $key]} {
    lappend worse "$key [dict get $before $key] -> [dict get $after $key]"
  }
}
if {$worse ne {}} {
  file rename -force $candidate.odb $results/7_eco-failed.odb
  file delete -force $candidate.def $candidate.v $candidate.spef
  utl::error FLW 1211 "the ECO missed its bars, no 7_eco views written: [join $worse {; }]"
}
foreach extension {odb def v spef} {
  file rename -force $candidate.$extension $results/7_eco.$extension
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
