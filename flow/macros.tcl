# SRAM STACKS
# Side 0 stands at the west edge, mirrored so that its pins face east, and
# side 1 at the east edge with its pins facing west. In each stack bank 0 is
# on top, flush with the core's top edge, and bank 1 stands below it with a
# channel of both macros' halos between them. Abutted, the pin wires at one
# macro's edge had no spacing to the next macro's pins and obstruction.
# place_macro snaps each macro so that its M4 pins lie on tracks (y on a
# 0.048 um grid); the core height is chosen so that this snap is a no-op.
set block [ord::get_db_block]
set core  [$block getCoreArea]

proc sram {side bank} {
  set name u_buffer/u_sram_s${side}_b${bank}/u_macro
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 910 "SRAM $name not found"
  }
  return $inst
}

set macro_width  [[[sram 0 0] getMaster] getWidth]
set macro_height [[[sram 0 0] getMaster] getHeight]

set channel [expr {2 * round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
set upper_y [expr {[$core yMax] - $macro_height}]
set lower_y [expr {$upper_y - $channel - $macro_height}]
set west_x  [$core xMin]
set east_x  [expr {[$core xMax] - $macro_width}]

foreach {side x orientation} [list 0 $west_x MY 1 $east_x R0] {
  foreach {bank y} [list 0 $upper_y 1 $lower_y] {
    set inst [sram $side $bank]
    place_macro -macro_name [$inst getName] -orientation $orientation \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# HALOS
# The rows are cut around each macro by the tap step (MACRO_ROWS_HALO_X/Y);
# the same margin is recorded on the instances so that the floorplan check
# and the placer see it.
# ORFS sources this file inside its own procedure, where halo_x and halo_y
# are taken, so the margins here go by other names.
set margin_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set margin_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $margin_x $margin_y $margin_x $margin_y
  }
}
