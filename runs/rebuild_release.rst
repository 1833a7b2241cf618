Rebuild from an empty folder
============================

The machine that held the build cache was replaced, and the cache was lost
with it. ``make finish`` then ran in the main checkout with an empty build
folder, at commit ac15b24 with the ECO change of the next commit (f87531d)
in the working tree, which changes no file that a stage up to the finish
reads: every stage was built from the contents of commit f87531d. Thread
counts are the Makefile's (placement 8, tree and global route 10, route
and finish 14).

Front end
---------

.. code-block:: text

   synth: done in 144 s
   floorplan: done in 91 s
   place: done in 640 s
   tree after repair slow: setup WNS -9.6 ps TNS -73 ps, hold WNS 20.5 ps TNS 0 ps
   tree after repair fast: setup WNS 174.5 ps TNS 0 ps, hold WNS 7.1 ps TNS 0 ps
   cts: done in 839 s
   global route slow: setup WNS -31.6 ps TNS -457 ps, hold WNS 13.9 ps TNS 0 ps
   global route fast: setup WNS 189.9 ps TNS 0 ps, hold WNS 9.7 ps TNS 0 ps
   grt: done in 1128 s

Global route gave the same figures as the repeat of the front end at commit
478e135 (run record "Layer adjustments routed": -31.6 ps, TNS -457.0 ps, FF
hold +9.72 ps). The CI dry run of commit f87531d (``.ci/run`` in a clean
clone with an empty HOME) ran beside the tree and global route and passed
its 10 steps in 15 min 20 s.

Detailed route and finish
-------------------------

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.     Number of violations = 14567   00:14:22
   [INFO DRT-0195] Start 1st optimization iteration.     Number of violations = 2380    00:24:08
   [INFO DRT-0195] Start 2nd optimization iteration.     Number of violations = 1512    00:19:06
   [INFO DRT-0195] Start 3rd optimization iteration.     Number of violations = 176     00:18:29
   [INFO DRT-0195] Start 4th optimization iteration.     Number of violations = 31      00:12:38
   [INFO DRT-0195] Start 5th guides tiles iteration.     Number of violations = 1       00:03:32
   [INFO DRT-0195] Start 6th guides tiles iteration.     Number of violations = 0       00:00:53
   [INFO DRT-0267] cpu time = 09:39:19, elapsed time = 01:33:14, memory = 27441.68 (MB), peak = 31796.85 (MB)
   route: done in 5755 s
   finish slow: setup WNS -20.2 ps TNS -109 ps, hold WNS 15.7 ps TNS 0 ps
   finish fast: setup WNS 199.4 ps TNS 0 ps, hold WNS 0.1 ps TNS 0 ps
   Design area 14165 um^2 59% utilization.
   finish: done in 345 s

(The pass lines are condensed from the log; the counts and times are the
router's.) With nothing else on the machine, detailed route took 1 h 33
min, against 2 h 32 min for the route of commit 478e135, whose first two
passes ran beside another front end; its last passes took 17 minutes
against 62. The counts differ from that route's from the first pass on
(14,567 against 14,671), since global route does not repeat exactly.

Setup at SS came out 0.7 ps worse than that route's 6_final (-20.2 ps
against -19.5 ps, TNS -109 ps against -85 ps), and hold at FF 0.4 ps better
(+0.1 ps against -0.3 ps), on the flow's own report.

Sign-off run on 6_final
-----------------------

``make signoff FINAL=6_final SIGNOFF_ARGS="--record -j 4"`` ran in a clean
clone of commit f87531d whose build folder held only a link to the flow
folder of the build above, so that every stage was kept and the views,
checks and sign-off were written afresh. Its ``--record`` wrote the clone's
runs/signoff.csv, which the release run below superseded. Its summary:

.. code-block:: text

   commit f87531d, results .../build/flow/results/asap7/rtu/base
   PASS  flow          build/signoff_checks/flow.log
   PASS  views         build/signoff_checks/views.log
   FAIL  signoff       SIGNOFF OPEN rtu (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit status 0)
   PASS  floorplan     build/signoff_checks/floorplan.log
   PASS  stage_table   build/signoff_checks/stage_table.log
   PASS  fanout        build/signoff_checks/fanout.log
   PASS  clock_tree    build/signoff_checks/clock_tree.log
   PASS  scan_shift    build/signoff_checks/scan_shift.log
   PASS  vt_mix        build/signoff_checks/vt_mix.log
   PASS  clock_gating  build/signoff_checks/clock_gating.log
   PASS  reset_x       build/signoff_checks/reset_x.log
   PASS  lanes4        build/signoff_checks/lanes4.log
   SIGN-OFF SUMMARY FAIL (1 of 12 steps failed)

The only open item is setup at SS:

.. code-block:: text

   fail  setup/func/SS: -0.020159 ns (at least 0), u_row/partial[182]$_DFF_P_/QN to u_transpose/places[3].entries[2].value[14]$_DFF_P_/D; 18 of 18040 endpoints miss, by 0.109 ns in all

