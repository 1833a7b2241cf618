Committed flow routed
=====================

``make eco`` at commit dddda46 ran the committed flow (placement, useful
skew and hold mends of the tree stage, global route) on through detailed
route, finish and the ECO stage, from the build cache whose stages up to
global route had been built by the same files (run record "Useful skew").
Commit dddda46 changes only the thread count: detailed route, finish and
the ECO run on fourteen threads, the tree and global route on ten.

Detailed route
--------------

.. code-block:: text

   Number of violations = 18985, 3424, 2518, 143, 42, 11, 2, 2, 0
   [INFO DRT-0267] cpu time = 11:59:20, elapsed time = 02:05:12, memory = 27105.55 (MB), peak = 31234.07 (MB)

The first pass found the same 18,985 violations as the trial on ten
threads, and took 14 min 45 s against 16 min 16 s; the second 23 min 54 s
against 27 min 1 s. The processor time of a pass hardly changed (2 h 13 min
against 2 h 9 min for the first), so the router keeps about nine of the
fourteen threads busy. Passes four to nine, which work on a few regions,
took 48 minutes together, most of them on one thread. The route as a whole
took 2 h 5 min, against 3 h 2 min for the second floorplan's on ten
threads.

Finish
------

The flow's own report of 6_final (flow/final_corners.tcl, each corner with
its own parasitics):

.. code-block:: text

   finish slow: setup WNS -19.6 ps TNS -300 ps, hold WNS 9.7 ps TNS 0 ps
   finish fast: setup WNS 192.8 ps TNS 0 ps, hold WNS 0.6 ps TNS 0 ps
   Design area 14189 um^2 60% utilization.

Setup improved from -33.3 ps at global route to -19.6 ps, against -42.1 ps
to -24.4 ps for the second floorplan's flow.

layout_committed_flow.png is this 6_final as ``make picture-final
FINAL=6_final VIEWS_ONLY=1`` drew it (flow/picture.tcl), scaled to 1000 by
651 pixels.

Sign-off of 6_final
-------------------

