# ECO 1 ON RELEASE 1.1
# Three apb_clk registers keep the echo's last values (echo_delay[0] <=
# reset_echo, echo_delay[1] <= echo_delay[0], echo_delay[2] <=
# echo_delay[1]), and the echo register's next state becomes
# ~reset & reset_flag_sync & (reset_echo | ~|echo_delay): once low, the echo
# stays low for four cycles. In 8_swap the old next state is the AND gate
# u_apb/_208_ (reset_flag_sync & ~reset) on net u_apb/_007_. The patch is
# mapped onto spare cells, each spare flop holding its RTL register's value
# (D = next state, not inverted), so that equivalence can pair them:
#   nearest group: flop   D = reset_echo           QN = ~echo_delay[0]
#                  inv_0  ~echo_delay[0] -> echo_delay[0]
#                  inv_1  ~echo_delay[1] -> echo_delay[1]
#                  nor_0  echo_delay[0], echo_delay[1] -> both clear
#                  aoi    (both clear & ~echo_delay[2]) | reset_echo, inverted
#                  nor_1  aoi, ~u_apb/_007_ -> echo register D
#   second group:  flop   D = echo_delay[0]        QN = ~echo_delay[1]
#                  inv_0  u_apb/_007_ -> ~u_apb/_007_
#   third group:   flop   D = echo_delay[1]        QN = ~echo_delay[2]
# u_apb/_208_ keeps its inputs and now drives only the second group's
# inverter. The flops are clocked from the nearest apb_clk leaf nets. Only
# the nets of the patch are routed, in a scratch session where every other
# net is held as special wiring, and their wires are copied into 8_swap, so
# that every other wire stays exactly as released.

# LIBRARIES AND DATABASE
foreach name {RESULTS_DIR REPORTS_DIR OBJECTS_DIR LOG_DIR SLOW_LIB_FILES FAST_LIB_FILES SDC_FILE
              SCRIPTS_DIR UTILS_DIR GDS_FILES DESIGN_NAME NUM_CORES TECH_LEF SC_LEF ADDITIONAL_LEFS
              FASTROUTE_TCL RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1100 "$name is not set"
  }
}
set started [clock seconds]
set results $::env(RESULTS_DIR)
set ::flow_dir [file dirname [file normalize [info script]]]
set scratch $::env(OBJECTS_DIR)/eco1
file delete -force $scratch
file mkdir $scratch
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $results/8_swap.odb
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# CELLS OF THE PATCH
proc find_cell {name pattern} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1101 "cell $name is missing"
  }
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    utl::error FLW 1102 "$name is a $master, not $pattern"
  }
  return $inst
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1103 "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}
proc expect_pin {inst pin net} {
  set found [pin_net $inst $pin]
  if {$found ne $net} {
    utl::error FLW 1104 "[$inst getName]/$pin is on net '$found', not on $net"
  }
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / $::micron}]
}

set reset_register [find_cell {u_apb/reset$_DFF_P_} SDFH*]
set echo_register [find_cell {u_apb/reset_echo$_DFF_P_} SDFH*]
set echo_gate [find_cell u_apb/_208_ AND2x*]
expect_pin $reset_register QN u_apb/_001_
expect_pin $echo_register D u_apb/_007_
expect_pin $echo_gate Y u_apb/_007_
if {[lsort [list [pin_net $echo_gate A] [pin_net $echo_gate B]]] ne {u_apb/_001_ u_apb/reset_flag_sync}} {
  utl::error FLW 1105 "u_apb/_208_ does not take u_apb/reset_flag_sync and u_apb/_001_"
}
set echo_next [$block findNet u_apb/_007_]
if {[llength [$echo_next getITerms]] != 2 || [llength [$echo_next getBTerms]] != 0} {
  utl::error FLW 1106 "u_apb/_007_ reaches more than the echo register"
}
foreach register [list $reset_register $echo_register] {
  set clock [$block findNet [pin_net $register CLK]]
  if {$clock eq "NULL" || [$clock getSigType] ne "CLOCK"} {
    utl::error FLW 1107 "[$register getName]/CLK is not on a clock net"
  }
}

# The echo as the core side reads it is the inverter on the echo
# register's QN.
set echo_net [$block findNet reset_echo]
if {$echo_net eq "NULL"} {
  utl::error FLW 1108 "net reset_echo is missing"
}
set echo_inverter {}
foreach iterm [$echo_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set echo_inverter [$iterm getInst]
  }
}
if {$echo_inverter eq {} || ![string match INV* [[$echo_inverter getMaster] getName]] ||
    [pin_net $echo_inverter A] ne [pin_net $echo_register QN]} {
  utl::error FLW 1108 "reset_echo is not the inverted QN of the echo register"
}
set touched [list $echo_register $echo_inverter $echo_gate]

