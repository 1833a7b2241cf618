# HOLD MENDS BY THRESHOLD SWAP ON A ROUTED DATABASE
# A hold miss that shows only once the routed wires are extracted is mended
# by swapping cells between threshold voltages. The kit draws the three
# flavours of a cell with the same size and pin shapes (checked for every
# swap), so a swap leaves every wire valid and needs no routing.
#
# Moves, tried on the worst hold endpoint over the loaded corners:
# - a cell of the data path, the launch register among them, to the next
#   slower flavour (SLVT to LVT, LVT to RVT), which delays the data;
# - a clock cell of the capture branch that clocks that register alone to
#   the next faster flavour, which brings the capture edge forward.
# Each move is timed at every loaded corner and undone again. The one that
# most reduces the total hold miss over the corners is kept, and only while
# setup at each corner stays at or above the lower of its value before the
# mends and 0. An endpoint that no move helps is set aside.
#
# hold_swap_mend returns the moves kept, each as {cell old new side}.

proc hold_swap_ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# A cell's twin in the next flavour, if every corner's libraries have it, the
# flow may use it and the database draws it with the same footprint.
proc hold_swap_footprint {master} {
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
proc hold_swap_twin {master_name direction corners dont_use} {
  set flavours {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour]} {
    return {}
  }
  set index [expr {[lsearch -exact $flavours $flavour] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return {}
  }
  set name $stem[lindex $flavours $index]
  foreach pattern $dont_use {
    if {[string match $pattern $name]} {
      return {}
    }
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" ||
      [hold_swap_footprint $master] ne [hold_swap_footprint [[ord::get_db] findMaster $master_name]]} {
    return {}
  }
  if {[llength [get_lib_cells -quiet */$name]] < [llength $corners]} {
    return {}
  }
  return $name
}

proc hold_swap_figures {corners} {
  set figures {}
  set miss 0.0
  foreach corner $corners {
    dict set figures setup_$corner [sta::worst_slack_scene $corner max]
    dict set figures hold_$corner [sta::worst_slack_scene $corner min]
    set miss [expr {$miss + [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]}]
  }
  dict set figures miss $miss
  return $figures
}

# The register clock pins below a clock cell, through buffers and inverters.
proc hold_swap_sinks {inst} {
  set found {}
  set pending {}
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_driver] && [$pin net] ne "NULL"} {
      lappend pending [$pin net]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![$pin is_load]} {
        continue
      }
      set cell [get_property [$pin instance] liberty_cell]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        foreach out [get_pins -of_objects [$pin instance]] {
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

proc hold_swap_candidates {end corners dont_use} {
  set moves {}
  # The path's pins run from the clock source through the launch branch to
  # the launch register's clock pin, and on from its output.
  # A path from an input port has no launch register, and all of it is data.
  set pins [lreverse [[$end path] pins]]
  set data $pins
  set index 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne "" && [[$iterm getMTerm] getSigType] eq "CLOCK" &&
        ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set data [lrange $pins $index end]
      break
    }
    incr index
  }
  set seen {}
  foreach {pins direction side} [list $data slower data [lreverse [[$end target_clk_path] pins]] faster capture] {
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
      if {$side eq "capture" && [llength [hold_swap_sinks $inst]] != 1} {
        continue
      }
      set new [hold_swap_twin [get_property $inst ref_name] $direction $corners $dont_use]
      if {$new ne {}} {
        lappend moves [list $inst $new $side]
      }
    }
  }
  return $moves
}

proc hold_swap_to {inst master} {
  replace_cell $inst [lindex [get_lib_cells */$master] 0]
}

proc hold_swap_mend {corners dont_use max_moves} {
  set start [hold_swap_figures $corners]
  set figures $start
  set moves {}
  set set_aside {}
  while {[llength $moves] < $max_moves} {
    set target {}
    foreach corner $corners {
      foreach end [find_timing_paths -path_delay min -scenes $corner -sort_by_slack -group_path_count 50 \
                     -endpoint_path_count 1 -slack_max -0.001] {
        if {![dict exists $set_aside [get_full_name [$end pin]]] &&
            ($target eq {} || [$end slack] < [$target slack])} {
          set target $end
        }
      }
    }
    if {$target eq {}} {
      break
    }
    set target_pin [get_full_name [$target pin]]
    set target_slack [$target slack]
    set best {}
    set best_miss [dict get $figures miss]
    foreach move [hold_swap_candidates $target $corners $dont_use] {
      lassign $move inst new side
      set old [get_property $inst ref_name]
      hold_swap_to $inst $new
      set trial [hold_swap_figures $corners]
      hold_swap_to $inst $old
      set setup_kept 1
      foreach corner $corners {
        if {[dict get $trial setup_$corner] < min([dict get $start setup_$corner], 0.0) - 1e-15} {
          set setup_kept 0
        }
      }
      if {$setup_kept && [dict get $trial miss] > $best_miss + 0.01e-12} {
        set best [list $inst $old $new $side $trial]
        set best_miss [dict get $trial miss]
      }
    }
    if {$best eq {}} {
      puts "hold swap: no move helps $target_pin ([hold_swap_ps $target_slack] ps), set aside"
      dict set set_aside $target_pin 1
      continue
    }
    lassign $best inst old new side trial
    hold_swap_to $inst $new
    set figures $trial
    set db_inst [sta::sta_to_db_inst $inst]
    if {[hold_swap_footprint [[ord::get_db] findMaster $old]] ne [hold_swap_footprint [$db_inst getMaster]]} {
      utl::error FLW 1220 "[get_full_name $inst] did not keep its footprint in the swap to $new"
    }
    lappend moves [list [get_full_name $inst] $old $new $side]
    set text {}
    foreach corner $corners {
      lappend text "$corner hold [hold_swap_ps [dict get $figures hold_$corner]] setup [hold_swap_ps [dict get $figures setup_$corner]]"
    }
    puts "hold swap: [get_full_name $inst] $old -> $new ($side) for $target_pin at\
      [hold_swap_ps $target_slack] ps: [join $text {, }] ps"
  }
  puts "hold swap: [llength $moves] cells swapped, [dict size $set_aside] endpoints set aside"
  return $moves
}
