# LAYER ADJUSTMENTS FOR GLOBAL ROUTE
# Placement keeps the platform's flat 0.25 from the floorplan, which the
# database holds. Global route alone reserves more of the lower layers,
# because every cell pin is reached from M2: the detailed router's first
# pass on the committed flow found 59% of its violations on M2, 24% on M3
# and 12% on M4, while global route had left M5 at 12% use and M7 at 1%.
# With these figures global route's M2 demand fell by a fifth and setup at
# global route did not worsen (run record "Committed flow routed", global
# route trials). Adjustments of 0.55 on M2 and 0.4 on M3 made global route
# stop with GRT-0228 after its timing repair.
foreach {layer adjustment} {M2 0.45 M3 0.35 M4 0.25 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
