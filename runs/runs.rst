Runs
====

Every run of the flow that decided something. Timing is at SS with 5% OCV and
the specification's uncertainties. Up to detailed placement the clocks are
ideal and hold is not judged; from the clock tree on they are propagated, and
hold is the worse of SS and FF.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - first placement
     - working tree at 3f4df8f
     - detailed placement
     - -237.2
     - -34504
     - not judged
     - not routed
     - not routed
     - 13365 um2, 56%
   * - setup repair after resizing
     - working tree at 3f4df8f, flow 552dd7a
     - detailed placement
     - -52.5
     - -3085
     - not judged
     - not routed
     - not routed
     - 13449 um2, 56%
   * - narrower trees
     - e5bcd84
     - detailed placement
     - -6.9
     - -80
     - not judged
     - 0 (trial global route)
     - not routed
     - 13376 um2, 56%
   * - design of record
     - cdb457a, clean checkout (the CI run)
     - detailed placement
     - -2.7
     - -87
     - not judged
     - not routed
     - not routed
     - 13359 um2, 56%, 51,980 cells
   * - area script trial
     - e5bcd84 with ABC_AREA = 1
     - detailed placement
     - 0.0
     - 0
     - not judged
     - not routed
     - not routed
     - 68,076 cells, SLVT 37.5%
   * - clock tree with the SRAMs ahead
     - 42b96d5, flow 7a08f0b
     - clock tree, after repair
     - -45.6
     - -1868
     - +17.6 (FF)
     - not routed
     - not routed
     - 14356 um2, 60%
   * - global route of that tree
     - 42b96d5, flow 7a08f0b
     - global route, after repair
     - -74.5
     - -5231
     - +19.1 (FF)
     - 0
     - not routed
     - 14398 um2, 60%
   * - detailed route of that tree
     - 42b96d5, flow 7a08f0b
     - detailed route, stopped after its first iteration
     - not timed
     - not timed
     - not timed
     - 0
     - 19,039 markers after the first iteration
     - 14398 um2, 60%
   * - first full pass, finished database
     - 810885f from an empty build folder (RTL 12f72e2)
     - finish (GDS); ECO stopped
     - -38.3
     - -1051
     - +8.2 ps at FF, +11.4 ps at sign-off
     - 0
     - 2 M4 spacing from the router; sign-off DRC sample clean
     - 14179 um2, 60%
   * - second build, finished database
     - 5a22cf7 from an empty build folder; judged by make signoff at 869dca8
     - finish (GDS), views, sign-off
     - -38.3
     - -1051
     - +8.2 ps at FF, +11.4 ps at sign-off
     - 0
     - as the first full pass
     - 14179 um2, 60%
   * - ECO of that database
     - 869dca8
     - 7_eco, not used
     - -44.5
     - -1453
     - -4.9 ps at FF
     - 0
     - 886 router violations
     - not read
   * - reworked ECO of that database (runs/eco_rework.rst)
     - 3c77295 on a scratch copy, four threads
     - 7_eco detailed route, killed for memory in its third pass
     - -2.3 after the repairs, not routed
     - -2.3 after the repairs, not routed
     - +15.0 ps at FF after the repairs
     - 0
     - 845 after the second pass
     - not read
   * - second floorplan, gated branches to the registers' mean (runs/second_floorplan.rst)
     - 3ef16dd and fa94e91
     - global route; detailed route stopped by the kernel for memory
     - -56.4
     - -3557
     - +10.0 ps at FF
     - 0
     - not routed
     - not read
   * - second floorplan, gated branches to the ungated registers (runs/second_floorplan.rst)
     - 93a1217
     - 6_final, signed off in part (runs/second_floorplan.rst)
     - -24.4
     - -643
     - +4.3 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - not read
   * - ECO of that database (runs/eco_second_floorplan.rst), the design of record until commit 478e135's route
     - ECO of f4273dc on 93a1217's 6_final
     - 7_eco, signed off in part: SIGNOFF OPEN, open rtl and slack
     - -21.8
     - -286
     - +10.0 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass; IR drop 1.25% and 1.26%
     - 14144 um2 with the SRAMs, 59.6%
   * - useful skew, first trial (runs/useful_skew.rst)
     - 2c25e53 from 93a1217's placement, four threads
     - global route
     - -28.0
     - -591
     - +9.0 ps at FF
     - 0
     - not routed
     - 14191 um2, 60%
   * - useful skew as committed, with the cloning and supply fixes (runs/useful_skew.rst)
     - placement of 66b9b57, tree and global route of 65eae2e, four threads
     - global route
     - -29.9
     - -558
     - +5.3 ps at FF
     - 0
     - not routed
     - 14178 um2, 59%
   * - useful skew with the hold mends (runs/useful_skew.rst)
     - placement of 66b9b57, tree and global route of 3f7726f, four threads
     - global route
     - -33.3
     - -728
     - +2.6 ps at FF
     - 0
     - not routed
     - 14189 um2, 60%
   * - committed flow routed (runs/committed_flow_route.rst)
     - dddda46 from the build cache of ed55a24's global route, fourteen threads
     - finish (6_final), sign-off without --record
     - -19.6
     - -304
     - +0.6 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass; clocks and electrical fail
     - 14189 um2, 60%
   * - its ECO stage (runs/committed_flow_route.rst)
     - dddda46
     - stopped in detailed route (DRT-1231, three times)
     - -2.4 on the repair's estimates
     - not routed
     - +10.0 ps at FF on estimates
     - 0
     - no database written
     - not written
   * - global route trial: layer adjustments 0.45, 0.35, 0.25, 0.15 (runs/committed_flow_route.rst)
     - ed55a24's tree stage with flow/pre_grt.tcl
     - global route
     - -30.8
     - -607
     - +2.7 ps at FF
     - 0
     - not routed
     - not read
   * - global route trial: the port path rule with those adjustments, as committed (runs/committed_flow_route.rst)
     - ed55a24 with the committed flow/clock_balance.tcl and flow/pre_grt.tcl
     - global route
     - -31.6
     - -457
     - +9.7 ps at FF
     - 0
     - not routed
     - not read
   * - front end repeated from an empty folder (runs/layer_adjustments_route.rst)
     - clean clone of 478e135, Makefile thread counts
     - global route
     - -31.6
     - -457
     - +9.7 ps at FF
     - 0
     - not routed
     - not read
   * - layer adjustments routed (runs/layer_adjustments_route.rst), the design of record until the rebuild
     - 478e135 from the build cache of its global route (-31.5 ps), fourteen threads
     - finish (6_final), SIGNOFF OPEN, open slack, recorded
     - -19.5
     - -85
     - -0.3 ps at FF on 3 scan hops
     - 0
     - 0 router violations; DRC and LVS pass; IR drop 1.27% and 1.25%
     - 14165 um2, 59%
   * - its ECO stage (runs/layer_adjustments_route.rst)
     - 478e135
     - stopped by the end of the working session during the full reroute; no 7_eco
     - +2.5 on the repair's estimates
     - 0 on the repair's estimates
     - +10.0 ps at FF on estimates
     - 0
     - not routed
     - not read
   * - rebuild from an empty folder (runs/rebuild_release.rst)
     - f87531d, empty build folder, Makefile thread counts; judged by ``make signoff FINAL=6_final`` in a clean clone
     - finish (6_final), SIGNOFF OPEN, open slack
     - -20.2
     - -109
     - +0.07 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass; IR drop 1.27% and 1.26%
     - 14165 um2, 59%
   * - release 1.0: its ECO stage and ``make signoff`` (runs/rebuild_release.rst)
     - f87531d, clean clone on the rebuild's flow folder
     - ECO (7_eco), SIGNOFF OPEN, open slack, recorded
     - -6.4
     - -26.3
     - +8.9 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass; IR drop 1.27% and 1.26%
     - 7888 um2 of cells, 59.5%
   * - threshold swap, first release run (runs/threshold_swap.rst)
     - 0dfb18c, clean clone on the same flow folder
     - swap (8_swap), SIGNOFF PASS; the wrapper misread the verdict line
     - +2.1
     - 0
     - +8.9 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass; IR drop 1.27% and 1.26%
     - 7888 um2 of cells, 59.5%
   * - release 1.1: ``make signoff`` (runs/threshold_swap.rst)
     - 6235e38, clean clone on the same flow folder
     - swap (8_swap), SIGNOFF PASS, recorded
     - +2.1
     - 0
     - +8.9 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass; IR drop 1.27% and 1.26%
     - 7888 um2 of cells, 59.5%
   * - ECO 1 stage (runs/eco1.rst)
     - working tree at 7957d7e with the final mapping
     - ECO 1 (9_eco1), stage's own timing only
     - +2.05
     - 0
     - +8.94 ps at FF
     - 0
     - 0 router violations, no marker added to 8_swap's in the patch's area after 3 rounds
     - 7888 um2 of cells, 59.5%
   * - release 1.1 again: ``make signoff`` (runs/eco1.rst)
     - a33e0ba, clean clone on the same flow folder
     - swap (8_swap), SIGNOFF PASS, checked against the record
     - +2.1
     - 0
     - +8.9 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass; IR drop 1.27% and 1.26%
     - 7888 um2 of cells, 59.5%
   * - release 1.2: ``make signoff-eco1`` (runs/eco1.rst), the design of record
     - a33e0ba, clean clone on the same flow folder
     - ECO 1 (9_eco1), SIGNOFF PASS at rtu_eco1, recorded
     - +2.1
     - 0
     - +8.9 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass; IR drop 1.27% and 1.26%; 0 cells added, moved or resized, 15 nets rerouted
     - 7888 um2 of cells, 59.5%
   * - release 1.1's placed database at 800 ps (runs/grade_planning.rst)
     - release 1.1's 3_place, the grade's constraints
     - detailed placement, timed again
     - -93.9
     - -64868
     - not judged
     - not routed
     - not routed
     - release 1.1's
   * - release 1.2's RTL built at 800 ps (runs/grade_planning.rst)
     - b1d600b, GRADE=1250 with rtl_1250/ empty
     - tree; global route stopped by hand
     - -79.9 after the tree
     - -14487
     - +21.0 ps at SS, -0.4 ps at FF
     - not routed
     - not routed
     - 13706 um2, 58% placed
   * - grade, first integrated placement (runs/grade_rtl.rst)
     - 8e4a68c, GRADE=1250
     - detailed placement
     - +8.7
     - 0
     - not judged
     - not routed
     - not routed
     - 13910 um2, 58.4%
   * - grade, first placement's tree and global route (runs/grade_rtl.rst)
     - 5407bbc, GRADE=1250
     - global route
     - +0.2
     - 0
     - +17.4 ps at SS, +10.0 ps at FF
     - 0
     - not routed
     - 13910 um2 placed
   * - grade, column side cut again (runs/grade_rtl.rst)
     - ce184d9 (placed in a work folder of its own)
     - detailed placement
     - +46 on the stage table's paths; whole design not timed
     - not timed
     - not judged
     - not routed
     - not routed
     - 14161 um2, 59.4%
   * - grade, first route (runs/grade_route.rst)
     - 8e4a68c RTL, stages at 5407bbc, GRADE=1250
     - finish (6_final)
     - -30.6
     - -87
     - +23.5 ps at SS, +1.6 ps at FF
     - 0
     - 0 router violations
     - 14729 um2, 62%
   * - grade, second placement (runs/grade_route.rst)
     - ce184d9 RTL, GRADE=1250
     - detailed placement
     - +45.8 (whole design, ideal clocks)
     - 0
     - not judged
     - not routed
     - not routed
     - 14161 um2, 59.4%
   * - grade, second route (runs/grade_route.rst)
     - ce184d9 RTL, stages at c7efc93, GRADE=1250
     - finish (6_final)
     - +13.8 in the flow's report; -2.5 at sign-off (a port path)
     - 0 (flow); -2.5 (sign-off)
     - +15.2 ps at SS, +4.0 ps at FF
     - 0 at global route
     - 0 router violations
     - 14977 um2, 63%
   * - grade ECO stage, first run without hold mends (runs/grade_route.rst)
     - 6_final of the second route, flow/eco_1250.tcl
     - ECO, rejected by its verdict (FLW-1211)
     - +1.3 (stage's own timing)
     - 0
     - +14.6 ps at SS, -1.3 ps at FF
     - 0
     - 0 router violations
     - not read
   * - grade ECO stage with hold mends (runs/grade_route.rst)
     - 5a430fa, GRADE=1250
     - ECO (7_eco), stage's own timing
     - +1.3
     - 0
     - +14.6 ps at SS, +2.0 ps at FF
     - 0
     - 0 router violations
     - not read
   * - grade swap at 2 ps and sign-off (runs/grade_route.rst)
     - 257f815, clean clone on the grade's flow folder
     - swap (8_swap), SIGNOFF FAIL, one port path
     - -0.4
     - -0.4
     - +2.0 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass; IR drop 1.35% and 1.41%
     - 8698 um2 of cells, 62.9%
   * - release 1.3: grade swap at 5 ps and ``make signoff-1250`` (runs/grade_route.rst)
     - 119d1e4, clean clone on the grade's flow folder; again at 968e68f
     - swap (8_swap), SIGNOFF PASS at rtu_1250, recorded
     - +7.8
     - 0
     - +2.0 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass; IR drop 1.35% and 1.41%
     - 8698 um2 of cells, 62.9%
   * - releases 1.1, 1.2 and 1.3 from one commit (runs/releases.rst)
     - 865dbd6, three clean clones on the cached flow folders
     - 8_swap, 9_eco1 and the grade's 8_swap, SIGNOFF PASS at rtu, rtu_eco1 and rtu_1250, lock not compared
     - +2.1, +2.1, +7.8
     - 0
     - +8.9, +8.9 and +2.0 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - as their release runs
   * - releases 1.1, 1.2 and 1.3 again, beside the main checkout (runs/releases.rst)
     - 69d00ad, three clean clones on the cached flow folders
     - 8_swap, 9_eco1 and the grade's 8_swap, SIGNOFF PASS at rtu, rtu_eco1 and rtu_1250, lock compared
     - +2.1, +2.1, +7.8
     - 0
     - +8.9, +8.9 and +2.0 ps at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - as their release runs
   * - the grade from an empty folder, and ``signoff run signoff/rtu_1250.toml`` with no ``-D`` (runs/releases.rst)
     - 99e5bcd, ``make swap GRADE=1250`` in the main checkout; the sign-off at db8db24
     - swap (8_swap), SIGNOFF FAIL at rtu_1250 on hold at FF alone
     - +9.0
     - 0
     - -0.009 ps at FF, one endpoint
     - 0
     - 0 router violations; DRC and LVS pass
     - 8698 um2 of cells

Records
-------

.. list-table::
   :header-rows: 1

   * - Record
     - Runs
     - Pictures and excerpts
   * - place_setup_repair.rst, place_area_script.rst
     - the first placement, its setup repair, and the synthesis script trial
     -
   * - own_checks.rst
     - each of the project's own checks failing on a bad input
     -
   * - cts_route.rst, full_pass.rst
     - the clock tree, the routing stages, and the first build to GDS (810885f) with its sign-off
     - layout_routed.png
   * - eco_pass.rst, handoff_views.rst, eco_rework.rst
     - the second build from an empty folder, its ECO stage and ``make signoff FINAL=6_final``, the views of eb26ae6's 6_final, and the ECO on extracted parasitics
     -
   * - second_floorplan.rst, eco_second_floorplan.rst, rtl_check.rst
     - the second floorplan through route, the row pass re-cut trial, its ECO and sign-off, and the rtl check's cloning fix
     - layout_eco.png, layout_second_floorplan.png
   * - useful_skew.rst, committed_flow_route.rst, layer_adjustments_route.rst
     - the useful skew step, the committed flow's route and ECO stop, and the route with layer adjustments (478e135)
     - layout_committed_flow.png, layout_adjusted.png, stage_table_adjusted.txt, stage_table_eco.txt
   * - rebuild_release.rst
     - the build of f87531d from an empty folder and release 1.0's runs
     - layout_release.png, layout_release_eco.png, stage_table_release_eco.txt, clones_release_eco.txt
   * - threshold_swap.rst
     - the threshold swap and release 1.1's runs (6235e38)
     - layout_release_swap.png, stage_table_release.txt, clones_release.txt
   * - eco1.rst
     - ECO 1 and release 1.2's runs (a33e0ba)
     - layout_release_eco1.png, stage_table_eco1.txt, clones_eco1.txt, view_changes_eco1.txt
   * - grade_planning.rst, grade_rtl.rst
     - the release's RTL at 800 ps, the grade's RTL and placements, and its CI dry runs
     - stage_table_release_800.txt, stage_table_1250_place1.txt, stage_table_1250_place2.txt
   * - grade_route.rst
     - the grade's routes, ECO stages, swap and release 1.3's runs (119d1e4)
     - layout_grade.png, stage_table_1250_release.txt, clones_1250_release.txt
   * - releases.rst
     - every release's sign-off runs, and all three again from one commit
     -

Excerpts
--------

.. list-table::
   :header-rows: 1

   * - File
     - Written by
   * - stage_table.txt, clones.txt, fanout.txt, layout_placed.png
     - .ci/run on the placed design of commit cdb457a, from a clean checkout in 16 minutes
   * - stage_table_adjusted.txt
     - ``make views VIEWS_ONLY=1 FINAL=6_final`` on commit 478e135's 6_final
   * - stage_table_eco.txt
     - ``make views VIEWS_ONLY=1`` on 7_eco at commit ea1e9f7
   * - stage_table_release_eco.txt, clones_release_eco.txt
     - release 1.0's release run on 7_eco at commit f87531d
   * - stage_table_release.txt, clones_release.txt
     - release 1.1's release run on 8_swap at commit 6235e38
   * - stage_table_eco1.txt, clones_eco1.txt, view_changes_eco1.txt
     - release 1.2's release run on 9_eco1 at commit a33e0ba
   * - stage_table_release_800.txt
     - scripts/stage_table.tcl on release 1.1's placed database with STAGE_FLOOR_PS=480 and STAGE_PLANNING_PS=685
   * - stage_table_1250_place1.txt, stage_table_1250_place2.txt
     - ``make stage-table-placed GRADE=1250`` on the grade's first placement, and scripts/stage_table.tcl on the column side's second cut
   * - stage_table_1250_release.txt, clones_1250_release.txt
     - ``make signoff-1250`` on the grade's 8_swap at commit 119d1e4
   * - layout_*.png
     - flow/picture.tcl on the database that the record names (layout_grade.png scaled to 1000 pixels)