- Hold is met at every corner: +15.7 ps at SS, +6.4 ps at TT and +0.07 ps
  at FF. The three scan hops that missed by up to 0.27 ps at FF in the
  route of commit 478e135 are met in this one, by a margin that a
  different route can take away again (Design review, H4).
- The lock check is not applicable in the clone, because the
  specification's lock folder is not beside it. ``signoff lock`` in the
  main checkout at the same commit gave LOCK PASS (0 of 1 locked files
  missing or changed).
- Every project check passes: floorplan, stage table (seven stages, 724 to
  822 ps, none under the 533 ps floor; stages 3 and 4 at -20 and -10 ps of
  setup slack), fanout, clock tree at SS, TT and FF, the shift of the 12
  chains through the routed netlist (99 s), the Vt mix, clock gating, the
  four-state reset run and the LANES = 4 build.
- Figures beside the slack: 57,264 placed cells, 7,877.9 um2 of cells,
  wire 519,101 um with 594,011 vias, router and DRC violations 0, power
  51.74 mW at TT on the bench's workload (internal 34.35, switching 16.70,
  leakage 0.70, clock network 8.56, SRAMs 12.77), IR drop 1.269% (8.88 mV)
  on VDD and 1.255% (8.79 mV) on VSS, TT clock-pin slew 58.7 ps at
  u_pass/pass_out_valid.

ECO stage with the neighbour nets
---------------------------------

``make signoff SIGNOFF_ARGS="--record -j 8"`` (the default final database,
7_eco) started at the same time as the run above in a second clean clone of
commit f87531d, with the same link to the flow folder, so that its only new
stage was the ECO. Its repairs, on the extracted parasitics of 6_final:

.. code-block:: text

   eco: repairing slow setup -20.2 ps, 2 clock pins over 60 um from their driver
   eco: clock pin buffer u_pass/pass_out_valid$_DFF_P_/CLK (81.5 um)
   eco: clock pin buffer u_weight/blend_row_dst$_DFF_P__clone1/CLK (62.1 um)
   eco: after setup by sizing: slow setup -4.9 ps, slow hold 15.7 ps, fast setup 187.1 ps, fast hold -0.7 ps
   eco: after setup: slow setup 1.8 ps, slow hold 15.7 ps, fast setup 187.1 ps, fast hold -0.7 ps
   [INFO RSZ-0032] Inserted 100 hold buffers.
   eco: after hold: slow setup 1.8 ps, slow hold 17.5 ps, fast setup 187.1 ps, fast hold 10.0 ps
   [INFO FLW-0978] setup WNS at SS (ps)            -20.2            1.8
   [INFO FLW-0978] setup TNS at SS (ps)           -109.0            0.0
   [INFO FLW-0978] hold WNS at FF (ps)               0.1           10.0
   eco: 1263 nets on 1644 signal pins next to 124 placed cells lose their wires; 99 clock pins there keep theirs
   eco: 1671 cells added, changed or removed, 1606 nets changed, wires destroyed on 1487 (6 clock nets: ...)

