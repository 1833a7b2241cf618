# DEFAULT PATHS
set root [file dirname [file dirname [file normalize [info script]]]]
set base $root/build/flow
foreach {name value} [list \
  RESULTS_DIR $base/results/asap7/rtu/base \
  FLOW_DIR $root/flow \
  PLATFORM_DIR /opt/orfs/flow/platforms/asap7 \
  CLOCK_SDC $root/constraints/rtu_func.sdc \
  CLOCK_CORNER slow] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
if {![info exists ::env(CLOCK_TREE_ODB)]} {
  set ::env(CLOCK_TREE_ODB) $::env(RESULTS_DIR)/8_swap.odb
}
if {![info exists ::env(CLOCK_TREE_SPEF)]} {
  set ::env(CLOCK_TREE_SPEF) [file rootname $::env(CLOCK_TREE_ODB)].spef
}
set corner $::env(CLOCK_CORNER)

set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass $::corner: $message"
  } else {
    puts "FAIL $::corner: $message"
    incr ::failures
  }
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

foreach name {CLOCK_TREE_ODB CLOCK_SDC} {
  if {![file exists $::env($name)]} {
    puts "FAIL no file at $::env($name)"
    exit 1
  }
}

# CORNER LIBRARIES
# The SRAM has only a typical view, so the same file serves every corner.
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  puts "FAIL CLOCK_CORNER is $corner, not slow, typical or fast"
  exit 1
}
set tag [dict get $corner_tags $corner]
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libs $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$suffix
  }
}
lappend libs $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
foreach lib $libs {
  if {![file exists $lib]} {
    puts "FAIL no library at $lib"
    exit 1
  }
  read_liberty $lib
}
read_db $::env(CLOCK_TREE_ODB)
set block [ord::get_db_block]

set unmapped {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if {$type ni {CORE_WELLTAP CORE_SPACER ENDCAP} && ![llength [get_lib_cells -quiet */$master]]} {
    lappend unmapped $master
  }
}
check {$unmapped eq {}} "every cell has a $tag view ([llength $unmapped] without: [lrange $unmapped 0 5])"

# CONSTRAINTS AND PARASITICS
# The constraints come first because a load set after read_spef is timed
# wrongly until the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {[file exists $::env(CLOCK_TREE_SPEF)]} {
  read_spef $::env(CLOCK_TREE_SPEF)
  puts "parasitics $corner: $::env(CLOCK_TREE_SPEF)"
} else {
  source $::env(FLOW_DIR)/rc.tcl
  estimate_parasitics -placement
  puts "parasitics $corner: estimated from placement, no file at $::env(CLOCK_TREE_SPEF)"
}