# SPARE GROUPS
# A group is intact while its cells keep the masters of flow/spares.tcl,
# with every input on its tie net and every output open. The three intact
# groups whose flops lie nearest the patch's cells are used, within 40 um.
set spare_kinds {
  tie     TIELOx1_ASAP7_75t_L
  inv_0   INVx2_ASAP7_75t_L
  inv_1   INVx2_ASAP7_75t_L
  nand_0  NAND2x1_ASAP7_75t_L
  nand_1  NAND2x1_ASAP7_75t_L
  nor_0   NOR2x1_ASAP7_75t_L
  nor_1   NOR2x1_ASAP7_75t_L
  aoi     AOI22x1_ASAP7_75t_L
  oai     OAI21x1_ASAP7_75t_L
  buf     BUFx4_ASAP7_75t_L
  flop    DFFHQNx1_ASAP7_75t_L
}
set spare_reach 40.0
proc group_fault {prefix} {
  set low [$::block findNet ${prefix}_low]
  if {$low eq "NULL"} {
    return "no net ${prefix}_low"
  }
  set inputs 0
  foreach {kind master} $::spare_kinds {
    set inst [$::block findInst ${prefix}_$kind]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      return "${prefix}_$kind is not a $master"
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
      return "${prefix}_$kind is [$inst getPlacementStatus]"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {$kind eq "tie" || [$iterm isOutputSignal]} {
        if {$kind eq "tie" ? $net ne $low : $net ne "NULL"} {
          return "$pin is not as placed"
        }
      } elseif {$net ne $low} {
        return "$pin is not on ${prefix}_low"
      } else {
        incr inputs
      }
    }
  }
  if {[llength [$low getITerms]] != $inputs + 1} {
    return "${prefix}_low reaches other cells"
  }
  return {}
}
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_tie$} [$inst getName] -> prefix]} {
    continue
  }
  set fault [group_fault $prefix]
  if {$fault ne {}} {
    puts "eco1: group $prefix is not taken: $fault"
    continue
  }
  set flop [$block findInst ${prefix}_flop]
  set reach [tcl::mathfunc::min {*}[lmap cell $touched {distance $flop $cell}]]
  lappend groups [list $prefix $reach]
}
set groups [lsort -real -index 1 $groups]
if {[llength $groups] < 3 || [lindex $groups 2 1] > $spare_reach} {
  utl::error FLW 1109 "the patch needs three spare groups within $spare_reach um of its cells, found [lrange $groups 0 2]"
}
lassign [lindex $groups 0] near_group near_reach
lassign [lindex $groups 1] next_group next_reach
lassign [lindex $groups 2] third_group third_reach
set delay_0_flop [$block findInst ${near_group}_flop]
set delay_1_flop [$block findInst ${next_group}_flop]
set delay_2_flop [$block findInst ${third_group}_flop]
set delay_0_inverter [$block findInst ${near_group}_inv_0]
set delay_1_inverter [$block findInst ${near_group}_inv_1]
set clear_nor [$block findInst ${near_group}_nor_0]
set hold_aoi [$block findInst ${near_group}_aoi]
set echo_nor [$block findInst ${near_group}_nor_1]
set gate_inverter [$block findInst ${next_group}_inv_0]
set delay_flops [list $delay_0_flop $delay_1_flop $delay_2_flop]
puts [format "eco1: spare groups %s (flop %.1f um from the patch), %s (%.1f um) and %s (%.1f um)" \
  $near_group $near_reach $next_group $next_reach $third_group $third_reach]

# NEAREST APB_CLK LEAF
# A leaf is a net of the tree, reached through buffers and inverters but not
# clock gates, that drives register clock pins.
set leaves {}
set pending [list [[$block findBTerm apb_clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  if {$sinks ne {}} {
    lappend leaves [list $net $sinks]
  }
}
if {$leaves eq {}} {
  utl::error FLW 1110 "no leaf net of apb_clk found"
}
proc nearest_leaf {flop} {
  set best {}
  foreach leaf $::leaves {
    lassign $leaf net sinks
    set reach [tcl::mathfunc::min {*}[lmap sink $sinks {distance $flop $sink}]]
    if {$best eq {} || $reach < [lindex $best 1]} {
      set best [list $net $reach $sinks]
    }
  }
  return $best
}
set delay_clocks {}
foreach flop $delay_flops {
  lassign [nearest_leaf $flop] clock reach
  lappend delay_clocks [list $clock $reach]
}
set leaf_registers {}
foreach leaf $leaves {
  lassign $leaf net sinks
  if {$net in [lmap clock $delay_clocks {lindex $clock 0}]} {
    lappend leaf_registers {*}$sinks
  }
}

# ROUTER CHECK
# The router does not check corner spacing against special wiring, so its
# own check is also run over the patch's area on 8_swap and on every spliced
# result, and a marker that 8_swap lacks is the patch's.
# Each check runs in a fresh session, because the checker keeps the
# connections that it read first.
set region_cells {}
foreach net [list $echo_net $echo_next {*}[lmap clock $delay_clocks {lindex $clock 0}] \
               [$block findNet ${near_group}_low] [$block findNet ${next_group}_low] \
               [$block findNet ${third_group}_low]] {
  foreach iterm [$net getITerms] {
    lappend region_cells [[$iterm getInst] getBBox]
  }
}
set margin [expr {round(2 * $micron)}]
set region [list [expr {[tcl::mathfunc::min {*}[lmap box $region_cells {$box xMin}]] - $margin}] \
                 [expr {[tcl::mathfunc::min {*}[lmap box $region_cells {$box yMin}]] - $margin}] \
                 [expr {[tcl::mathfunc::max {*}[lmap box $region_cells {$box xMax}]] + $margin}] \
                 [expr {[tcl::mathfunc::max {*}[lmap box $region_cells {$box yMax}]] + $margin}]]
proc router_markers {odb report} {
  file delete -force $report
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    << "read_db $odb\ndrt::check_drc_cmd $report $::region {}\n" >@ stdout 2>@ stderr
  if {![file readable $report]} {
    utl::error FLW 1134 "the router's check of $odb wrote no report $report"
  }
  set markers {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set marker [list $type]
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      lappend marker [lsort $sources]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list {*}$marker $layer $x1 $y1 $x2 $y2]
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 1135 "unread line in $report: $line"
    }
  }
  close $stream
  return $markers
}
set baseline_markers [router_markers $results/8_swap.odb $scratch/check_8_swap.rpt]
puts "eco1: [llength $baseline_markers] markers of the router's check in the patch's area of 8_swap"

