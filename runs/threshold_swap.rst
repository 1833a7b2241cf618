Threshold swap on the routed database
=====================================

The release run of commit f87531d left setup at SS open by 6.4 ps on 9
endpoints of 7_eco (run record "Rebuild from an empty folder"). This record
reads those paths, describes the stage that closed them without routing
again (flow/swap.tcl, ``make swap``), and gives the stage's run, its run on
a bad input and the sign-off of its result. The build folder was the one
that the rebuild filled; every stage up to the ECO was kept.

The paths
---------

A session with 7_eco, sign-off's SS parasitics of it and the committed
constraints, at SS only, listed the misses (``report_checks -format
summary``):

.. code-block:: text

   u_row/partial[602] -> u_transpose/places[7].entries[3].value[15]   -6.43
   u_row/partial[182] -> u_transpose/places[3].entries[2].value[14]   -5.96
   u_row/partial[602] -> u_transpose/places[7].entries[3].value[14]   -4.59
   u_row/partial[602] -> u_transpose/places[7].entries[4].value[15]   -4.45
   u_row/partial[182] -> u_transpose/places[5].entries[2].value[14]   -1.59
   u_row/partial[182] -> u_transpose/places[4].entries[2].value[14]   -1.43
   u_transpose/column_index[0] (clone 31) -> u_col/base[395]          -0.98
   u_row/partial[182] -> u_transpose/places[2].entries[2].value[14]   -0.80
   u_sweep/read_size[3] -> u_weight/blend_weight[15] (clone 2)        -0.04

On the worst path (sign-off's setup report at SS) all 23 cells between the
registers and the launching register were already SLVT, so the ECO's sizing had nothing left there that
kept its footprint. What was not SLVT: the capturing register
(``SDFHx1_ASAP7_75t_L``, 17.5 ps of setup time) and every clock buffer of
both branches (``BUFx24_ASAP7_75t_L``). The launching branch arrived at
403.7 ps and the capturing one at 348.9 ps.

A trial in the same session swapped the 9 capturing registers to SLVT with
``replace_cell``: the worst slack went from -6.43 to -2.26 ps (TNS -26.3 to
-5.4 ps), and every path out of those registers kept at least 92 ps of
setup slack. The rest had to come from the clock.

The stage
---------

ASAP7 draws the RVT, LVT and SLVT flavour of a cell with the same size and
pin shapes, so a swap between them leaves every wire valid and the routed
parasitics exact. The stage reads 7_eco with its extracted parasitics at
SS, TT and FF and, on the worst endpoint under a margin of 2 ps at SS, tries
each cell of the data path (launching and capturing registers included) one
flavour faster, each clock cell of the launching branch one flavour faster
and each of the capturing branch one flavour slower. Clock cells are taken
only at or below a clock gate, or as the delay buffer ahead of one, and only
when none of their registers is on a port path, so that the port budgets
keep their registers. Each candidate is timed at the three corners and
undone; the one that most reduces the total miss against the margin is kept
if setup at SS does not get worse, hold at no corner falls below the lower
of its start and the 10 ps repair margin, setup at TT and FF does not fall,
the clock slew at its registers stays within 50 ps at the worst corner
loaded, and no Liberty slew or capacitance limit is broken. The database is
then written, extracted again in a session of its own, and judged as the ECO
is: the stage fails, and writes no 8_swap views, if any figure ends worse
than in 7_eco.

The stage's run
---------------

``make signoff`` in a clean clone of commit 64d3e0a ran the stage (the only
stage whose inputs were new) on 14 threads in 385 s; the later release runs
kept its result, since their inputs to it are the same. From its log:

.. code-block:: text

   swap start: setup_slow -6.43, hold_slow 20.51, setup_typical 128.39, hold_typical 14.66, setup_fast 186.5, hold_fast 8.94, tns_slow -26.27, miss -47.17
   swap: 1344 port path registers
   swap: clkbuf_0_u_row/stage_clock BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL (launch) ... SS setup -1.15 ps, miss -13.34 ps, hold 20.51/14.66/8.94 ps
   swap: clkbuf_leaf_20_u_row/stage_clock BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL (launch) ... SS setup -0.98 ps, miss -7.70 ps, hold 20.51/14.66/8.94 ps
   swap: u_transpose/column_index[0]$_SDFF_PP0__clone31 SDFHx4_ASAP7_75t_L -> SDFHx4_ASAP7_75t_SL (data) ... SS setup -0.68 ps, miss -4.72 ps, hold 20.51/14.66/8.94 ps
   swap: u_transpose/places[3].entries[2].value[14]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL (data) ... SS setup -0.04 ps, miss -2.04 ps, hold 20.51/14.66/8.94 ps
   swap: u_weight/rebuffer16062 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL (data) ... SS setup 2.05 ps, miss 0.00 ps, hold 20.51/14.66/8.94 ps
   swap: 5 cells swapped, 0 endpoints set aside
   swap end: setup_slow 2.05, hold_slow 20.51, setup_typical 128.39, hold_typical 14.66, setup_fast 186.5, hold_fast 8.94, tns_slow 0.0, miss 0.0
   swap end limits: slew_slow 0, capacitance_slow 0, slew_typical 0, capacitance_typical 0, slew_fast 0, capacitance_fast 0

(Target pins are cut from the move lines.) Two clock buffers of the row
pass's gated branch, the root and one leaf of ``u_row/stage_clock``, took
most of it: the row pass registers now launch a few ps earlier, which the
paths into the row pass could give. Three data cells did the rest. Hold
did not move at any corner, and the figures after the new extraction equal
those of the session. The same stage in the main checkout, on the file as it stood before its
header comment was reworded for the commit, made the same five swaps with
the same figures.

The SS figures at the start are sign-off's for 7_eco (-6.43 ps, TNS
-26.27 ps, hold +20.5, +14.7 and +8.9 ps at SS, TT and FF), since the flow's
extraction of the routed wires gives the same parasitics.

