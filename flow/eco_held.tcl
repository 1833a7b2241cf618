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
set ::flow_dir [file dirname [file normalize [info script]]]
set stage_started [clock seconds]
source $::flow_dir/supplies.tcl
source $::flow_dir/hold_mend.tcl
source $::flow_dir/eco_neighbours.tcl
source $::flow_dir/eco_splice.tcl
read_db $results/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# PARASITICS
# Both corners take the routed wires' parasitics, extracted with the flow's
# rules in a session of its own, because extraction rewrites the wires that
# it reads (the router's patches are dropped) and the unchanged wires must
# stay as they are. The kit has one
# set of rules, so one file serves both corners. The database after the ECO
# is extracted the same way, so that the figures before and after compare.
proc read_parasitics {spef} {
  foreach corner {slow fast} {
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
    utl::error FLW 976 "the extraction of $odb wrote no $spef"
  }
  read_parasitics $spef
}

# The constraints pick their reference pins from the clock arrivals that they
# see, so the parasitics are read ahead of them. They are read again
# afterwards because a load set after read_spef is timed wrongly until then.
set spef_before $::env(OBJECTS_DIR)/6_final_extracted.spef
extract_parasitics_of $results/6_final.odb $spef_before
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_parasitics $spef_before

source $::flow_dir/corner_report.tcl
corner_report "eco before"

# ROUTING VIOLATIONS
# Counted from the detailed router's own report, before and after.
proc router_violations {report} {
  if {![file readable $report]} {
    utl::error FLW 972 "no detailed route report $report"
  }
  set count 0
  set nets {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          dict set nets [string range $source 4 end] 1
        }
      }
    }
  }
  close $stream
  return [list $count [dict keys $nets]]
}

# FIGURES
# Each figure is judged as printed, in ps or as a count. Slew and
# capacitance misses are counted at each corner from the limit checks' own
# reports. Fanout is not counted: sta::max_fanout_violation_count crashes
# this OpenROAD (signal 11 in CheckFanouts::check).
set ::figure_names {
  setup_wns_slow   {setup WNS at SS (ps)}         higher
  setup_tns_slow   {setup TNS at SS (ps)}         higher
  hold_wns_slow    {hold WNS at SS (ps)}          higher
  hold_wns_fast    {hold WNS at FF (ps)}          higher
  slew_slow        {slew misses at SS}            lower
  slew_fast        {slew misses at FF}            lower
  capacitance_slow {capacitance misses at SS}     lower
  capacitance_fast {capacitance misses at FF}     lower
  router           {router violations}            lower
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
proc eco_figures {stage router_count} {
  set ps {{seconds} {format %.1f [expr {$seconds * 1e12}]}}
  dict set figures setup_wns_slow [apply $ps [sta::worst_slack_scene slow max]]
  dict set figures setup_tns_slow [apply $ps [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
  dict set figures hold_wns_slow [apply $ps [sta::worst_slack_scene slow min]]
  dict set figures hold_wns_fast [apply $ps [sta::worst_slack_scene fast min]]
  foreach check {max_slew max_capacitance} key {slew capacitance} {
    foreach corner {slow fast} {
      dict set figures ${key}_$corner [limit_misses $check $corner $stage]
    }
  }
  dict set figures router $router_count
  return $figures
}

lassign [router_violations $::env(REPORTS_DIR)/5_route_drc.rpt] drc_count drc_nets
set before [eco_figures before $drc_count]

set misses {}
foreach corner {slow fast} {
  foreach side {max min} {
    set worst [sta::worst_slack_scene $corner $side]
    if {$worst < 0} {
      lappend misses [format "%s %s %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] [expr {$worst * 1e12}]]
    }
  }
}
foreach key {slew_slow slew_fast capacitance_slow capacitance_fast} {
  if {[dict get $before $key] > 0} {
    lappend misses "[dict get $before $key] [lindex $::figure_names [lsearch -exact $::figure_names $key]+1]"
  }
}
if {$drc_count > 0} {
  lappend misses "$drc_count routing violations on [llength $drc_nets] nets"
}

# PORT BUFFERS
# Every port that switches meets a buffer on the block's side. Scan stitching
# joins the chain ends to scan_out and the cloned flops to scan_en after the
# flow has buffered the ports, so some of these meet logic directly. Clock
# ports, ports held by case analysis and outputs that a tie cell drives are
# left out.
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
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} ||
        [dict exists $::clock_ports $name] ||
        [sta::pin_case_logic_value [sta::get_port_pin_error port [get_ports $name]]] in {0 1}} {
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
        lappend found $name
      }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![is_buffer $driver] &&
          ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        lappend found $name
      }
    }
  }
  return $found
}
set port_misses [unbuffered_ports]
if {$port_misses ne {}} {
  lappend misses "[llength $port_misses] ports without a buffer ([join $port_misses {, }])"
}

