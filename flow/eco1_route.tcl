# SCRATCH DESIGN
# The patched design comes in as DEF. Read from the .odb, it keeps the
# routed database's guides of the held nets, on which the detailed router
# stops (DRT-0218, guide not connected to design).
foreach name {ECO1_ROUTE_DEF ECO1_ROUTE_NETS ECO1_ROUTE_ODB ECO1_ROUTE_DRC TECH_LEF SC_LEF
              ADDITIONAL_LEFS FASTROUTE_TCL MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1120 "$name is not set"
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO1_ROUTE_DEF)
set block [ord::get_db_block]

set routed {}
foreach name $::env(ECO1_ROUTE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1121 "net $name of the patch is not in the DEF"
  }
  if {[$net getWire] ne "NULL" || [$net isSpecial]} {
    utl::error FLW 1122 "net $name of the patch still has wires"
  }
  dict set routed $name 1
}

# HELD NETS
# Every other net keeps its shapes as special wiring, which neither router
# rips up or routes again.
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set paths [odb::new_dbWirePathItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
      while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr held_shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco1 route: $held nets held as special wiring ($held_shapes shapes), [dict size $routed] nets to route"

# KEEPOUTS
# Where an earlier round's wires broke a rule against a held net, which the
# router does not check against special wiring, the spot is blocked on its
# layer.
set keepouts [expr {[info exists ::env(ECO1_ROUTE_KEEPOUT)] ? $::env(ECO1_ROUTE_KEEPOUT) : {}}]
foreach keepout $keepouts {
  lassign $keepout layer x1 y1 x2 y2
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2
}
puts "eco1 route: [llength $keepouts] keepouts"

# ROUTE
source $::env(FASTROUTE_TCL)
global_route -verbose
detailed_route -output_drc $::env(ECO1_ROUTE_DRC) -droute_end_iter 64 -verbose 1

# VIOLATIONS
# Counted from the router's own report, which lists every marker left in the
# windows that it worked on, held shapes included.
if {![file readable $::env(ECO1_ROUTE_DRC)]} {
  utl::error FLW 1123 "the detailed router wrote no report $::env(ECO1_ROUTE_DRC)"
}
set stream [open $::env(ECO1_ROUTE_DRC)]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set antenna_nets [check_antennas]
puts "eco1 route: $violations router violations, $antenna_nets nets with antenna violations"
if {$violations > 0 || $antenna_nets > 0} {
  utl::error FLW 1124 "the route of the patch left $violations violations and $antenna_nets nets with antenna violations"
}

# ROUTED NETS
foreach net [$block getNets] {
  set routed_net [dict exists $routed [$net getName]]
  if {!$routed_net && [$net getWire] ne "NULL"} {
    utl::error FLW 1125 "held net [$net getName] came out of the route with a wire"
  }
  if {$routed_net && [$net getWire] eq "NULL"} {
    utl::error FLW 1126 "net [$net getName] of the patch was not routed"
  }
}
write_db $::env(ECO1_ROUTE_ODB)