# EDITS
# Each spare flop's D is its register's next state, not inverted, so that
# equivalence can pair the registers.
set rewired {}
set changed_nets {}
set new_nets {}
proc add_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 1111 "net $name already exists"
  }
  set net [odb::dbNet_create $::block $name]
  dict set ::new_nets $name 1
  dict set ::changed_nets $name 1
  return $net
}
# The spare gates and tie nets are dont_touch, which odb enforces on every
# connection, so the mark is lifted for the edit and set again after it.
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
  dict set ::changed_nets [$net getName] 1
  lappend ::rewired [list [$inst getName]/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

set delay_0_n [add_net u_apb/echo_delay_0_n]
set delay_0 [add_net u_apb/echo_delay_0]
set delay_1_n [add_net u_apb/echo_delay_1_n]
set delay_1 [add_net u_apb/echo_delay_1]
set delay_2_n [add_net u_apb/echo_delay_2_n]
set delay_clear [add_net u_apb/echo_delay_clear]
set echo_keep_n [add_net u_apb/reset_echo_keep_n]
set echo_gate_n [add_net u_apb/reset_echo_gate_n]
set echo_next_new [add_net u_apb/reset_echo_next]

foreach flop $delay_flops clock $delay_clocks d [list $echo_net $delay_0 $delay_1] \
        qn [list $delay_0_n $delay_1_n $delay_2_n] {
  move_pin $flop D $d
  move_pin $flop CLK [lindex $clock 0]
  move_pin $flop QN $qn
}
move_pin $delay_0_inverter A $delay_0_n
move_pin $delay_0_inverter Y $delay_0
move_pin $delay_1_inverter A $delay_1_n
move_pin $delay_1_inverter Y $delay_1
move_pin $clear_nor A $delay_0
move_pin $clear_nor B $delay_1
move_pin $clear_nor Y $delay_clear
move_pin $hold_aoi A1 $delay_clear
move_pin $hold_aoi A2 $delay_2_n
move_pin $hold_aoi B1 $echo_net
move_pin $hold_aoi B2 $echo_net
move_pin $hold_aoi Y $echo_keep_n
move_pin $gate_inverter A $echo_next
move_pin $gate_inverter Y $echo_gate_n
move_pin $echo_nor A $echo_keep_n
move_pin $echo_nor B $echo_gate_n
move_pin $echo_nor Y $echo_next_new
move_pin $echo_register D $echo_next_new

# LOGIC CHECK
# Next states from the cells' Liberty functions, against the patched RTL
proc net_value {net values} {
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq {}} {
    utl::error FLW 1112 "net $name has no driver"
  }
  set inst [$driver getInst]
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  set function [[$cell find_liberty_port [[$driver getMTerm] getName]] function]
  if {$function eq ""} {
    utl::error FLW 1113 "[$inst getName] has no function on its output"
  }
  set operands {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set operands [[$iterm getMTerm] getName] [net_value [$iterm getNet] $values]
    }
  }
  set expression [subst [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $operands &]}]]
  return [expr "([string map {* && + ||} $expression]) ? 1 : 0"]
}
for {set case 0} {$case < 64} {incr case} {
  lassign [lmap bit {0 1 2 3 4 5} {expr {$case >> $bit & 1}}] reset_n flag echo delay_0_q delay_1_q delay_2_q
  set values [dict create u_apb/_001_ $reset_n u_apb/reset_flag_sync $flag [$echo_net getName] $echo \
                [$delay_0_n getName] [expr {!$delay_0_q}] [$delay_1_n getName] [expr {!$delay_1_q}] \
                [$delay_2_n getName] [expr {!$delay_2_q}]]
  set held [expr {$echo || !($delay_0_q || $delay_1_q || $delay_2_q)}]
  set expected [list $echo $delay_0_q $delay_1_q [expr {$reset_n && $flag && $held}]]
  set found [lmap register [concat $delay_flops [list $echo_register]] {
    net_value [[$register findITerm D] getNet] $values
  }]
  if {$found ne $expected} {
    utl::error FLW 1114 "next states $found differ from the patched RTL's $expected at ~reset $reset_n, reset_flag_sync $flag, reset_echo $echo, echo_delay $delay_2_q$delay_1_q$delay_0_q"
  }
}
puts "eco1: next states of echo_delay\[2:0\] and reset_echo match the patched RTL in all 64 cases"
puts "eco1: [llength $rewired] pins rewired, [dict size $new_nets] nets added, [dict size $changed_nets] nets to route;\
  clock leaves [join [lmap clock $delay_clocks {format "%s (%.1f um)" [[lindex $clock 0] getName] [lindex $clock 1]}] {, }]"