``signoff run signoff/rtu.toml -D final=6_final -j 4`` at commit dddda46
(not recorded), on four threads beside the ECO stage:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 225 s
         fail slew/func/SS: 41 pins over; worst u_transpose/places[5].entries[3].value[6]$_DFF_P_/SE 0.3826 ns (at most 0.32), ...
   OPEN  slack        38 of 39 items passed, 225 s
         fail setup/func/SS: -0.019619 ns (at least 0), u_transpose/column_index[1]$_SDFF_PP0_/QN to u_col/base[436]$_DFF_P_/D; 49 of 18040 endpoints miss, by 0.3042 ns in all
   FAIL  clocks       13 of 16 items passed, 753 s
         fail port_skew/func/SS/core_clk: 0.049071 ns (at most 0.04445), u_col/second_sum[58]$_DFF_P_/CLK at 0.4303, mean 0.3812; 1 of 1261 port registers over
         fail slew/func/TT: 62.907 ps (at most 60), u_pass/pass_out_valid$_DFF_P_/CLK; 1 of 5606 pins over
   FAIL  rtl          7 of 8 items passed, 1038 s
         fail pending/*: nothing fails under the pending row rtu:rtl: remove the row
   FAIL  record       16 of 17 items passed, 0 s
         fail excepted_endpoints: 11600, recorded as 11590 (within 0.02)
   SIGNOFF FAIL rtu (not signed off): 24 passed; failed: rtl, clocks, electrical, record; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

- The rtl check passes on a routed database for the first time: its only
  failing item is the pending row, which asks to be removed. The cloning
  fix of run record "Sign-off rtl check on the second floorplan" holds
  through the tree, routing and fill.
- Setup at SS: -19.6 ps on 49 endpoints, TNS -304 ps. The worst path is no
  longer the row pass into the transpose buffer but the transpose's column
  index into the column pass.
- FF hold +0.6 ps.
- The clock-pin slew of u_pass/pass_out_valid, 81.5 um from its leaf
  buffer, is again over at TT. The ECO stage buffers it, as it did on the
  second floorplan.
- Electrical: 41 scan-enable pins of transpose entries at SS, up to 383 ps
  against 320 ps. The ECO stage's design rule repair runs on them.
- Port skew: ``u_col/second_sum[58]`` arrives 49.1 ps after the mean, 4.6 ps
  outside the 5% window. It is the first flop of scan chain 10, so its SI is
  on a path from ``scan_in[10]``, whose budget counts from the mean arrival.
  Its branch, behind ``u_col/u_second_gate``, was moved later twice by the
  useful skew step, which had left out every path through a scan port when
  it listed the port path registers. The first and last flop of each chain
  were therefore not protected. flow/clock_balance.tcl now leaves out only
  scan_en and scan_mode; see "Port path registers of the scan chains" below.
- record: the count of excepted endpoints (11,600) differs from the one in
  runs/signoff.csv (11,590, from 7_eco of the second floorplan) because this
  is another database; a ``--record`` run of the design of record renews it.

ECO stage
---------

The stage's repairs on the extraction of 6_final:

.. code-block:: text

   eco: repairing slow setup -19.6 ps, 41 slew misses at SS, 37 slew misses at FF, 2 clock pins over 60 um from their driver
   eco: after clock pin buffer u_pass/pass_out_valid$_DFF_P_/CLK (81.5 um): slow setup -19.6 ps, slow hold 9.7 ps, fast setup 178.0 ps, fast hold 0.6 ps
   eco: after clock pin buffer u_weight/blend_row_dst$_DFF_P__clone1/CLK (62.1 um): ...
   eco: after setup by sizing: slow setup -5.6 ps, slow hold 9.7 ps, fast setup 179.7 ps, fast hold 0.6 ps
   eco: after setup: slow setup -2.4 ps, slow hold 9.7 ps, fast setup 179.7 ps, fast hold 0.6 ps
   [INFO RSZ-0032] Inserted 101 hold buffers.
   eco: after hold: slow setup -2.4 ps, slow hold 15.7 ps, fast setup 179.7 ps, fast hold 10.0 ps
   [INFO FLW-0978] slew misses at SS                  41              0
   [INFO FLW-0978] slew misses at FF                  37              0
   eco: 404 cells added, changed or removed, 344 nets changed, wires destroyed on 234 (2 clock nets: ...)

The design rule repair cleared every slew miss, and setup came to -2.4 ps
on the repair's estimates. On the second floorplan the same estimates read
-13.0 ps and the routed database -21.8 ps, so the routed figure here could
not be foretold from them.

The detailed route did not end. It stopped three times with DRT-1231, each
time on the pin of a net that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_pass/pass_out_data\[175\]$_DFF_P_/SE does not have access point       (start of the first pass)
   [ERROR DRT-1231] Pin u_cost/_0857_/A does not have access point                              (third pass; 2058 and 839 violations before)
   [ERROR DRT-1231] Pin u_transpose/places\[4\].entries\[1\].value\[4\]$_DFF_P_/SI does not have access point   (third pass; 2883 and 1668 before)
   Error: eco.tcl, 568 DRT-1231

After each of the first two stops the stage destroyed only that net's wires
and routed again, as its script then did, and after the third it stopped
(its limit of three attempts). The three attempts took 1 h 20 min, and no
7_eco was written. The router computes access points only where it expects
to route, and reaches other pins once its passes rip up wires in regions
with violations.

flow/eco.tcl now destroys the wires of every net after the first DRT-1231
and routes all nets again along their guides (6_final holds guides for all
58,211 nets with two or more pins, counted in a session of its own), which
costs about one route stage but computes access for every pin. A second
DRT-1231 then stops the stage. This change has not been run.

Global route trials
-------------------

Each trial ran ``make grt`` in a build folder of its own that started from
copies of the main build's results and stamps up to the tree stage, with
the thread counts pinned as in the Makefile (ten for the tree and global
route). They ran beside the route and ECO stages above, so their run times
mean little. Setup and hold are the flow's corner report after global
route's repairs; the figure to compare with is the committed flow's
-33.3 ps (TNS -728 ps), FF hold +2.6 ps, from run record "Useful skew".

**Layer adjustments.** Global route kept the platform's flat 0.25 on M2 to
M7, where M2 came to 52% of its derated capacity, M3 41%, M4 44%, M5 12%,
M6 26% and M7 1%, and the detailed router's first pass put 59% of its
18,985 violations on M2. A hook before global route (flow/pre_grt.tcl) set
other adjustments on the tree stage's database, which placement never
sees.

- 0.55, 0.40, 0.30 and 0.10 above (M2, M3, M4, M5 to M7): after timing
  repair (-29.8 ps, 453 hold buffers) the incremental global route disabled
  the non-default rule of ``clknet_0_u_pass/stage1_clk`` and stopped with
  ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
  (5, 6) usage=65535 limit=3300``, a usage count that had wrapped below
  zero.
- 0.45, 0.35, 0.25 and 0.15 above: ended without overflow at -30.8 ps
  (TNS -607 ps), FF hold +2.7 ps, with 477 hold buffers against 587. M2
  demand fell from 243,993 to 188,736 (-23%) and M3 from 258,317 to
  235,797, while M5 rose from 64,609 to 95,902 and M6 from 105,482 to
  144,350; wire length grew 1.3% (613,965 um against 606,053 um).

**Port path registers of the scan chains.** With the scan ports counted
as port paths, the tree stage listed 1,344 port path registers (1,323
before). Leaving every branch with such a register in place, as the step
then did, gave -40.2 ps (TNS -969 ps) at global route with the second set
of adjustments, with the worst path still into a transpose entry. The
branches that held chain ends were not counted. The committed rule moves such a branch
only while its port path registers stay within 25 ps of the mean at SS and
FF. Its tree stage reported:

.. code-block:: text

   [INFO FLW-0957] Useful skew: 62 delay buffers added, 0 balance buffers taken out, 9 moves held for 1344 port path registers; port path registers now within 21.9 ps of the mean (SS and FF)
   tree after repair slow: setup WNS -9.6 ps TNS -73 ps, hold WNS 20.5 ps TNS 0 ps
   global route slow: setup WNS -31.6 ps TNS -457 ps, hold WNS 13.9 ps TNS 0 ps
   global route fast: setup WNS 189.9 ps TNS 0 ps, hold WNS 9.7 ps TNS 0 ps

with no overflow. Both changes are committed together. Neither has been
routed: whether the adjustments shorten the detailed route, which was
their aim, is not known yet.

The main build was then rebuilt from the tree stage with the committed files
(commit bd98ad1, ``make grt``, nothing else running beside it after the CI
dry run). The tree stage repeated the trial's lines exactly (FLW-957 and
``tree after repair slow: setup WNS -9.6 ps TNS -73 ps``). Global route
ended at:

.. code-block:: text

   global route slow: setup WNS -31.5 ps TNS -456 ps, hold WNS 13.9 ps TNS 0 ps
   global route fast: setup WNS 189.9 ps TNS 0 ps, hold WNS 9.7 ps TNS 0 ps

This is 0.1 ps and 1 ps of TNS off the trial, so global route did not repeat
exactly. The trial's hook differed from the committed one only in its
comments, and the trial ran beside other jobs. The cause of the difference
was not looked for. The build cache now holds this global route for the
next detailed route.
