# SCRATCH DESIGN
# The repaired design comes in as DEF. Read from the .odb, it keeps the
# routed database's guides of the held nets, on which the detailed router
# stops (DRT-0218, guide not connected to design).
foreach name {ECO_HELD_DEF ECO_HELD_NETS ECO_HELD_ODB ECO_HELD_DRC TECH_LEF SC_LEF
              ADDITIONAL_LEFS FASTROUTE_TCL MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1220 "$name is not set"
  }
}
set started [clock seconds]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_HELD_DEF)
set block [ord::get_db_block]

set routed {}
set stream [open $::env(ECO_HELD_NETS)]
foreach name [read $stream] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1221 "net $name to route is not in the DEF"
  }
  if {[$net getWire] ne "NULL" || [$net isSpecial]} {
    utl::error FLW 1222 "net $name to route still has wires"
  }
  dict set routed $name 1
}
close $stream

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
puts "eco held route: $held nets held as special wiring ($held_shapes shapes), [dict size $routed] nets to route,\
  [expr {[clock seconds] - $started}] s"

# KEEPOUTS
# Where an earlier round's wires broke a rule against a held net, which the
# router does not check against special wiring, the spot is blocked on its
# layer.
set keepouts [expr {[info exists ::env(ECO_HELD_KEEPOUT)] ? $::env(ECO_HELD_KEEPOUT) : {}}]
foreach keepout $keepouts {
  lassign $keepout layer x1 y1 x2 y2
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2
}
puts "eco held route: [llength $keepouts] keepouts"

# GLOBAL ROUTE
# The held wires take much of the capacity that the global router counts,
# so an overflow (GRT-0116) is taken as it is. The guides then still lead
# every net, and the detailed router and the check in the ECO stage judge
# the result.
source $::env(FASTROUTE_TCL)
if {[catch {global_route -verbose} message]} {
  puts "eco held route: global route stopped ($message), routed again with its congestion allowed"
  global_route -verbose -allow_congestion
}

# DETAILED ROUTE
# A violation against a held wire cannot be ripped up, so the passes after
# the first few only repeat it. The route ends after ECO_HELD_ROUTE_PASSES
# passes (8 unless set), and the ECO stage answers what is left.
set passes [expr {[info exists ::env(ECO_HELD_ROUTE_PASSES)] ? $::env(ECO_HELD_ROUTE_PASSES) : 8}]
set route_started [clock seconds]
detailed_route -output_drc $::env(ECO_HELD_DRC) -droute_end_iter $passes -verbose 1
puts "eco held route: detailed route done in [expr {[clock seconds] - $route_started}] s"

# VIOLATIONS
# Counted from the router's own report, which lists every marker left in the
# windows that it worked on, held shapes included. They are left to the ECO
# stage, which blocks their spots in the next round.
if {![file readable $::env(ECO_HELD_DRC)]} {
  utl::error FLW 1223 "the detailed router wrote no report $::env(ECO_HELD_DRC)"
}
set stream [open $::env(ECO_HELD_DRC)]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set antenna_nets [check_antennas]

# ROUTED NETS
foreach net [$block getNets] {
  set routed_net [dict exists $routed [$net getName]]
  if {!$routed_net && [$net getWire] ne "NULL"} {
    utl::error FLW 1225 "held net [$net getName] came out of the route with a wire"
  }
  if {$routed_net && [$net getWire] eq "NULL"} {
    utl::error FLW 1226 "net [$net getName] was not routed"
  }
}
write_db $::env(ECO_HELD_ODB)
puts "eco held route: result $violations router violations, $antenna_nets antenna nets, [expr {[clock seconds] - $started}] s"
