# SPARE CELLS
# A metal-only change after release needs cells in the base layers. Groups
# of common gates, a buffer and a flop are spread on a grid over the free
# core once global placement has settled, each group's inputs held low by a
# tie cell of its own. The gates and ties are dont_touch so that repair
# leaves them alone. The flop is left free, because a dont_touch flop stops
# the tree builder (ODB-0370); its clock pin is tied low, so the tree never
# sees it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set spare_kinds {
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
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set columns 10
set rows    8

# Grid points that fall inside an SRAM or its halo get no group.
proc in_keepout {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    if {$x >= [$box xMin] - [$halo xMin] && $x <= [$box xMax] + [$halo xMax] &&
        $y >= [$box yMin] - [$halo yMin] && $y <= [$box yMax] + [$halo yMax]} {
      return 1
    }
  }
  return 0
}

set groups 0
set cells  0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
    if {[in_keepout $x $y]} {
      continue
    }

    set prefix spare_${row}_${column}
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    incr cells

    set offset [[$tie getMaster] getWidth]
    foreach {kind master_name} $spare_kinds {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 960 "spare cell master $master_name not found"
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $low
        }
      }
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      set offset [expr {$offset + [$master getWidth]}]
      incr cells
    }
    incr groups
  }
}

# Every input of every spare must be tied.
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 962 "[$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# The spares' supply pins are tied with every other late cell's at the end
# of placement (place_done.tcl).
utl::info FLW 961 "Placed $groups spare groups, $cells cells."