# SCRATCH ROUTE AND SPLICE
# The patched design goes out as DEF to flow/eco1_route.tcl, which routes
# the changed nets with every other net held as special wiring. Each routed
# wire is decoded there and encoded again here, and the router's check then
# decides. A marker that it adds becomes a keepout of the next round, for
# five rounds at most.
#
# Decoded wires compare with junction ids replaced by the position of the
# point or via that they name, because mask-colour operands shift the ids. A
# patch rectangle's offsets are read from the wire's operands, because the
# decoder's getRect takes output arguments that Tcl cannot pass.
proc wire_ops {wire} {
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  set ops {}
  set positions {}
  while {[set opcode [odb::dbWireDecoder_next $decoder]] != $::odb::dbWireDecoder_END_DECODE} {
    set id [odb::dbWireDecoder_getJunctionId $decoder]
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH {
        lappend ops [list path [[odb::dbWireDecoder_getLayer $decoder] getName] \
          [odb::dbWireDecoder_getWireType $decoder]]
      } \
      $::odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [dict get $positions [odb::dbWireDecoder_getJunctionValue $decoder]] \
          [odb::dbWireDecoder_getWireType $decoder]]
      } \
      $::odb::dbWireDecoder_POINT {
        dict set positions $id [llength $ops]
        lappend ops [list point {*}[odb::dbWireDecoder_getPoint $decoder]]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        dict set positions $id [llength $ops]
        lappend ops [list point_ext {*}[odb::dbWireDecoder_getPoint_ext $decoder]]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        dict set positions $id [llength $ops]
        lappend ops [list tech_via [[odb::dbWireDecoder_getTechVia $decoder] getName]]
      } \
      $::odb::dbWireDecoder_VIA {
        dict set positions $id [llength $ops]
        lappend ops [list via [[odb::dbWireDecoder_getVia $decoder] getName]]
      } \
      $::odb::dbWireDecoder_RECT {
        lappend ops [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}]]
      } \
      default {
        utl::error FLW 1115 "wire of [[$wire getNet] getName] holds opcode $opcode, which the splice does not carry"
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $ops
}

