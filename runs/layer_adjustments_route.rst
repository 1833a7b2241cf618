Layer adjustments routed
========================

``make eco`` at commit 478e135 ran the committed flow on from the main build
cache, whose stages up to global route had been built by the same files
(run record "Committed flow routed", the main build's global route at
-31.5 ps, TNS -456 ps). This is the first detailed route with global
route's layer adjustments (flow/pre_grt.tcl: M2 0.45, M3 0.35, M4 0.25, M5
to M7 0.15) and with the useful skew step's port path rule for the scan
chain ends.

Repeat of the front end from an empty folder
--------------------------------------------

Beside the route, ``make grt`` ran in a clean clone of commit 478e135 with
an empty build folder (synthesis to global route, the Makefile's thread
counts). Its results against the main build cache:

- 3_place.odb and 4_cts.odb are byte for byte the same (md5sum).
- 5_1_grt.odb differs. The two global route logs are the same line for line
  apart from paths and run times, but the global router's counts differ
  slightly: 20,433 vias against 20,397, 614,829 um of wire against 614,826,
  and setup -31.6 ps (TNS -457.0 ps) against -31.5 ps (TNS -456.2 ps), FF
  hold +9.72 ps against +9.70 ps. This is the same spread as the trial of
  run record "Committed flow routed", so global route is not exactly
  repeatable at a fixed thread count, and a build from an empty folder
  starts its detailed route from a slightly different database.

The clone's global route took 25 min 41 s, 17 min of it in repair_timing.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.        Number of violations = 14671    00:18:49
   [INFO DRT-0195] Start 1st optimization iteration.        Number of violations = 2425     00:29:15
   [INFO DRT-0195] Start 2nd optimization iteration.        Number of violations = 1648     00:24:44
   [INFO DRT-0195] Start 3rd optimization iteration.        Number of violations = 76       00:17:06
   [INFO DRT-0195] Start 4th guides tiles iteration.        Number of violations = 9        00:30:04
   [INFO DRT-0195] Start 5th guides tiles iteration.        Number of violations = 6        00:06:36
   [INFO DRT-0195] Start 6th stubborn tiles iteration.      Number of violations = 0        00:25:52
   [INFO DRT-0267] cpu time = 16:50:04, elapsed time = 02:32:29, memory = 26128.27 (MB), peak = 30315.33 (MB)
   route: done in 9349 s

(The pass lines are condensed from the log; the counts and times are the
router's.) Against the route without the adjustments (run record
"Committed flow routed": 18,985, 3,424, 2,518, 143, 42, 11, 2, 2, 0 in
2 h 5 min), the first pass found 23% fewer violations and the fourth 47%
fewer, so the adjustments did what they were set for on the crowded
layers. The route as a whole took 27 minutes longer, however:

- The first two passes ran beside the front end repeat above on the same
  fifteen cores, and took 18 min 49 s and 29 min 15 s against 14 min 45 s
  and 23 min 54 s.
- The fifth pass, on the last nine violations, took 30 minutes with 34
  minutes of processor time, that is on about one thread, and the
  stubborn tiles pass 26 minutes on about twelve. These last passes work
  on a few regions whatever the count, and took 62 minutes together
  against 48 before.

Whether the adjustments shorten the route as a whole is therefore not
shown: the earlier passes gained, and the last few regions cost more.

Finish
------

The flow's report of 6_final (flow/final_corners.tcl, each corner with its
own parasitics):

.. code-block:: text

   finish slow: setup WNS -19.5 ps TNS -85 ps, hold WNS 13.3 ps TNS 0 ps
   finish fast: setup WNS 199.6 ps TNS 0 ps, hold WNS -0.3 ps TNS -1 ps
   Design area 14165 um^2 59% utilization.

Setup came from -31.5 ps at global route to -19.5 ps, the same worst slack
as the route without the adjustments (-19.6 ps), with a quarter of its TNS
(-85 ps against -300 ps).

Sign-off of 6_final
-------------------