# SUPPLY PINS
# Counted here so that an input whose only miss is an open supply pin is
# still taken through the stage; connect_supplies ties them after the fill.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend misses "$open_supplies supply pins on no net"
}

# CLOCK PINS FAR FROM THEIR DRIVER
# A clock pin of a register or clock gate that lies more than
# ECO_CLOCK_PIN_REACH um (Manhattan, cell centres) from the tree cell that
# drives it gets a buffer of its own half-way, since the wire alone breaks
# the clock slew limit at TT. In the second floorplan's 6_final one pin is
# that far, u_pass/pass_out_valid at 81 um (63.2 ps at TT); the next is at
# 57.6 um and passes.
set clock_pin_reach [expr {[info exists ::env(ECO_CLOCK_PIN_REACH)] ? $::env(ECO_CLOCK_PIN_REACH) : 60}]
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set far_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    lassign [cell_centre $inst] sx sy
    lassign [cell_centre [$driver getInst]] dx dy
    set reach [expr {(abs($sx - $dx) + abs($sy - $dy)) / double([$block getDbUnitsPerMicron])}]
    if {$reach > $clock_pin_reach} {
      lappend far_clock_pins [list [$inst getName]/[[$iterm getMTerm] getName] [$net getName] \
        [expr {($sx + $dx) / 2.0 / [$block getDbUnitsPerMicron]}] \
        [expr {($sy + $dy) / 2.0 / [$block getDbUnitsPerMicron]}] $reach]
    }
  }
}
if {$far_clock_pins ne {}} {
  lappend misses "[llength $far_clock_pins] clock pins over $clock_pin_reach um from their driver"
}

# NOTHING TO REPAIR
proc print_figures {before after label} {
  utl::info FLW 977 [format "%-26s %10s %14s" figure before $label]
  foreach {key name direction} $::figure_names {
    utl::info FLW 978 [format "%-26s %10s %14s" $name [dict get $before $key] \
      [expr {$after eq {} ? "-" : [dict get $after $key]}]]
  }
}
proc worse_figures {before after} {
  set worse {}
  foreach {key name direction} $::figure_names {
    set old [dict get $before $key]
    set new [dict get $after $key]
    if {($direction eq "higher" && $new < $old) || ($direction eq "lower" && $new > $old)} {
      lappend worse "$name $old -> $new"
    }
  }
  return $worse
}
if {$misses eq {}} {
  print_figures $before {} after
  foreach extension {odb def v spef gds} {
    file copy -force $results/6_final.$extension $results/7_eco.$extension
  }
  puts "eco: timing, design rules, port buffers and routing are clean, 6_final copied unchanged to 7_eco"
  exit
}
puts "eco: repairing [join $misses {, }]"

