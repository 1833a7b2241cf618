# WIRE DECODE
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
        utl::error FLW 1200 "wire of [[$wire getNet] getName] holds opcode $opcode, which the splice does not carry"
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $ops
}

# WIRE ENCODE
# The routed wire of a net in another database is written into the net of
# the same name in block, and decoded again to compare. Returns the count
# of operations.
proc splice_wire {source block} {
  set name [[$source getNet] getName]
  set tech [[$block getDataBase] getTech]
  for {set index 0} {$index < [$source length]} {incr index} {
    if {([$source getOpcode $index] & 0x1f) in {16 17} && [$source getData $index] != 0} {
      utl::error FLW 1201 "net $name was routed with a mask colour, which the splice does not carry"
    }
  }
  set ops [wire_ops $source]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1202 "routed net $name is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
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
          utl::error FLW 1203 "the route of $name uses via $arguments, which the design does not hold"
        }
        dict set ids $position [odb::dbWireEncoder_addVia $encoder $via]
      }
      rect {
        odb::dbWireEncoder_addRect $encoder {*}$arguments
      }
    }
  }
  odb::dbWireEncoder_end $encoder
  odb::delete_dbWireEncoder $encoder
  if {[wire_ops $wire] ne $ops} {
    utl::error FLW 1204 "the wire of $name differs from its route after the splice"
  }
  return [llength $ops]
}

# ROUTER MARKERS
# A report of the router's check, read as a list of markers. Each is its
# type, its sorted sources as the report spells them, its layer and its box
# in um.
proc router_markers {report} {
  if {![file readable $report]} {
    utl::error FLW 1205 "the router's check wrote no report $report"
  }
  set markers {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set marker [list $type]
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      lappend marker [lsort [regexp -all -inline {\S+} $sources]]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list {*}$marker $layer $x1 $y1 $x2 $y2]
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 1206 "unread line in $report: $line"
    }
  }
  close $stream
  return $markers
}

# CONNECTIVITY
# Shapes connect where they overlap or abut on one layer. Returns the pins
# and ports of net that lie outside its largest connected group.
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
  foreach bterm [$net getBTerms] {
    dict set pins [$bterm getName] $node
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $node]
      }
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

# UNCHANGED WIRES
# Every net of the database at before_path that is not in routed (a dict)
# must have the same wire in block, operand by operand. Returns the count
# of nets compared and the differences found.
proc changed_wires {before_path block routed} {
  set before_db [odb::dbDatabase_create]
  odb::read_db $before_db $before_path
  set faults {}
  set compared 0
  foreach net [[[$before_db getChip] getBlock] getNets] {
    set name [$net getName]
    if {[dict exists $routed $name]} {
      continue
    }
    set other [$block findNet $name]
    if {$other eq "NULL"} {
      if {[$net getWire] ne "NULL"} {
        lappend faults "routed net $name is gone"
      }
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
    incr compared
  }
  odb::dbDatabase_destroy $before_db
  return [list $compared $faults]
}

# The net that a marker's source names. The report escapes brackets and
# slashes that the database may hold without the escapes.
proc marker_net {block source} {
  if {![string match net:* $source]} {
    return NULL
  }
  set name [string range $source 4 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}