``signoff run signoff/rtu.toml -D final=6_final -j 4`` at commit 478e135,
not recorded, on four threads beside the ECO stage, gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 553 s
   OPEN  slack        36 of 39 items passed, 556 s
         fail setup/func/SS: -0.019542 ns (at least 0), u_row/partial[182]$_DFF_P_/QN to u_transpose/places[3].entries[2].value[14]$_DFF_P_/D; 17 of 18040 endpoints miss, by 0.08492 ns in all
         fail hold/func/FF: -0.000274 ns (at least 0), u_col/second_sum[100]$_DFF_P_/QN to u_col/coef_abs[54]$_DFF_P_/SI; 3 of 12289 endpoints miss, by 0.000571 ns in all
         fail hold/shift/FF: -0.000274 ns (at least 0), ... 3 of 12278 endpoints miss, by 0.000571 ns in all
   FAIL  rtl          7 of 8 items passed, 664 s
         fail pending/*: nothing fails under the pending row rtu:rtl: remove the row
   PASS  gatesim      24 of 24 items passed, 1465 s
   PASS  clocks       16 of 16 items passed, 1483 s
   PASS  drc          3 of 3 items passed, 1637 s
   FAIL  record       16 of 17 items passed, 0 s
         fail excepted_endpoints: 11600, recorded as 11590 (within 0.02)
   SIGNOFF FAIL rtu (not signed off): 26 passed; failed: rtl, record; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

- Clocks pass. The port path rule kept every scan chain end inside its
  window, and the clock pin of u_pass/pass_out_valid is under the slew
  limit at TT in this tree. The useful skew step of the route without the
  rule had failed both (run record "Committed flow routed").
- Electrical passes: the 41 scan-enable pins over the slew limit there are
  under it here, so the layer adjustments or the new placement of the tree
  removed the misses (Design review, H3).
- Setup at SS: -19.5 ps on 17 endpoints, TNS -85 ps, again from the row
  pass into a transpose entry.
- Hold at FF misses by 0.27, 0.23 and 0.06 ps on three scan hops (SI pins
  of u_col/coef_abs[54], u_transpose/column_index[1]'s clone 21 and
  u_transpose/places[3].entries[7].value[11]); the flow's hold margin of
  10 ps above the 8 ps uncertainty, set at the tree and global route, was
  used up by detailed routing on these three.
- The rtl check's only failing item is the pending row: the row was then
  removed, since the check passes on this database.

The pending row rtu:rtl was removed and the slack row rewritten for this
database, and ``signoff run signoff/rtu.toml -D final=6_final -j 4
--record`` renewed runs/signoff.csv:

.. code-block:: text

   SIGNOFF OPEN rtu (not signed off): 27 passed; open: slack

(Only the summary line of that run is quoted here; its figures are the
ones in runs/signoff.csv.) The slack items that failed were the same three
as above, with the same figures.

This 6_final is the design of record from then on. The ECO database of
the second floorplan, the design of record before it, had two open checks
(rtl and slack); this one has slack only, with 2.3 ps less setup miss and
a seventh of the TNS.

ECO stage
---------

.. code-block:: text

   eco: repairing slow setup -19.5 ps, fast hold -0.3 ps, 2 clock pins over 60 um from their driver
   eco: after clock pin buffer u_pass/pass_out_valid$_DFF_P_/CLK (81.5 um): slow setup -19.5 ps, slow hold 13.3 ps, fast setup 187.2 ps, fast hold -0.3 ps
   eco: after setup by sizing: slow setup -6.7 ps, slow hold 13.3 ps, fast setup 187.2 ps, fast hold -0.8 ps
   eco: after setup: slow setup 2.5 ps, slow hold 13.3 ps, fast setup 187.2 ps, fast hold -0.8 ps
   [INFO RSZ-0032] Inserted 95 hold buffers.
   eco: after hold: slow setup 2.5 ps, slow hold 17.7 ps, fast setup 187.2 ps, fast hold 10.0 ps
   [INFO FLW-0978] setup TNS at SS (ps)            -84.9            0.0
   eco: 340 cells added, changed or removed, 322 nets changed, wires destroyed on 212 (5 clock nets: ...)
   [ERROR DRT-1231] Pin u_pass/pass_out_data\[175\]$_DFF_P_/SE does not have access point
   eco: DRT-1231 on u_pass/pass_out_data\[175\]$_DFF_P_/SE
   eco: wires of all 57483 routed nets destroyed, routing again along the guides

On its own estimates from the extracted 6_final, the ECO's repairs met
setup at SS (+2.5 ps, TNS 0) and FF hold (+10.0 ps). Its incremental route
stopped with DRT-1231 2 min 53 s into the first pass, on the same pin as
in the ECO of the route without the adjustments, the scan-enable pin of
u_pass/pass_out_data[175], on net15735, which the ECO had not changed.
The stage then destroyed every routed net's wires and routed all of them
again along their guides, as flow/eco.tcl has done since commit 66cc8b5.
Its first pass found 14,788 violations in 20 min 25 s.

Its second pass found 2,447. The working session then ended and the
machine that ran the reroute was shut down with it, before the reroute
finished; nothing after the second pass's line was read. No 7_eco was written, and the 6_final above stays the design of
record. The build cache was lost with the machine; the next run of the
flow rebuilds every stage from the committed files.