# REPAIR SETUP
# Master, place and connections of every cell, to find afterwards the cells
# that the repair and the legalizer changed and the nets on their pins.
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# A cell's footprint is its master's size and pin shapes, so that a swap
# between threshold voltages, which keeps both, leaves its nets' wires valid.
proc footprint {master} {
  set name [$master getName]
  if {![info exists ::footprints($name)]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    set ::footprints($name) $shapes
  }
  return $::footprints($name)
}
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient] $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# The nets that a repair changes are estimated from their Steiner trees,
# while every other net keeps its extracted parasitics. Without a source
# set, the repairs fall back to wire load models (EST-0027). The global
# routing source fails here, because the routes that the router rebuilds
# from the routed database's guides do not reach every pin (RSZ-0074 in
# repair_design, signal 11 in the setup repair's buffer removal).
est::set_parasitics_src placement

# Each repair runs on, whatever the one before it gave. A repair that stops
# with an error is counted as a miss and the ECO goes on with what it made.
set ::stopped {}
proc eco_step {name script} {
  puts "eco: $name"
  if {[catch {uplevel 1 $script} message]} {
    puts "eco: $name stopped: $message"
    lappend ::stopped "$name ($message)"
  }
  set slacks {}
  foreach corner {slow fast} {
    foreach side {max min} {
      lappend slacks [format "%s %s %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [expr {[sta::worst_slack_scene $corner $side] * 1e12}]]
    }
  }
  puts "eco: after $name: [join $slacks {, }]"
}

# PORT BUFFERS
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

# CLOCK PIN BUFFERS
# insert_buffer appends a number to the names that it is given, so the new
# net is found from the pin that it now drives.
proc split_pin_name {pin} {
  set at [string last / $pin]
  return [list [string range $pin 0 [expr {$at - 1}]] [string range $pin [expr {$at + 1}] end]]
}
set clock_pin_buffer [expr {[info exists ::env(ECO_CLOCK_PIN_BUFFER)] ? $::env(ECO_CLOCK_PIN_BUFFER) : "BUFx4_ASAP7_75t_L"}]
set count 0
foreach far $far_clock_pins {
  lassign $far pin net x y reach
  set cell_name eco_clock_pin_[incr count]
  eco_step "clock pin buffer $pin ([format %.1f $reach] um)" {
    insert_buffer -buffer_cell $clock_pin_buffer -load_pins [get_pins $pin] \
      -location [list $x $y] -buffer_name $cell_name -net_name ${cell_name}_net
    lassign [split_pin_name $pin] owner term
    [[[$block findInst $owner] findITerm $term] getNet] setSigType CLOCK
  }
}

# DESIGN RULES AND TIMING
# Slew and capacitance first, with a margin of 10% for the difference from
# sign-off's timing. Setup is then repaired by sizing, threshold voltage and
# pin swaps alone, and with buffers only where that leaves a miss, because
# every new buffer is a new net to route. Setup is repaired to a margin of
# ECO_SETUP_MARGIN ps (5 unless set), since routing the changed nets moves
# their slack by a few ps. No repair removes a buffer: merging the
# two nets' routes fails on routes rebuilt from guides (GRT-0703), and the
# removal's slew estimate crashes (signal 11 in Resizer::stitchTrees).
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
eco_step "design rules" {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
}
eco_step "setup by sizing" {
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
}
if {min([sta::worst_slack_scene slow max], [sta::worst_slack_scene fast max]) < $setup_margin * 1e-12} {
  eco_step "setup" {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
  }
}
# Hold is repaired wherever it is under the flow's margin, not only where it
# is missed, so that the small changes of routing the changed nets leave it
# above the input's figure.
if {min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min]) < $::env(HOLD_SLACK_MARGIN) * 1e-12} {
  eco_step "hold" {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
}
if {min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min]) < 0} {
  eco_step "hold mends" {
    mend_hold {}
  }
}

# REPAIRED FIGURES
# The repairs' own figures, from the extracted parasitics and the estimates
# of the nets that they changed, are held to the same bars ahead of routing,
# so that a repair that made a figure worse stops the stage before any
# route. The routed figures below still decide.
set repaired [eco_figures repair $drc_count]
print_figures $before $repaired "after repair"
set worse [worse_figures $before $repaired]
if {$worse ne {}} {
  utl::error FLW 980 "the repairs made the design worse, stopped before routing: [join $worse {; }]"
}