set tech [[ord::get_db] getTech]
set encoder [odb::new_dbWireEncoder]
set keepouts {}
set route_seconds 0
for {set round 1} {1} {incr round} {
  foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  write_def $scratch/patched.def
  set ::env(ECO1_ROUTE_DEF) $scratch/patched.def
  set ::env(ECO1_ROUTE_NETS) [dict keys $changed_nets]
  set ::env(ECO1_ROUTE_ODB) $scratch/routed.odb
  set ::env(ECO1_ROUTE_DRC) $::env(REPORTS_DIR)/9_eco1_drc.rpt
  set ::env(ECO1_ROUTE_KEEPOUT) $keepouts
  set route_started [clock seconds]
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $::flow_dir/eco1_route.tcl \
    >@ stdout 2>@ stderr
  incr route_seconds [expr {[clock seconds] - $route_started}]

  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $scratch/routed.odb
  set routed_block [[$routed_db getChip] getBlock]
  set spliced_ops 0
  foreach name [dict keys $changed_nets] {
    set source [[$routed_block findNet $name] getWire]
    for {set index 0} {$index < [$source length]} {incr index} {
      if {([$source getOpcode $index] & 0x1f) in {16 17} && [$source getData $index] != 0} {
        utl::error FLW 1116 "net $name was routed with a mask colour, which the splice does not carry"
      }
    }
    set ops [wire_ops $source]
    set wire [odb::dbWire_create [$block findNet $name]]
    odb::dbWireEncoder_begin $encoder $wire
    set ids {}
    set position -1
    foreach op $ops {
      incr position
      set arguments [lassign $op kind]
      switch -- $kind {
        path {
          lassign $arguments layer type
          odb::dbWireEncoder_newPath $encoder [$tech findLayer $layer] $type
        }
        junction {
          lassign $arguments junction type
          odb::dbWireEncoder_newPath $encoder [dict get $ids $junction] $type
        }
        point - point_ext {
          dict set ids $position [odb::dbWireEncoder_addPoint $encoder {*}$arguments]
        }
        tech_via {
          dict set ids $position [odb::dbWireEncoder_addTechVia $encoder [$tech findVia $arguments]]
        }
        via {
          set via [$block findVia $arguments]
          if {$via eq "NULL"} {
            utl::error FLW 1117 "the route of $name uses via $arguments, which 8_swap does not hold"
          }
          dict set ids $position [odb::dbWireEncoder_addVia $encoder $via]
        }
        rect {
          odb::dbWireEncoder_addRect $encoder {*}$arguments
        }
      }
    }
    odb::dbWireEncoder_end $encoder
    if {[wire_ops $wire] ne $ops} {
      utl::error FLW 1118 "the wire of $name differs from its route after the splice"
    }
    incr spliced_ops [llength $ops]
  }
  odb::dbDatabase_destroy $routed_db
  puts "eco1: round $round, [dict size $changed_nets] routed wires spliced into 8_swap ($spliced_ops path, point and via operations)"

  set new_markers {}
  write_db $scratch/round.odb
  foreach marker [router_markers $scratch/round.odb $scratch/check_round_$round.rpt] {
    if {$marker ni $baseline_markers} {
      lappend new_markers $marker
    }
  }
  if {$new_markers eq {}} {
    break
  }
  puts "eco1: round $round adds [llength $new_markers] markers of the router's check: [join $new_markers {; }]"
  if {$round == 5} {
    utl::error FLW 1136 "the patch's wires still break [llength $new_markers] rules after $round rounds"
  }
  foreach marker $new_markers {
    lassign [lmap value [lrange $marker end-3 end] {expr {round($value * $micron)}}] x1 y1 x2 y2
    lappend keepouts [list [lindex $marker end-4] $x1 $y1 [expr {max($x2, $x1 + 1)}] [expr {max($y2, $y1 + 1)}]]
  }
}
set check_rounds $round

# CONNECTIVITY
# Shapes connect where they overlap or abut on one layer.
proc find_root {roots_name index} {
  upvar $roots_name roots
  while {[lindex $roots $index] != $index} {
    set index [lindex $roots $index]
  }
  return $index
}
proc open_pins {net} {
  set boxes {}
  set node 0
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set paths [odb::new_dbWirePathItr]
  odb::dbWirePathItr_begin $paths [$net getWire]
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                           [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $node]
        }
      } else {
        set box [$shape getBox]
        lappend boxes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $node]
      }
      incr node
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    dict set pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $node
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $node]
    }
    incr node
  }
  set roots {}
  for {set index 0} {$index < $node} {incr index} {
    lappend roots $index
  }
  foreach first $boxes {
    lassign $first layer ax1 ay1 ax2 ay2 a
    foreach second $boxes {
      lassign $second other bx1 by1 bx2 by2 b
      if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        lset roots [find_root roots $a] [find_root roots $b]
      }
    }
  }
  set groups {}
  dict for {pin index} $pins {
    dict lappend groups [find_root roots $index] $pin
  }
  set largest {}
  dict for {root members} $groups {
    if {[llength $members] > [llength $largest]} {
      set largest $members
    }
  }
  return [lmap pin [dict keys $pins] {expr {$pin in $largest ? [continue] : $pin}}]
}
foreach name [dict keys $changed_nets] {
  set open [open_pins [$block findNet $name]]
  if {$open ne {}} {
    utl::error FLW 1119 "the wire of $name leaves [join $open {, }] unconnected"
  }
}
puts "eco1: every pin of the [dict size $changed_nets] routed nets is connected"

# CANDIDATE
set candidate $results/9_eco1-unchecked
write_db $candidate.odb