Bad input
---------

The stage's verdict was run once on a bad input: 7_eco with a copy of its
parasitics whose capacitances were all halved, in a scratch work folder,
with the committed swap.tcl (ORFS ``run`` target, 4 threads, 385 s). The
stale parasitics put setup at +30.9 ps, so nothing was swapped; the
extraction of the written database then gave the true figures, and the
stage failed as it should:

.. code-block:: text

   swap start: setup_slow 30.87, hold_slow 5.2, setup_typical 154.38, hold_typical 1.27, setup_fast 208.1, hold_fast -2.23, tns_slow 0.0, miss 0.0
   swap: 0 cells swapped, 0 endpoints set aside
   swap end: setup_slow -6.43, hold_slow 20.51, setup_typical 139.29, hold_typical 14.66, setup_fast 195.21, hold_fast 8.94, tns_slow -26.27, miss -47.17
   [ERROR FLW-0994] the swap made the design worse, no 8_swap views written: setup_slow 30.87 -> -6.43 ps; tns_slow 0.00 -> -26.27 ps; miss 0.00 -> -47.17 ps; setup_typical 154.38 -> 139.29 ps; setup_fast 208.10 -> 195.21 ps

It left only 8_swap-failed.odb. Setup at TT and FF came out 11 and 9 ps
higher than in the true run because the constraints' port budgets were
computed from the clock arrivals under the stale parasitics. The footprint
check after the moves (FLW-0992) was not run on a bad input.

Sign-off
--------

The first release run, ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a
clean clone of commit 64d3e0a beside the main checkout, reported through
the sign-off command that nothing failed any more under the pending row
rtu:slack, and that a row under which nothing fails must be removed. It was
stopped, and the row removed (commit 0dfb18c).

The second, the same command in a clean clone of 0dfb18c, kept the swap
stage's result, wrote the views (their stand-alone func constraints time as
the committed ones: setup WNS 2.1 ps, no failing endpoint, hold WNS
20.5 ps) and ended in SIGNOFF PASS with every project check passing. Its
summary still failed one step: flow/signoff.sh compared the whole verdict
line with "SIGNOFF PASS", and the line goes on with the level and counts
(Design review, K2). Commit 6235e38 matches the line's start instead, and
``bash flow/signoff.sh --judge LOG`` gave PASS on that run's log and FAIL on
release 1.0's SIGNOFF OPEN log, on an empty file and on a missing one.

The release run of release 1.1 is the same command in a clean clone of
commit 6235e38 beside the main checkout, started at 08:11 and ended at
08:50. Every stage was kept, the swap stage's result being that of the run
above, since its inputs are the same. Its summary:

.. code-block:: text

   commit 6235e38, results .../build/flow/results/asap7/rtu/base
   PASS  flow          build/signoff_checks/flow.log
   PASS  views         build/signoff_checks/views.log
   PASS  signoff       SIGNOFF PASS rtu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  floorplan     build/signoff_checks/floorplan.log
   PASS  stage_table   build/signoff_checks/stage_table.log
   PASS  fanout        build/signoff_checks/fanout.log
   PASS  clock_tree    build/signoff_checks/clock_tree.log
   PASS  scan_shift    build/signoff_checks/scan_shift.log
   PASS  vt_mix        build/signoff_checks/vt_mix.log
   PASS  clock_gating  build/signoff_checks/clock_gating.log
   PASS  reset_x       build/signoff_checks/reset_x.log
   PASS  lanes4        build/signoff_checks/lanes4.log
   SIGN-OFF SUMMARY PASS (12 steps)