# LEGALIZATION
# Every cell that kept its footprint is locked, so that only new and resized
# cells move and the wires of the others stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [footprint [$inst getMaster]]} {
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
# Only the nets on a pin that was added, removed, resized or moved lose their
# wires, with the nets that the router's report of the input names.
set changed {}
set changes {}
set placed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  if {[dict exists $cells_before $name]} {
    set old [dict get $cells_before $name]
    dict unset cells_before $name
    if {$old eq $state} {
      continue
    }
    set what {}
    foreach index {0 1 2 3} item {footprint place orientation pins} {
      if {[lindex $old $index] ne [lindex $state $index]} {
        lappend what $item
      }
    }
    lappend changes "changed $name [[$inst getMaster] getName] [join $what ,]"
    if {"footprint" in $what || "place" in $what || "orientation" in $what} {
      lappend placed_insts $inst
    }

    # A cell that only had a pin moved to another net, such as a load that
    # a new buffer took over, keeps the wires of its other pins' nets (its
    # clock net among them).
    if {$what eq "pins"} {
      set old_pins [lindex $old 3]
      set new_pins [lindex $state 3]
      foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
        set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
        set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
        if {$old_net ne $new_net} {
          foreach net [list $old_net $new_net] {
            if {$net ne ""} {
              dict set changed $net 1
            }
          }
        }
      }
      continue
    }
    foreach {pin net} [lindex $old 3] {
      dict set changed $net 1
    }
  } else {
    lappend changes "added $name [[$inst getMaster] getName]"
    lappend placed_insts $inst
  }
  foreach {pin net} [lindex $state 3] {
    dict set changed $net 1
  }
}
dict for {name old} $cells_before {
  lappend changes "removed $name"
  foreach {pin net} [lindex $old 3] {
    dict set changed $net 1
  }
}
foreach name $drc_nets {
  dict set changed $name 1
}

set micron [$block getDbUnitsPerMicron]

# NEIGHBOURS OF NEW AND MOVED CELLS
# The release's ECO stage also routes again every net on a pin near a placed
# cell (flow/eco_neighbours.tcl), against DRT-1231 in its incremental
# route. Held nets need no new access. On 6_final of the grade's route at
# commit 8e4a68c those 928 nets at 0.3 um made the route's pin access take
# 6 minutes and left 1,346 violations at 30% of its first pass, against 265
# without them, so ECO_NEIGHBOUR_HALO is 0 unless set.
set halo [expr {round([expr {[info exists ::env(ECO_NEIGHBOUR_HALO)] ?
  $::env(ECO_NEIGHBOUR_HALO) : 0}] * $micron)}]
set neighbours [eco_neighbour_nets $block $placed_insts $changed $halo]
foreach name [dict get $neighbours nets] {
  dict set changed $name 1
  lappend changes "neighbour net $name"
}
puts "eco: [llength [dict get $neighbours nets]] nets on [dict get $neighbours pins] signal pins next to [llength $placed_insts] placed cells are routed again; [dict get $neighbours clock_pins] clock pins there keep their wires"

# NETS TO ROUTE
# A changed net left with fewer than two pins loses its wire and is not
# routed.
proc terminal_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}
set rewired {}
set routed {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    dict set rewired $name 1
  }
  if {[terminal_count $net] >= 2} {
    dict set routed $name 1
  }
}
set cell_changes [llength [lsearch -all -regexp $changes {^(added|changed|removed) }]]
puts "eco: $cell_changes cells added, changed or removed, [dict size $changed] nets changed, [dict size $routed] to route"