The ECO added 117 cells (100 hold buffers, 2 clock pin buffers and the
setup repair's buffers), resized or moved 7 and moved a pin on 284
(7_eco_changes.txt). The count in its message also takes in the 1,263
neighbour nets, a fault of the message only (README, Open items).

Its incremental detailed route did not stop with DRT-1231: the first pass
ran to its end (5,367 violations, 20 min 16 s), where the routes of commits
dddda46 and 478e135 had stopped within 3 to 40 minutes. Whether the
neighbour nets are the reason is not shown, since this ECO placed other
cells than those did. The passes then went on:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.     Number of violations = 5367    00:20:16
   [INFO DRT-0195] Start 1st optimization iteration.     Number of violations = 1037    00:20:28
   [INFO DRT-0195] Start 2nd optimization iteration.     Number of violations = 843     00:15:50
   [INFO DRT-0195] Start 3rd optimization iteration.     Number of violations = 36      00:18:59
   [INFO DRT-0195] Start 4th guides tiles iteration.     Number of violations = 4       00:08:43
   [INFO DRT-0195] Start 5th guides tiles iteration.     Number of violations = 4       00:00:00
   [INFO DRT-0195] Start 6th stubborn tiles iteration.   Number of violations = 0       00:07:27
   [INFO DRT-0267] cpu time = 10:37:58, elapsed time = 01:31:47, memory = 29044.82 (MB), peak = 34193.51 (MB)
   eco: detailed route attempt 1 done in 5640 s

The incremental route of 1,487 nets took as long as the route stage's
route of all 57,460 (1 h 32 min against 1 h 33 min), with a higher peak
(34.2 GB against 31.8 GB): each pass walks the whole die whatever the
number of nets without wires, and the first pass left 5,367 violations
where new and kept wires meet. So the ECO is no cheaper than a route stage
on this block, though it no longer routes every net again. The stage then
judged the routed result on its own extraction:

.. code-block:: text

   [INFO FLW-0977] figure                         before          after
   [INFO FLW-0978] setup WNS at SS (ps)            -20.2           -6.4
   [INFO FLW-0978] setup TNS at SS (ps)           -109.0          -26.3
   [INFO FLW-0978] hold WNS at SS (ps)              15.7           20.5
   [INFO FLW-0978] hold WNS at FF (ps)               0.1            8.9
   [INFO FLW-0978] slew misses at SS                   0              0
   [INFO FLW-0978] slew misses at FF                   0              0
   [INFO FLW-0978] capacitance misses at SS            0              0
   [INFO FLW-0978] capacitance misses at FF            0              0
   [INFO FLW-0978] router violations                   0              0

No figure ended worse, so the stage wrote 7_eco. Routing the changed nets
cost 8.2 ps of setup at SS (from +1.8 ps on the repair's estimates to
-6.4 ps) and 1.1 ps of hold at FF (from +10.0 ps to +8.9 ps). This is the first ECO of the committed flow to write a 7_eco.

Release run
-----------

The same ``make signoff`` went on from the ECO to the views, the sign-off
command and the project checks, on 7_eco:

.. code-block:: text

   commit f87531d, results .../build/flow/results/asap7/rtu/base
   PASS  flow          build/signoff_checks/flow.log
   PASS  views         build/signoff_checks/views.log
   FAIL  signoff       SIGNOFF OPEN rtu (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit status 0)
   PASS  floorplan     build/signoff_checks/floorplan.log
   PASS  stage_table   build/signoff_checks/stage_table.log
   PASS  fanout        build/signoff_checks/fanout.log
   PASS  clock_tree    build/signoff_checks/clock_tree.log
   PASS  scan_shift    build/signoff_checks/scan_shift.log
   PASS  vt_mix        build/signoff_checks/vt_mix.log
   PASS  clock_gating  build/signoff_checks/clock_gating.log
   PASS  reset_x       build/signoff_checks/reset_x.log
   PASS  lanes4        build/signoff_checks/lanes4.log
   SIGN-OFF SUMMARY FAIL (1 of 12 steps failed)

   fail  setup/func/SS: -0.006428 ns (at least 0), u_row/partial[602]$_DFF_P_/QN to u_transpose/places[7].entries[3].value[15]$_DFF_P_/D; 9 of 18040 endpoints miss, by 0.02627 ns in all

This run is release 1.0, and its 7_eco the design of record; its
``--record`` wrote runs/signoff.csv. Against the 6_final run above:

- setup at SS -6.4 ps on 9 endpoints (TNS -26.3 ps) against -20.2 ps on 18
  (TNS -109 ps); TT +128.6 ps, FF +187.7 ps;
- hold +20.5 ps at SS, +14.7 ps at TT and +8.9 ps at FF, against +15.7,
  +6.4 and +0.07 ps;
- 57,381 placed cells and 7,887.6 um2 of cells (+117 and +9.8 um2), wire
  519,220 um with 595,046 vias, router and DRC violations 0;
- power 51.77 mW at TT (internal 34.37, switching 16.71, leakage 0.70,
  clock network 8.57, SRAMs 12.77), IR drop 1.269% (8.88 mV) on VDD and
  1.255% (8.79 mV) on VSS;
- clocks: TT clock-pin slew at most 56.9 ps at registers (58.7 ps in
  6_final, at u_pass/pass_out_valid, which the ECO's clock pin buffer now
  drives), port path registers -24.8 to +31.1 ps around the mean at SS;
- stage table (runs/stage_table_release_eco.txt): seven stages, 724 to 824 ps,
  none under the floor, stages 3 and 4 at -6 and -1 ps of setup slack;
- scan shift through all 12 chains of the routed netlist, 78 s.

The views, sign-off and checks after the ECO took 26 minutes. From an empty
folder the whole release took about 4 h 40 min on this machine: front end
47 min, route and finish 1 h 42 min, ECO 1 h 46 min, the rest 26 min.

Open items
----------

The runs above leave these items open:

- A whole ``make signoff`` from an empty folder takes about five hours on
  this machine: the front end about 47 minutes, detailed route 1 h 33 min,
  the ECO's repairs and incremental route about 1 h 45 min, the threshold
  swap about 6.5 minutes, and the views, sign-off and checks about 25 to 40
  minutes (run records "Rebuild from an empty folder" and "Threshold swap
  on the routed database"). The ECO's incremental route is no cheaper than
  the route stage on this block.
- The ECO stage's message "cells added, changed or removed" counts the
  neighbour nets of flow/eco_neighbours.tcl as well (1,671 on release
  1.0's ECO, of which 408 are cells); the list in 7_eco_changes.txt is
  right. Whether the neighbour nets are what removed the DRT-1231 stop is
  not shown, since this ECO placed other cells than the earlier two.