The sign-off's figures of 8_swap equal those of the run at 0dfb18c:

- slack: setup +2.05 ps at SS (``u_transpose/places[2].entries[5].value[0]``
  to ``u_col/base[480]``), +128.9 ps at TT, +187.8 ps at FF; hold +20.5 ps
  at SS, +14.7 ps at TT, +8.9 ps at FF; shift setup at least 4.79 ns;
- lock: 2 of 2 items passed, since the clone stood beside the
  specification's lock folder;
- 57,381 placed cells, 7,887.6 um2 of cells (59.5%), wire 519,220 um with
  595,046 vias, 0 router violations, DRC and LVS pass;
- power 51.78 mW at TT (internal 34.38, switching 16.71, leakage 0.70,
  clock network 8.58, SRAMs 12.77), IR drop 1.269% (8.88 mV) on VDD and
  1.255% (8.79 mV) on VSS;
- clocks: TT clock-pin slew at most 56.9 ps at ``u_col/coef_tag[6]``, port
  path registers -24.3 to +31.6 ps around the mean at SS;
- stage table (runs/stage_table_release.txt): seven stages, 724 to 824 ps,
  none under the floor, every stage meeting setup, stages 2 and 4 by 2 ps;
- Vt mix 22.81% SLVT of 57,381 cells against the 28% limit; scan shift
  through all 12 chains of the routed netlist in 85 s.

Its ``--record`` wrote runs/signoff.csv, copied here unchanged: against
release 1.0 only the setup slack (-0.006428 to +0.002053 ns) and the power
(51.7702 to 51.7824 mW) changed.

The CI dry run of commit 0dfb18c (``.ci/run`` in a clean clone with an
empty HOME) ran beside the second release run and passed its 10 steps in
about 19 minutes; that of commit feaf134, which names release 1.1, passed
them in 1,103 s.

Cost
----

The stage took 385 s on 14 threads, against about 1 h 45 min for the ECO
before it, and the views, sign-off and checks after it 39 minutes. From an
empty folder a release now takes about 4 h 50 min on this machine.

Open items
----------

The runs above leave these items open:

- Setup at SS is met by 2.1 ps, the threshold swap's margin, and no more.
  The clock still takes a large share of the row pass into the transpose
  buffer: in release 1.0's 6_final 47 ps of its worst path (launch at
  403.9 ps, capture at 342.7 ps, 14.2 ps of reconvergence pessimism back,
  against 817 ps of logic). The swap closed the last 6.4 ps by launching the
  row pass's gated branch a few ps earlier (two of its clock buffers to
  SLVT) and three data cells to SLVT. Every route of this RTL so far
  missed by about 20 ps before the ECO (-19.5 and -20.2 ps in 6_final), so
  a new route needs the ECO and the swap again.
  Earlier attempts, each recorded: the balanced tree (-24.4 ps at
  sign-off), the ECO on the routed parasitics (-21.8 ps, second floorplan),
  a re-cut of the row pass on a copy of the RTL (not adopted, two stages
  under the 533 ps floor at synthesis), useful skew with the port path
  rule and global route's layer adjustments (-19.5 ps routed at commit
  478e135, -20.2 ps rebuilt), and the ECO on that rebuild (-6.4 ps,
  release 1.0). The ECO repaired to +1.8 ps on its estimates against a
  5 ps margin, and routing the changed nets took 8.2 ps back.
- The threshold swap's verdict (FLW-994) was seen to fail on a bad input
  (parasitics with halved capacitances); its footprint check (FLW-992) was
  not, since no swap with a changed footprint was built for it.
- flow/swap.tcl repeats flow/eco.tcl's writing of the candidate views and
  its GDS merge (``duplicates`` lists the pair). They were not moved into
  one shared file, because any change to a file that the ECO reads runs
  that 1 h 45 min stage again.
- Hold at FF is 8.9 ps in the design of record, but only 0.07 ps in the
  6_final under it, and the route of commit 478e135 missed it by up to
  0.27 ps on three scan hops: detailed routing takes most of the flow's
  10 ps margin back on a few scan hops, and the ECO repairs it. The swap
  left hold unchanged at every corner.