# HELD-WIRE ROUTE
# Only the changed nets are routed, in a scratch session of
# flow/eco_held_route.tcl on this design's DEF, with every other net held
# as special wiring, and the routed wires are spliced back, so that every
# other wire stays exactly as in 6_final.
#
# The router does not check spacing against special wiring, so its own
# check then runs over the area that the routed wires reach, on 6_final
# and on the spliced design, and a marker that 6_final lacks is the ECO's,
# as is any violation that the route reports. A marker that names a routed
# net off M1 becomes a keepout of the next round on its layer. One on M1,
# or between held nets and cells only, cannot be routed around, so its held
# nets are routed in the next round too. Each later round routes only the
# nets of the markers, and holds every other wire, the ECO's own included.
# The check over the whole die needs more than this machine's 47 GB, hence
# the boxes. The router's memory grows with the nets that it routes (402
# nets had taken 16.5 GB at half of the first pass when the machine ran out
# beside another route), so the nets go in batches of ECO_HELD_BATCH (150
# unless set), from west to east, each holding the wires of the ones before. A route that stops with DRT-1231 (a pin without an access
# point, its access taken by held wires) frees the nets of the cells
# within ECO_ACCESS_HALO um (1.0 unless set) of that pin's cell, up to
# ECO_ACCESS_RETRIES times (2 unless set).
set scratch $::env(OBJECTS_DIR)/eco_held
file delete -force $scratch
file mkdir $scratch
set max_rounds [expr {[info exists ::env(ECO_HELD_ROUNDS)] ? $::env(ECO_HELD_ROUNDS) : 5}]
set access_retries [expr {[info exists ::env(ECO_ACCESS_RETRIES)] ? $::env(ECO_ACCESS_RETRIES) : 2}]
set access_halo [expr {round([expr {[info exists ::env(ECO_ACCESS_HALO)] ? $::env(ECO_ACCESS_HALO) : 1.0}] * $micron)}]
set batch_size [expr {[info exists ::env(ECO_HELD_BATCH)] ? $::env(ECO_HELD_BATCH) : 150}]
set check_block [expr {round(30 * $micron)}]
set check_reach [expr {round(1 * $micron)}]
set die [$block getDieArea]

proc run_logged {command} {
  set pipe [open "|$command 2>@1"]
  set log {}
  while {[gets $pipe line] >= 0} {
    puts $line
    append log $line "\n"
  }
  set failed [catch {close $pipe} message]
  return [list $failed $message $log]
}

# The reach of the routed nets' shapes, widened by check_reach, as one box
# for each square of check_block on the die that it touches. Each box of
# the router's check costs about 2 s however small, and memory and time
# grow with its area (about 9 GB and 40 s for 40 by 40 um at three threads).
proc routed_boxes {nets} {
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set paths [odb::new_dbWirePathItr]
  set size $::check_block
  set boxes {}
  foreach name $nets {
    odb::dbWirePathItr_begin $paths [[$::block findNet $name] getWire]
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
      while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
        set box [[odb::dbWirePathShape_shape_get $path_shape] getBox]
        set x1 [expr {max([$::die xMin], [$box xMin] - $::check_reach)}]
        set y1 [expr {max([$::die yMin], [$box yMin] - $::check_reach)}]
        set x2 [expr {min([$::die xMax], [$box xMax] + $::check_reach)}]
        set y2 [expr {min([$::die yMax], [$box yMax] + $::check_reach)}]
        for {set column [expr {$x1 / $size}]} {$column * $size < $x2} {incr column} {
          for {set row [expr {$y1 / $size}]} {$row * $size < $y2} {incr row} {
            set part [list [expr {max($x1, $column * $size)}] [expr {max($y1, $row * $size)}] \
                           [expr {min($x2, ($column + 1) * $size)}] [expr {min($y2, ($row + 1) * $size)}]]
            if {[dict exists $boxes $column,$row]} {
              lassign [dict get $boxes $column,$row] a1 b1 a2 b2
              lassign $part c1 d1 c2 d2
              set part [list [expr {min($a1, $c1)}] [expr {min($b1, $d1)}] [expr {max($a2, $c2)}] [expr {max($b2, $d2)}]]
            }
            dict set boxes $column,$row $part
          }
        }
      }
    }
  }
  return [dict values $boxes]
}