# IDENTITY WITH 8_SWAP
# The written database is read back beside 8_swap. Only the rewired pins may
# change net and only the routed nets may change wires. Every other wire is
# compared operand by operand.
proc read_database {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}
proc box_text {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc sbox_text {box} {
  set layer [$box getTechLayer]
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [expr {$layer eq "NULL" ? "-" : [$layer getName]}] [expr {$via eq "NULL" ? "-" : [$via getName]}] \
            [box_text $box] [$box getWireShapeType]]
}
proc block_summary {block} {
  set text [list die [box_text [$block getDieArea]] core [box_text [$block getCoreArea]]]
  foreach row [$block getRows] {
    lappend text row [$row getName] [box_text [$row getBBox]] [$row getOrient] [$row getSiteCount]
  }
  foreach bterm [$block getBTerms] {
    lappend text port [$bterm getName] [[$bterm getNet] getName] [$bterm getIoType]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend text [[$box getTechLayer] getName] [box_text $box]
      }
    }
  }
  foreach fill [$block getFills] {
    lappend text fill [[$fill getTechLayer] getName]
  }
  foreach blockage [$block getBlockages] {
    lappend text blockage [box_text [$blockage getBBox]]
  }
  foreach obstruction [$block getObstructions] {
    lappend text obstruction [box_text [$obstruction getBBox]]
  }
  foreach via [$block getVias] {
    lappend text via [$via getName]
    foreach box [$via getBoxes] {
      lappend text [[$box getTechLayer] getName] [box_text $box]
    }
  }
  return $text
}
proc compare_databases {before_path after_path changed_nets rewired} {
  set before_db [read_database $before_path]
  set after_db [read_database $after_path]
  set before [[$before_db getChip] getBlock]
  set after [[$after_db getChip] getBlock]
  set faults {}
  set pins {}
  foreach move $rewired {
    dict set pins [lindex $move 0] [lindex $move 2]
  }

  if {[block_summary $before] ne [block_summary $after]} {
    lappend faults "die, rows, ports, fill, blockages or block vias differ"
  }

  set cells 0
  foreach inst [$before getInsts] {
    set name [$inst getName]
    set other [$after findInst $name]
    if {$other eq "NULL"} {
      lappend faults "cell $name is gone"
      continue
    }
    foreach property {getMaster getLocation getOrient getPlacementStatus isDoNotTouch} {
      set old [$inst $property]
      set new [$other $property]
      if {$property eq "getMaster"} {
        set old [$old getName]
        set new [$new getName]
      }
      if {$old ne $new} {
        lappend faults "cell $name: $property $old -> $new"
      }
    }
    foreach iterm [$inst getITerms] {
      set pin $name/[[$iterm getMTerm] getName]
      set old [$iterm getNet]
      set new [[$other findITerm [[$iterm getMTerm] getName]] getNet]
      set old [expr {$old eq "NULL" ? "-" : [$old getName]}]
      set new [expr {$new eq "NULL" ? "-" : [$new getName]}]
      set expected [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : $old}]
      if {$new ne $expected} {
        lappend faults "pin $pin on $new, expected $expected"
      }
    }
    incr cells
  }
  if {[llength [$after getInsts]] != $cells} {
    lappend faults "[expr {[llength [$after getInsts]] - $cells}] cells added"
  }

  set wires 0
  foreach net [$before getNets] {
    set name [$net getName]
    set other [$after findNet $name]
    if {$other eq "NULL"} {
      lappend faults "net $name is gone"
      continue
    }
    foreach property {getSigType getWireType isSpecial isDoNotTouch} {
      if {[$net $property] ne [$other $property]} {
        lappend faults "net $name: $property [$net $property] -> [$other $property]"
      }
    }
    set old_special [lmap swire [$net getSWires] {lmap box [$swire getWires] {sbox_text $box}}]
    set new_special [lmap swire [$other getSWires] {lmap box [$swire getWires] {sbox_text $box}}]
    if {$old_special ne $new_special} {
      lappend faults "net $name: special wiring differs"
    }
    if {[dict exists $changed_nets $name]} {
      continue
    }
    set old_wire [$net getWire]
    set new_wire [$other getWire]
    if {($old_wire eq "NULL") != ($new_wire eq "NULL")} {
      lappend faults "net $name: wire added or removed"
      continue
    }
    if {$old_wire eq "NULL"} {
      continue
    }
    set length [$old_wire length]
    set same [expr {$length == [$new_wire length]}]
    for {set index 0} {$same && $index < $length} {incr index} {
      set same [expr {[$old_wire getOpcode $index] == [$new_wire getOpcode $index] &&
                      [$old_wire getData $index] == [$new_wire getData $index]}]
    }
    if {!$same} {
      lappend faults "net $name: wire differs"
    }
    incr wires
  }
  set added [expr {[llength [$after getNets]] - [llength [$before getNets]]}]
  set new_nets 0
  foreach name [dict keys $changed_nets] {
    if {[$before findNet $name] eq "NULL"} {
      incr new_nets
    }
  }
  if {$added != $new_nets} {
    lappend faults "$added nets added, $new_nets expected"
  }
  odb::dbDatabase_destroy $before_db
  odb::dbDatabase_destroy $after_db
  return [list $cells $wires $faults]
}
lassign [compare_databases $results/8_swap.odb $candidate.odb $changed_nets $rewired] \
  identity_cells identity_wires identity_faults
if {$identity_faults ne {}} {
  file rename -force $candidate.odb $results/9_eco1-failed.odb
  utl::error FLW 1130 "9_eco1 differs from 8_swap outside the patch ([llength $identity_faults] differences): [join [lrange $identity_faults 0 9] {; }]"
}
puts "eco1: $identity_cells cells and the wires of $identity_wires nets outside the patch are as in 8_swap"

# EXTRACTION
set ::env(ECO_EXTRACT_ODB) $candidate.odb
set ::env(ECO_EXTRACT_SPEF) $candidate.spef
file delete -force $candidate.spef
exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  $::flow_dir/eco_extract.tcl >@ stdout 2>@ stderr
if {![file readable $candidate.spef]} {
  utl::error FLW 1131 "the extraction of $candidate.odb wrote no spef"
}