# TREE SINKS
# From the clock port through buffers, inverters and clock gates. Returns
# the number of tree cells, the clock pins reached (registers, gates and
# macros, by database name) and how many of those sit on the port net.
foreach pin [sta::all_registers -clock_pins] {
  dict set register_insts [[sta::sta_to_db_pin $pin] getInst] 1
}
proc tree_sinks {clock} {
  set port [[ord::get_db_block] findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return {0 {} 0}
  }
  set buffers 0
  set sinks {}
  set direct 0
  set visited {}
  set pending [list [$port getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {![info exists ::tree_cell($name)]} {
        set cell [sta::find_liberty_cell $name]
        set ::tree_cell($name) [expr {![$master isBlock] && $cell ne "NULL" &&
          ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
      }
      if {$::tree_cell($name)} {
        incr buffers
      } else {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
        if {$net eq [$port getNet]} {
          incr direct
        }
        if {[$master isBlock] || [dict exists $::register_insts $inst]} {
          continue
        }
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
            [llength [get_property [sta::find_pin [$inst getName]/[[$output getMTerm] getName]] clocks]]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list $buffers $sinks $direct]
}

# SRAMS
# The SRAM clock pins are clocked ahead of the registers on purpose, so
# clock_arrival leaves them out of the register figures and they are
# reported against the registers' mean apart.
set srams {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} {
    lappend srams $pin
  }
}
check {[llength $srams] == 4} "[llength $srams] SRAM clock pins (4)"

# PORT PATHS
# An input counts when its arrivals carry a clock, which only an input delay
# gives it, and a clock port is left out. An output counts when its path
# ends at an output delay.
set input_pins {}
foreach port [all_inputs] {
  set pin [sta::get_port_pin_error port $port]
  if {[llength [get_property $pin clock_domains]] && ![llength [get_property $pin clocks]]} {
    lappend input_pins $pin
  }
}
set output_pins {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[$end is_output_delay]} {
    lappend output_pins [[$end vertex] pin]
  }
}
set output_pins [lsort -unique $output_pins]
check {[llength $input_pins] > 0 && [llength $output_pins] > 0} \
  "[llength $input_pins] inputs and [llength $output_pins] outputs with port delays"
set port_registers {}
foreach pin [concat [get_fanout -from $input_pins -endpoints_only -flat] \
    [get_fanin -to $output_pins -startpoints_only -flat]] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

# CLOCKS
set port_pct [expr {[info exists ::env(CLOCK_PORT_PCT)] ? $::env(CLOCK_PORT_PCT) : 5.0}]
set port_ps [expr {[info exists ::env(CLOCK_PORT_PS)] ? $::env(CLOCK_PORT_PS) : 30.0}]
set slew_ps [expr {[info exists ::env(CLOCK_SLEW_PS)] ? $::env(CLOCK_SLEW_PS) : 60.0}]
# With CLOCK_SLEW_DRIVERS set, the tree cells that drive a clock pin over the
# slew bar are written there, one a line, for the ECO to upsize. The file is
# written, empty if need be, whenever the clocks are reached.
set slew_drivers {}
set sram_arrivals 0
foreach clock {core_clk apb_clk} {
  lassign [tree_sinks $clock] buffers sinks direct
  check {$buffers > 0 && $direct == 0} "$clock tree built: $buffers buffers and inverters, [llength $sinks] clock pins, $direct on the port net"

  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1 || ![dict size $pins]} {
    check 0 "$clock arrivals at its registers in one corner ([dict size $pins] registers, corners [dict keys $means])"
    continue
  }
  lassign $means scene mean
  set times {}
  set offsets {}
  set worst_offset 0
  set worst_register ""
  dict for {pin scenes} $pins {
    set time [dict get $scenes $scene]
    lappend times $time
    set register [get_full_name [$pin instance]]
    if {![dict exists $port_registers $register]} {
      continue
    }
    set offset [expr {$time - $mean}]
    lappend offsets $offset
    if {abs($offset) >= abs($worst_offset)} {
      set worst_offset $offset
      set worst_register $register
    }
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts "$clock $corner: [llength $times] registers, insertion delay mean [ps $mean] ps, min [ps $earliest] ps,\
    max [ps $latest] ps, skew [ps [expr {$latest - $earliest}]] ps"

  # A register within either bound passes, which makes the larger one the bar.
  set period [sta::time_ui_sta [get_property [get_clocks $clock] period]]
  set bar [expr {max($port_pct / 100.0 * $period, $port_ps * 1e-12)}]
  set range "none"
  if {[llength $offsets]} {
    set range [format "%+.1f to %+.1f ps" [expr {[tcl::mathfunc::min {*}$offsets] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$offsets] * 1e12}]]
  }
  check {[llength $offsets] > 0 && abs($worst_offset) <= $bar} "$clock [llength $offsets] registers on port paths,\
    $range from the mean, worst [ps $worst_offset] ps at $worst_register\
    (bar [ps $bar] ps: $port_pct% of [ps $period] ps or $port_ps ps)"

  set worst_slew 0
  set worst_pin ""
  set cell_slew 0
  set over 0
  foreach sink $sinks {
    set pin [sta::find_pin $sink]
    set slew [sta::time_ui_sta [get_property $pin slew_max]]
    if {$slew >= $worst_slew} {
      set worst_slew $slew
      set worst_pin $sink
    }
    if {![[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} {
      set cell_slew [expr {max($cell_slew, $slew)}]
    }
    incr over [expr {$slew > $slew_ps * 1e-12}]
    if {$slew > $slew_ps * 1e-12} {
      set split [string last / $sink]
      set iterm [[$block findInst [string range $sink 0 [expr {$split - 1}]]] findITerm \
        [string range $sink [expr {$split + 1}] end]]
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        dict set slew_drivers [[$driver getInst] getName] 1
      }
    }
  }
  # The specification bounds clock-pin slew at the typical corner. The slow
  # and fast corners print it without a bar.
  set message "$clock clock-pin slew at most [ps $worst_slew] ps at $worst_pin,\
    [ps $cell_slew] ps without the macros, $over of [llength $sinks] pins over $slew_ps ps"
  if {$corner eq "typical"} {
    check {$worst_pin ne "" && $over == 0} $message
  } else {
    puts "info $message (judged at typical only)"
  }

  foreach pin $srams {
    set vertex [lindex [$pin vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
    if {![dict exists $arrival $clock]} {
      continue
    }
    set time [dict get $arrival $clock $scene]
    puts "[get_full_name $pin] $corner: arrival [ps $time] ps, [ps [expr {$mean - $time}]] ps ahead of the $clock registers' mean"
    incr sram_arrivals
  }
}
check {$sram_arrivals == [llength $srams]} "$sram_arrivals SRAM clock pins with an arrival"
if {[info exists ::env(CLOCK_SLEW_DRIVERS)]} {
  set stream [open $::env(CLOCK_SLEW_DRIVERS) w]
  foreach name [dict keys $slew_drivers] {
    puts $stream $name
  }
  close $stream
  puts "[dict size $slew_drivers] tree cells drive clock pins over $slew_ps ps: $::env(CLOCK_SLEW_DRIVERS)"
}

# UTILIZATION
# Taps count as cells, and fill and decap cells are left out.
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
check {$free_area > 0 && $cell_area > 0} [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2 of core less %.0f um2 of macros)" \
  [expr {$free_area > 0 ? 100.0 * $cell_area / $free_area : 0}] [expr {$cell_area / $micron2}] \
  [expr {double([$core dx]) * [$core dy] / $micron2}] [expr {$macro_area / $micron2}]]

if {$failures > 0} {
  puts "CLOCK TREE CHECK FAILED ($corner, $failures)"
  exit 1
}
puts "CLOCK TREE CHECK PASSED ($corner)"