# The router's markers in each box of odb, in one session, as a dict by box.
proc box_markers {odb label boxes} {
  set commands "read_db $odb\n"
  set reports {}
  foreach box $boxes {
    set report $::scratch/check_${label}_[llength $reports].rpt
    file delete -force $report
    append commands "drt::check_drc_cmd $report $box {}\n"
    lappend reports $report
  }
  set script $::scratch/check_$label.tcl
  set stream [open $script w]
  puts $stream $commands
  close $stream
  lassign [run_logged [list openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $script]] failed message
  if {$failed} {
    utl::error FLW 1241 "the router's check of $odb failed: $message"
  }
  set markers {}
  foreach box $boxes report $reports {
    dict set markers $box [router_markers $report]
  }
  return $markers
}

set keepouts {}
set baseline {}
set route_seconds 0
set check_seconds 0
set access_attempts 0
set route_violations 0
set pending $routed
for {set round 1} {1} {incr round} {
  foreach name [dict keys $pending] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set rewired $name 1
    }
  }

  # Batches
  # Nets are taken from west to east by the centre of their pins.
  set order {}
  foreach name [dict keys $pending] {
    set xs [lmap iterm [[$block findNet $name] getITerms] {[$iterm getBBox] xCenter}]
    lappend order [list $name [expr {$xs eq {} ? 0 : [tcl::mathfunc::min {*}$xs]}]]
  }
  set order [lmap entry [lsort -integer -index 1 $order] {lindex $entry 0}]
  set batches [expr {([llength $order] + $batch_size - 1) / $batch_size}]
  set per_batch [expr {([llength $order] + $batches - 1) / $batches}]
  set route_violations 0
  set antenna_nets 0
  set route_markers {}
  set stopped 0
  for {set batch 0} {$batch < $batches} {incr batch} {
    set names [lrange $order [expr {$batch * $per_batch}] [expr {($batch + 1) * $per_batch - 1}]]
    write_def $scratch/repaired.def
    set stream [open $scratch/nets.txt w]
    puts $stream $names
    close $stream
    set ::env(ECO_HELD_DEF) $scratch/repaired.def
    set ::env(ECO_HELD_NETS) $scratch/nets.txt
    set ::env(ECO_HELD_ODB) $scratch/routed.odb
    set ::env(ECO_HELD_DRC) $::env(REPORTS_DIR)/7_eco_drc_${round}_$batch.rpt
    set ::env(ECO_HELD_KEEPOUT) $keepouts
    file delete -force $scratch/routed.odb
    set started [clock seconds]
    lassign [run_logged [list openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
                           $::flow_dir/eco_held_route.tcl]] failed message log
    incr route_seconds [expr {[clock seconds] - $started}]

    if {$failed} {
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
      if {$pins eq {} || $access_attempts >= $access_retries} {
        utl::error FLW 1242 "the held-wire route of round $round stopped: $message"
      }
      incr access_attempts
      set freed {}
      foreach {line pin} $pins {
        lassign [split_pin_name [string map {\\ {}} $pin]] owner term
        set inst [$block findInst $owner]
        if {$inst eq "NULL"} {
          utl::error FLW 1243 "DRT-1231 on $pin, whose cell is not in the design"
        }
        set near [eco_neighbour_nets $block [list $inst] $routed $access_halo]
        foreach name [dict get $near nets] {
          if {[terminal_count [$block findNet $name]] >= 2} {
            dict set routed $name 1
            dict set pending $name 1
            dict set freed $name 1
          }
        }
        puts "eco: DRT-1231 on $pin"
      }
      if {$freed eq {}} {
        utl::error FLW 1244 "the held-wire route stopped with DRT-1231 and no held net lies near its pins"
      }
      puts "eco: [dict size $freed] held nets near the pins without access are routed too"
      set stopped 1
      break
    }
    if {![regexp {eco held route: result (\d+) router violations, (\d+) antenna nets} $log -> violations antennas]} {
      utl::error FLW 1245 "the held-wire route printed no result line"
    }
    incr route_violations $violations
    incr antenna_nets $antennas
    if {$violations > 0} {
      lappend route_markers {*}[router_markers $::env(ECO_HELD_DRC)]
    }

    # Splice
    set routed_db [odb::dbDatabase_create]
    odb::read_db $routed_db $scratch/routed.odb
    set routed_block [[$routed_db getChip] getBlock]
    set spliced_ops 0
    foreach name $names {
      incr spliced_ops [splice_wire [[$routed_block findNet $name] getWire] $block]
    }
    odb::dbDatabase_destroy $routed_db
    puts "eco: round $round, batch [expr {$batch + 1}] of $batches, [llength $names] routed wires spliced\
      ($spliced_ops path, point and via operations), $violations router violations, $antennas nets with antenna violations"
  }
  if {$stopped} {
    incr round -1
    continue
  }

  # Router check
  set started [clock seconds]
  set boxes [routed_boxes [dict keys $pending]]
  set unchecked [lmap box $boxes {expr {[dict exists $baseline $box] ? [continue] : $box}}]
  if {$unchecked ne {}} {
    set baseline [dict merge $baseline [box_markers $results/6_final.odb final_$round $unchecked]]
  }
  write_db $scratch/round.odb
  set round_markers [box_markers $scratch/round.odb round_$round $boxes]
  incr check_seconds [expr {[clock seconds] - $started}]
  set new_markers {}
  set area 0
  set known 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1) / double($micron * $micron)}]
    incr known [llength [dict get $baseline $box]]
    foreach marker [dict get $round_markers $box] {
      if {$marker ni [dict get $baseline $box] && $marker ni $new_markers} {
        lappend new_markers $marker
      }
    }
  }
  if {$route_markers ne {}} {
    set known_markers [concat {*}[dict values $baseline]]
    foreach marker $route_markers {
      if {$marker ni $new_markers && $marker ni $known_markers} {
        lappend new_markers $marker
      }
    }
  }
  puts [format "eco: round %d, router's check over %d boxes (%.0f um2, %d s): %d markers in 6_final, %d new" $round \
    [llength $boxes] $area [expr {[clock seconds] - $started}] $known [llength $new_markers]]
  if {$new_markers eq {} && $antenna_nets == 0} {
    break
  }
  puts "eco: round $round adds [llength $new_markers] markers: [join [lrange $new_markers 0 19] {; }]"
  if {$round == $max_rounds} {
    utl::error FLW 1246 "the routed nets still break [llength $new_markers] rules of the router, $antenna_nets antenna nets, after $round rounds"
  }

  # Next round
  # Only the nets that a marker names, and the nets on the pins of a cell
  # that it names, are routed again; every other routed wire is held.
  set pending {}
  set freed 0
  foreach marker $new_markers {
    set layer [lindex $marker end-4]
    set nets {}
    foreach source [lindex $marker 1] {
      set net [marker_net $block $source]
      if {$net ne "NULL"} {
        lappend nets $net
      } elseif {[string match inst:* $source]} {
        set inst [$block findInst [string map {\\ {}} [string range $source 5 end]]]
        if {$inst ne "NULL"} {
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
              lappend nets [$iterm getNet]
            }
          }
        }
      }
    }
    set routed_nets [lmap net $nets {expr {[dict exists $routed [$net getName]] ? $net : [continue]}}]
    if {$routed_nets ne {} && $layer ne "M1"} {
      lassign [lmap value [lrange $marker end-3 end] {expr {round($value * $micron)}}] x1 y1 x2 y2
      lappend keepouts [list $layer $x1 $y1 [expr {max($x2, $x1 + 1)}] [expr {max($y2, $y1 + 1)}]]
      foreach net $routed_nets {
        dict set pending [$net getName] 1
      }
      continue
    }
    foreach net $nets {
      if {[$net isSpecial] || [terminal_count $net] < 2} {
        continue
      }
      if {![dict exists $routed [$net getName]]} {
        dict set routed [$net getName] 1
        incr freed
      }
      dict set pending [$net getName] 1
    }
  }
  if {$pending eq {}} {
    utl::error FLW 1249 "no net to route again for the [llength $new_markers] markers of round $round"
  }
  puts "eco: round $round leaves [llength $keepouts] keepouts, frees $freed held nets and routes [dict size $pending] nets again"
}
set check_rounds $round