# TIMING
# 8_swap and the candidate in both modes, a session each, two at a time on
# half the threads
set changed_paths [list \
  echo_delay_0_in to [list [$delay_0_flop getName]/D] \
  echo_delay_1_in to [list [$delay_1_flop getName]/D] \
  echo_delay_2_in to [list [$delay_2_flop getName]/D] \
  echo_delay_0_out from [list [$delay_0_flop getName]/CLK] \
  echo_delay_1_out from [list [$delay_1_flop getName]/CLK] \
  echo_delay_2_out from [list [$delay_2_flop getName]/CLK] \
  reset_echo_in to [list [$echo_register getName]/D] \
  reset_echo_out through [list [$echo_inverter getName]/Y] \
  echo_gate_out through [list [$echo_gate getName]/Y] \
  leaf_registers_in to [lmap register $leaf_registers {string cat [$register getName]/D}] \
  leaf_registers_out from [lmap register $leaf_registers {string cat [$register getName]/CLK}]]
set clock_pins [lmap register [concat $leaf_registers $delay_flops] {
  string cat [$register getName]/CLK
}]
set sdc_shift [file dirname $::env(SDC_FILE)]/rtu_shift.sdc
proc time_designs {runs} {
  set threads [expr {max(1, $::env(NUM_CORES) / 2)}]
  set figures {}
  for {set first 0} {$first < [llength $runs]} {incr first 2} {
    set sessions {}
    foreach run [lrange $runs $first [expr {$first + 1}]] {
      lassign $run label odb spef sdc
      set out $::scratch/timing_$label.tcl
      file delete -force $out
      set command [list env ECO1_TIMING_ODB=$odb ECO1_TIMING_SPEF=$spef ECO1_TIMING_SDC=$sdc \
        ECO1_TIMING_PATHS=$::changed_paths ECO1_TIMING_CLOCK_PINS=$::clock_pins ECO1_TIMING_OUT=$out \
        ECO1_TIMING_REPORT=$::env(REPORTS_DIR)/9_eco1_paths_$label.rpt \
        openroad -no_init -no_splash -exit -threads $threads $::flow_dir/eco1_timing.tcl]
      lappend sessions $label [open "|$command 2>@1"] $out
    }
    foreach {label session out} $sessions {
      set log [read $session]
      set failed [catch {close $session} message]
      set stream [open $::env(LOG_DIR)/9_eco1_timing_$label.log w]
      puts -nonewline $stream $log
      close $stream
      if {$failed || ![file readable $out]} {
        utl::error FLW 1132 "the timing session $label failed ($message), see 9_eco1_timing_$label.log"
      }
      set stream [open $out]
      dict set figures $label [read $stream]
      close $stream
      puts [lindex [split [string trim $log] "\n"] end]
    }
  }
  return $figures
}
set timing [time_designs [list \
  [list before_func $results/8_swap.odb $results/8_swap.spef $::env(SDC_FILE)] \
  [list before_shift $results/8_swap.odb $results/8_swap.spef $sdc_shift] \
  [list after_func $candidate.odb $candidate.spef $::env(SDC_FILE)] \
  [list after_shift $candidate.odb $candidate.spef $sdc_shift]]]

# VERDICT
set misses {}
foreach mode {func shift} {
  set before [dict get $timing before_$mode]
  set after [dict get $timing after_$mode]
  foreach corner {slow typical fast} {
    foreach check {setup hold} {
      if {[dict get $after $check $corner] < 0} {
        lappend misses [format "%s %s at %s %.2f ps" $mode $check $corner [dict get $after $check $corner]]
      }
    }
    foreach check {slew capacitance} {
      if {[dict get $after $check $corner] > [dict get $before $check $corner]} {
        lappend misses "$mode $check misses at $corner [dict get $before $check $corner] -> [dict get $after $check $corner]"
      }
    }
  }
}
if {$misses ne {}} {
  file rename -force $candidate.odb $results/9_eco1-failed.odb
  file delete -force $candidate.spef
  utl::error FLW 1133 "the patched design fails timing, no 9_eco1 views written: [join $misses {; }]"
}

# VIEWS
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $candidate.def
write_verilog -remove_cells [find_physical_only_masters] $candidate.v
foreach extension {odb def v spef} {
  file rename -force $candidate.$extension $results/9_eco1.$extension
}

# GDS
# klayout.lyt names its LEFs relative to the results folder. The DEF is
# streamed from there, because from any other folder the signal vias are
# lost with only a warning.
exec $::env(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$::env(DESIGN_NAME) \
  -rd in_def=$results/9_eco1.def \
  -rd "in_files=$::env(GDS_FILES)" \
  -rd seal_file= \
  -rd out_file=$results/9_eco1.gds \
  -rd tech_file=$::env(OBJECTS_DIR)/klayout.lyt \
  -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr

# CHANGE LIST
proc um {value} {
  return [format %.3f [expr {$value / $::micron}]]
}
proc figure_text {value} {
  if {$value eq "none"} {
    return -
  }
  return [format %.2f $value]
}
set lines {}
lappend lines "ECO 1 on 8_swap: echo_delay\[2:0\] and the echo register's new next state" {}
lappend lines "CELLS USED"
foreach {role inst} [list echo_delay\[0\] $delay_0_flop echo_delay\[1\] $delay_1_flop echo_delay\[2\] $delay_2_flop \
                       {~echo_delay[0] -> echo_delay[0]} $delay_0_inverter {~echo_delay[1] -> echo_delay[1]} $delay_1_inverter \
                       {~(echo_delay[0] | echo_delay[1])} $clear_nor {~(reset_echo | ~|echo_delay)} $hold_aoi \
                       {~u_apb/_007_} $gate_inverter {reset_echo next state} $echo_nor] {
  lassign [$inst getLocation] x y
  regexp {^(spare_\d+_\d+)_} [$inst getName] -> group
  lappend lines [format "  %-22s %-38s %-20s group %-9s at (%s, %s) um %s" [$inst getName] $role \
    [[$inst getMaster] getName] $group [um $x] [um $y] [$inst getOrient]]
}
lappend lines {}
lappend lines "NETS ADDED"
foreach name [dict keys $new_nets] {
  lappend lines "  $name"
}
lappend lines {} "PINS REWIRED (pin, old net, new net)"
foreach move $rewired {
  lappend lines [format "  %-34s %-34s %s" {*}$move]
}
lappend lines {} "CLOCK TREE"
foreach flop $delay_flops clock $delay_clocks {
  lappend lines [format "  %s/CLK joins %s (nearest register %.1f um)" [$flop getName] [[lindex $clock 0] getName] [lindex $clock 1]]
}
lappend lines "  no clock cell added, moved or resized; the leaf net is routed again" {}
lappend lines "NETS ROUTED AGAIN ([dict size $changed_nets]; every other wire kept)"
foreach name [dict keys $changed_nets] {
  lappend lines "  $name[expr {[dict exists $new_nets $name] ? " (new)" : ""}]"
}
set stream [open $::env(REPORTS_DIR)/9_eco1_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
lappend lines {} "CHECKS"
lappend lines "  router violations after the route of the patch: $violations (9_eco1_drc.rpt), antenna violations: 0"
lappend lines "  router's check of the database over ([join [lmap value $region {um $value}] {, }]) um:\
  [llength $baseline_markers] markers in 8_swap, none added after $check_rounds rounds"
foreach keepout $keepouts {
  lassign $keepout layer x1 y1 x2 y2
  lappend lines "    keepout on $layer at ([um $x1], [um $y1]) - ([um $x2], [um $y2]) um"
}
lappend lines "  pins of the routed nets left unconnected: 0"
lappend lines "  next states against the patched RTL: 64 of 64 cases"
lappend lines "  identity with 8_swap: $identity_cells cells and the wires of $identity_wires other nets unchanged"
lappend lines {} "TIMING (ps, worst slack, before -> after)"
foreach mode {func shift} {
  foreach check {setup hold} {
    set cells {}
    foreach corner {slow typical fast} {
      lappend cells [format "%s %s -> %s" $corner [figure_text [dict get $timing before_$mode $check $corner]] \
        [figure_text [dict get $timing after_$mode $check $corner]]]
    }
    lappend lines [format "  %-5s %-5s %s" $mode $check [join $cells ", "]]
  }
}
lappend lines {} "CHANGED PATHS (ps, worst slack, before -> after; - where no path is timed)"
foreach mode {func shift} {
  foreach {label key pins} $changed_paths {
    foreach side {max min} {
      set cells {}
      foreach corner {slow typical fast} {
        lappend cells [format "%s %s -> %s" $corner [figure_text [dict get $timing before_$mode path $label $corner $side]] \
          [figure_text [dict get $timing after_$mode path $label $corner $side]]]
      }
      lappend lines [format "  %-5s %-18s %-5s %s" $mode $label [expr {$side eq "max" ? "setup" : "hold"}] [join $cells ", "]]
    }
  }
}
lappend lines {} "CLOCK PINS OF THE LEAF (ps, func: worst slew, latest and earliest arrival, before -> after)"
foreach pin $clock_pins {
  set cells {}
  foreach property {slew_max arrival_max_rise arrival_min_rise} {
    lappend cells [format "%s -> %s" [figure_text [dict get $timing before_func clock $pin $property]] \
      [figure_text [dict get $timing after_func clock $pin $property]]]
  }
  lappend lines [format "  %-44s %s" $pin [join $cells ", "]]
}
lappend lines {} "Route session [expr {$route_seconds}] s, stage [expr {[clock seconds] - $started}] s."
set stream [open $::env(REPORTS_DIR)/9_eco1_changes.txt w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