# CONNECTIVITY
foreach name [dict keys $routed] {
  set open [open_pins [$block findNet $name]]
  if {$open ne {}} {
    utl::error FLW 1247 "the wire of $name leaves [join $open {, }] unconnected"
  }
}
puts "eco: every pin of the [dict size $routed] routed nets is connected"

# UNCHANGED WIRES
lassign [changed_wires $results/6_final.odb $block [dict merge $changed $rewired]] kept_wires wire_faults
if {$wire_faults ne {}} {
  utl::error FLW 1248 "[llength $wire_faults] wires outside the ECO differ from 6_final: [join [lrange $wire_faults 0 9] {; }]"
}
puts "eco: the wires of $kept_wires other nets are as in 6_final"
if {![design_is_routed]} {
  utl::error FLW 971 "unrouted nets remain after the held-wire route"
}

foreach name [dict keys $rewired] {
  lappend changes "rerouted $name"
}
foreach keepout $keepouts {
  lappend changes "keepout $keepout"
}
set stream [open $::env(REPORTS_DIR)/7_eco_changes.txt w]
puts $stream [join $changes "\n"]
close $stream
set clock_nets [lsearch -all -inline -regexp [dict keys $rewired] {^clk|clock}]
puts "eco: wires destroyed on [dict size $rewired] nets, [dict size $routed] routed in $check_rounds rounds\
  ([llength $clock_nets] clock nets: [lrange $clock_nets 0 9]), route sessions $route_seconds s, checks $check_seconds s"

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
connect_supplies

# CANDIDATE VIEWS
# Written under a name of their own and renamed only once every figure has
# held, so that a failed ECO leaves no 7_eco views.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
set candidate $results/7_eco-unchecked
write_db $candidate.odb
deleteRoutingObstructions
write_def $candidate.def
write_verilog -remove_cells [find_physical_only_masters] $candidate.v

# TIMING AFTER
extract_parasitics_of $candidate.odb $candidate.spef
corner_report "eco after"
set after [eco_figures after [expr {$route_violations + [llength $new_markers]}]]
print_figures $before $after after

# VERDICT
set worse [worse_figures $before $after]
foreach item $::stopped {
  utl::warn FLW 974 "repair stopped: $item"
}
set port_misses [unbuffered_ports]
if {$port_misses ne {}} {
  lappend worse "ports without a buffer: [join $port_misses {, }]"
}
if {$worse ne {}} {
  file rename -force $candidate.odb $results/7_eco-failed.odb
  file delete -force $candidate.def $candidate.v $candidate.spef
  utl::error FLW 979 "the ECO made the design worse, no 7_eco views written: [join $worse {; }]"
}
foreach extension {odb def v spef} {
  file rename -force $candidate.$extension $results/7_eco.$extension
}

# GDS
# klayout.lyt names its LEFs relative to the results folder. The DEF is
# streamed from there, because from any other folder the signal vias are
# lost with only a warning.
exec $::env(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$::env(DESIGN_NAME) \
  -rd in_def=$results/7_eco.def \
  -rd "in_files=$::env(GDS_FILES)" \
  -rd seal_file= \
  -rd out_file=$results/7_eco.gds \
  -rd tech_file=$::env(OBJECTS_DIR)/klayout.lyt \
  -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
puts "eco: done in [expr {[clock seconds] - $stage_started}] s"
