Grade routes
============

The grade's databases were taken through the tree, global route and
detailed route at 800 ps with the grade's constraints. Timing is at SS with
5% OCV and the grade's uncertainties, from the flow's own corner reports
(both corners loaded, propagated clocks).

First route
-----------

The first integrated placement (RTL of commit 8e4a68c, stages run at commit
5407bbc) went through the tree, global route, detailed route and the flow's
finish. The detailed route took 6518 s on 14 threads (31 GB peak) and left no
router violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - core_clk spread at SS (ps)
   * - tree, after repair
     - -6.9
     - -8
     - +21.6 / +8.4
     - 60.5
   * - global route
     - +0.2
     - 0
     - +17.4 / +10.0
     - 66.7
   * - finish (6_final)
     - -30.6
     - -87
     - +23.5 / +1.6
     - 63.6

The route lost 30.8 ps against global route. The worst routed path runs from
the transpose buffer's read select to the column pass's first stage
(``u_transpose/read_select[241]`` to ``u_col/base[18]``)::

  launch clock at the read select          416.7 ps (transpose step gate)
  capture clock at base[18]               349.8 ps (column first gate)
  clock reconvergence pessimism           +13.8 ps
  read select QN (fanout 9, slew 166 ps)   122.1 ps
  column_data[125] NAND3x1, 19.5 fF        94.5 ps (slew 227 ps)
  multiple[60] XNOR2x2, 27.2 fF            68.0 ps (slew 158 ps, 32 ps of wire)
  library setup time                        42.5 ps
  slack                                    -30.6 ps

So 53 ps of the miss is clock skew between two gated branches: the
transpose step gate sits below two of the tree builder's delay buffers, and
the gate balance only delays early branches. The rest is two weak drivers on
the long nets between the transpose buffer and the column pass, whose
routed load came out higher than global route's estimate. The database is
of the RTL before the column side's second cut (run record "Grade RTL and
its placement"), which took this stage from 710 to 694 ps placed.

Second placement through global route
-------------------------------------

The RTL of commit ce184d9 was placed again in the main flow folder (8
threads): its stage table equals stage_table_1250_place2.txt line for line.
Timed whole on ideal clocks with the SDC's derates and uncertainty, the
placed design's worst setup slack is +45.8 ps, on the column pass's first
stage (``u_transpose/read_select[342]`` to ``u_col/base[196]``), then
+50.7 ps on row stage 2. The bar of +20 ps placed slack before the tree is
therefore met, while the two stages' used time (690 and 694 ps) is still
over the planning figure of 685 ps.

For global route, the repair after global route now aims 20 ps above zero
(flow/pre_grt_1250.tcl), since the first route lost 31 ps there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - core_clk spread at SS (ps)
   * - tree, before repair
     - -69.1
     - -701
     - -61.3 / -45.1
     - 64.3
   * - tree, after repair
     - -3.8
     - -6
     - +17.9 / +9.8
     - 64.3
   * - global route (margin 20 ps)
     - +7.6
     - 0
     - +11.2 / +9.8
     - 77.9

The tree took 764 s and global route 573 s on 10 threads. Global route left
no overflow (33% of the routing resources used, 647,174 um of wire). The
repair at global route started from -2.2 ps, reached +7.7 ps and stopped
short of its 20 ps margin on six endpoints (RSZ-0062). At global route the
design has 23.4% SLVT cells (scripts/check_vt_mix.py on 5_1_grt.odb, 59,044
cells), which leaves room under the limit of 28% for the threshold swap.

The detailed route took 3758 s on 12 threads (31 GB peak), with no router
violation left, and the finish 286 s. The route gained 6.2 ps against global
route, where the first route lost 30.8 ps: the repair at global route had
upsized the drivers that the first route's worst paths lacked.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - core_clk spread at SS (ps)
   * - finish (6_final)
     - +13.8
     - 0
     - +15.2 / +4.0
     - 71.8

The finished design is 14,977 um2 (63% of the core).

First sign-off run of 6_final
-----------------------------

``make signoff-1250 SIGNOFF_ARGS="-j 8"`` in a clean clone of commit
721eefc, with the flow folders linked to the cache (every stage kept), ended
in SIGNOFF FAIL at ``rtu_1250``: 24 checks passed (lvs, drc, equiv, bench,
gatesim, coverage and mutants among them) and five failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Fix
   * - slack
     - setup at SS -2.5 ps, ``cand_valid`` to the enable of
       ``u_load/g_bank[1].u_count_gate``, the only one of 23,742 endpoints
     - ECO and swap
   * - clocks
     - clock-pin slew at TT 70.1 ps at ``u_queue/cand_ready_q`` (limit
       60 ps), 3 pins over
     - ECO
   * - power, ir
     - the configuration named the workload ``test=workload``, and the
       grade's bench runs carry its plusargs
     - ``test=workload,period_ns=0.8,latency=17``
   * - record
     - runs/signoff.csv has no row for ``rtu_1250``
     - the release run records it

Sign-off's port skew check passed, with the farthest port register
35.2 ps from the mean at SS against 40 ps.

Of the project's checks, the floorplan check failed on the release's
bounds for the starting utilization (57.8% against 52 to 56%), because
flow/signoff.sh passed it no bounds; it now takes the grade's (52 to 58%).
The views failed their read-back: the written func constraints timed
-4.5 ps and the committed ones -2.5 ps. Both were on the ``cand_valid``
path. With both corners loaded, the constraints picked
``u_row/stage_phase$_DFF_P__clone1`` as the reference register, and with the
slow corner alone ``u_col/results[4].second_operand[6]``, as sign-off does.
The written constraints now come from the slow corner alone
(flow/views_sdc.tcl), and the grade's swap times setup with them
(flow/swap_1250.tcl). The flow's own finish report had given +13.8 ps for
the same database with both corners loaded.

Held-wire ECO, not adopted
--------------------------

An ECO stage that routes only the changed nets, with every other net held as
special wiring in a scratch session (as ECO 1 does), was written and run on
this 6_final with 12 threads. Its repairs changed 202 cells: three clock pin
buffers (``u_cost/reset`` copy 1 at 68.6 um from its driver,
``u_sweep/read_side`` copy 1 at 64.7 um, ``u_pass/pass_out_valid`` at
83.6 um), three slew buffers, one setup buffer and two resized cells, and 93
hold buffers that took hold at FF from +4.0 to the flow's 10 ps margin.
That left 200 nets to route, in two batches of 100 (245 and 264 s). The
router's own check over the routed area then found new markers against the
held wires in every round, mostly corner spacing and M2 shorts near the same
spots, and the keepouts did not settle them:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - New markers
     - Keepouts after
   * - 1
     - 200
     - 40
     - 40
   * - 2
     - 32
     - 20
     - 60
   * - 3
     - 17
     - 24
     - 84

The run was stopped in round 4. On the first route's 6_final at 3 threads
the same stage had taken 1,090 and 1,028 s for its two batches of about 110
nets, and its second round was killed for memory beside this route. The
grade's ECO stage is therefore the release's (flow/eco.tcl), whose
incremental route walks the whole die.

ECO and swap on the second route
--------------------------------

The grade's ECO stage (flow/eco.tcl, 12 threads) repaired in its own
two-corner view from -4.5 to -0.1 ps at SS and hold at FF from +4.0 to
+10.0 ps: three clock pin buffers (the pins above), three slew buffers, one
setup buffer, two resized cells and 93 hold buffers. With the neighbour nets
of flow/eco_neighbours.tcl, 1,106 nets lost their wires. The incremental
detailed route then stopped twice on DRT-1231 in its second pass, on pins
of untouched transpose buffer registers (``places[5].entries[2].value[1]/D``
and two SI pins after 1,978 s, ``places[0].entries[2].value[4]/SI`` after
the second attempt); each time the named pins' nets lost their wires and
the route started again. The third attempt ran all 64 passes (3,073 s,
32.8 GB peak) and ended with 1,711 violations, steady over its last passes:

.. list-table::
   :header-rows: 1

   * - Violation
     - Count
   * - metal spacing (540 on M1, 855 on M2, 66 on M3, 1 on M4)
     - 1,462
   * - recheck
     - 106
   * - end-of-line keep-out
     - 67
   * - short
     - 50
   * - other end-of-line and cut spacing
     - 26

Of the nets that the markers name, VSS (708) and VDD (600) lead by far, so
most markers are signal wires against the rails on M1 and M2, for example
``clknet_0_u_pass/stage1_clk`` against VSS near the core's south-west
corner. Why the release's ECO routed clean against the same rails and this
one did not was not found. The stage's verdict then held (FLW-979): setup at
SS had come to +0.3 ps and hold at FF to +9.1 ps in its own view, but the
router's count went from 0 to 1,711, so no 7_eco was written, and the grade
has no database after 6_final.

The rejected candidate (7_eco-failed.odb) was then judged by sign-off
alone, ``signoff run signoff/rtu_1250.toml -D final=7_eco-failed --only
routing,slack,clocks``: routing passed (6 of 6 items) and slack passed
(39 of 39; setup +5.0 ps, hold +9.1 ps). Clocks still failed on one pin,
``u_queue/cand_ready_q`` at 70.4 ps against 60 ps at TT, which the ECO's
60 um reach for clock pin buffers does not take (the three buffered pins
were 64.7 to 83.6 um from their drivers). The router's own check over the
south-west corner (3 to 20 um) found the same 27 markers in the candidate
as in 6_final, where the route had reported none.

An earlier reading of these results, that the 1,711 markers were only the
router's in-session count and not in the database, does not hold: sign-off
judged neither spacing nor shorts here (its drc check was not run on the
candidate), and the stage's log shows that each attempt started from the
state of the one before it. The second attempt's first pass began at the
876 violations that the stopped first one had left, and the third's at the
second's 1,711, although every wire had been destroyed before it; the third
then came down from 6,004 to 1,711 violations within five passes and stayed
there. The router keeps its design between the detailed routes of one
session, so a retry in the session goes on from the stopped attempt rather
than from the database. The candidate was not judged by sign-off's drc
check and is not used.

Grade ECO with one full route
-----------------------------

The grade's ECO stage became a script of its own, flow/eco_1250.tcl, run by
``make eco GRADE=1250`` on 12 threads from the 6_final above. It times the
design at SS, TT and FF with the routed parasitics (extracted with the
flow's rules) and with the constraints written from 6_final at SS alone
(flow/views_sdc.tcl), so that the port budgets' reference registers are
sign-off's. Its figures before any change were sign-off's: setup at SS
-2.5 ps, hold +15.2/+10.0/+4.0 ps at SS/TT/FF, and three clock pins over
60 ps at TT, the worst 70.1 ps at ``u_queue/cand_ready_q``.

A threshold swap of that pin's driver (``clkbuf_3_3__f_core_clk_regs``,
BUFx24 LVT to SLVT) was first timed by hand on 6_final at TT: the pin went
from 70.1 to 69.3 ps, since the 60 um of wire sets the slew, so the pins
take buffers. The stage buffers the clock pin with the worst slew at TT
while it exceeds 57 ps, half-way to its tree driver (BUFx4 LVT): three
buffers, for ``u_queue/cand_ready_q`` (70.1 ps), ``u_pass/pass_out_valid``
(64.8 ps) and ``u_buffer/read_bank[1]`` clone 15 (57.7 ps), after which the
worst pin read 44.1 ps on estimates. Setup was repaired from -2.5 to +1.5
ps at SS (the margin asked was 10 ps) and hold to +10.0 ps at FF: 106 cells
added, resized or moved (reports/7_eco_changes.txt). Then the wires of all
59,536 signal and clock nets were destroyed and the design routed once
along its guides: 4,831 s, 0 violations after the seventh pass (15,359
after the first, as the route stage's 15,475).

First run, without hold mends (not kept):

.. list-table::
   :header-rows: 1

   * - Figure
     - 6_final
     - after the full route
   * - setup at SS / TT / FF (ps)
     - -2.5 / +92.0 / +141.7
     - +1.3 / +94.6 / +143.4
   * - hold at SS / TT / FF (ps)
     - +15.2 / +10.0 / +4.0
     - +14.6 / +10.6 / -1.3
   * - worst clock pin slew at TT (ps), pins over 60
     - 70.1, 3
     - 44.1, 0
   * - router violations
     - 0
     - 0

Its verdict held the hold miss at FF (FLW-1211), and no 7_eco was written.
The miss is at ``u_queue/cand_ready_q`` (SI -1.3 ps, D -0.8 ps): timed by
hand on the rejected candidate at FF, its capture clock arrives at 254.5 ps
through the new buffer (13.9 ps of wire to it and 25.0 ps through it),
against 186.1 ps at the launching ``u_queue/queue_level[3]``, so the hold
buffer that the repair had put on the path (50 ps) fell short of its
estimate by about 11 ps. The stage now mends such misses after extraction
by threshold swaps that keep every footprint and so every wire
(flow/hold_swap.tcl): data path cells to a slower flavour, or a capture
clock cell that clocks the one register to a faster one, each kept only
while setup at every corner stays at or above its value before the mends
or 0. Tried by hand on the rejected candidate with its extracted
parasitics, it made one swap, the new clock buffer to SLVT, which took
hold at FF to +1.97 ps with setup unchanged (+1.31 ps at SS).

Second run, with the hold mends (commit 5a430fa, kept as 7_eco): every
figure up to the route repeated the first run's, as did the route's
passes (0 violations, 4,392 s beside a CI dry run), and 4,828 s for the
stage. The changes (reports/7_eco_changes.txt): the three clock pin
buffers, 93 hold buffers, three slew buffers from the design rule repair,
one setup buffer, three cells resized or swapped by the setup repair, and
after extraction one hold swap, the new buffer of ``u_queue/cand_ready_q``
from LVT to SLVT.

.. list-table::
   :header-rows: 1

   * - Figure
     - 6_final
     - 7_eco
   * - setup at SS / TT / FF (ps)
     - -2.5 / +92.0 / +141.7
     - +1.3 / +94.6 / +143.4
   * - hold at SS / TT / FF (ps)
     - +15.2 / +10.0 / +4.0
     - +14.6 / +14.2 / +2.0
   * - worst clock pin slew at TT (ps), pins over 60
     - 70.1, 3
     - 44.2, 0
   * - slew and capacitance misses at SS and FF
     - 0
     - 0
   * - router violations
     - 0
     - 0

These are the stage's own figures, with the flow's extraction rules and
the constraints written at SS; sign-off's follow below.

Swap and sign-off of the grade's 8_swap
---------------------------------------

The grade's swap (flow/swap_1250.tcl, timing at SS with the constraints
written from 7_eco at SS alone, core_clk's reference register
``u_transpose/read_select[46]``) first ran with the release's 2 ps margin,
on 12 threads in 276 s. It read setup at SS +0.8 ps, moved the clock gate
``u_load/g_bank[1].u_count_gate`` to SLVT (+1.97 ps), and set aside the
enable of ``u_buffer/g_macro[2].u_addr_gate`` at +1.97 ps, where its one
move gained under the 0.05 ps that a move must gain.

``make signoff-1250 SIGNOFF_ARGS="-j 8 --record"`` on that 8_swap, in a
clean clone of commit 257f815 with the cache's flow folders linked, kept
every stage, wrote the views and compared them with release 1.2's (pass:
LEF pins and size equal), and ended in SIGNOFF FAIL with 27 checks passed
and one failed, slack: setup at SS -0.4 ps on that enable, from
``cu_start``, the only endpoint. Sign-off had picked core_clk's reference
register again on 8_swap, ``u_row/merges[5].vector[689]`` at 394.6 ps, and
the path read 2.4 ps worse than in the swap. All nine project checks (and the flow, views and view comparison steps)
passed. Its other figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off run of 8_swap (commit 257f815)
   * - setup at SS / TT
     - -0.4 ps (``cu_start`` to ``u_buffer/g_macro[2].u_addr_gate/u_icg/ENA``) / +102.4 ps
   * - hold, worst over SS, TT and FF
     - +1.97 ps at FF; +14.6 ps at SS
   * - clock-pin slew at TT
     - 44.2 ps at ``u_load/reset`` clone 1, 0 of 7,504 pins over 60 ps
   * - port skew at SS
     - 34.8 ps of 40 (``u_load/err_missing_start``)
   * - power, workload at TT, 800 ps
     - 62.6 mW (41.9 internal, 19.9 switching, 0.7 leakage; SRAMs 14.1)
   * - static IR drop
     - 1.35% VDD, 1.41% VSS
   * - cells and area
     - 59,144 placed cells, 8,698 um2, 62.9% of the core less the SRAMs
   * - DRC, LVS, routing
     - pass, pass, 6 of 6

Timed by hand on that 8_swap at SS alone with the committed constraints,
the clock gate ``u_buffer/g_macro[2].u_addr_gate`` swapped to SLVT took its
enable's setup time from 47.2 to 36.8 ps, and the reference register that
the constraints then picked (``u_transpose/read_select[162]``, 392.2 ps)
gave the path +12.4 ps; the worst setup at SS became +7.8 ps and hold at
SS, TT and FF did not move. The grade's swap now works to a 5 ps margin,
under which that move gains 3 ps (commit 119d1e4). Run again from the same
7_eco (267 s), it made the same first move and then this one: setup at SS
+7.82 ps in its own view, hold unchanged (+1.97 ps at FF).

``make signoff-1250 SIGNOFF_ARGS="-j 8 --record"`` on that 8_swap, in a
clean clone of commit 119d1e4 (every stage kept), ended in SIGNOFF PASS at
``rtu_1250``: 28 checks passed, the record check not applicable because the
run wrote runs/signoff.csv's rows, and all nine project checks passed
(build/signoff_1250_summary.txt of that clone; the Status section of the
README quotes it). Sign-off picked the same reference register as the hand
timing above, and its figures differ from the failed run's only in setup:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run of 8_swap (commit 119d1e4)
   * - setup at SS / TT / FF
     - +7.8 ps (``cand_valid`` to the enable of ``u_queue/g_entry[2].u_entry_gate``) / +102.4 ps / +150.7 ps
   * - hold at SS / TT / FF
     - +14.6 / +14.2 / +2.0 ps (FF: ``u_queue/queue_level[3]`` to ``u_queue/cand_ready_q`` SI)
   * - clock-pin slew at TT, port skew at SS
     - 44.2 ps (0 of 7,504 pins over 60 ps); 34.8 ps of 40
   * - power and static IR drop
     - 62.6 mW at TT; 1.35% VDD, 1.41% VSS
   * - bench, coverage, mutants
     - twelve runs at ``+period_ns=0.8 +latency=17``, 128 cycles a candidate and latency 17; ``reset_order`` passed as the extra bench; lines 100%, branches 99.5%; mutants 30 of 30 and 19 of 20 in control
   * - equivalence with the grade's synthesis
     - 327 outputs and 7,554 registers proved equal
   * - project checks
     - floorplan, stage table (nine stages, 575 to 703 ps; runs/stage_table_1250_release.txt), fanout (24 sinks at most; runs/clones_1250_release.txt), clock tree at SS, TT and FF, scan shift through all 12 chains (624 and 625 flops), SLVT 23.38% of 59,144 cells, clock gating (297 banks), four-state reset run, LANES = 4 build: all passed
   * - views
     - written in build/views_1250/ and compared with release 1.2's: LEF pins and size equal

In that stage table, stages 2, 4 and 5 use 703, 688 and 696 ps, over the
planning figure of 685 ps, while they meet setup by 18, 27 and 16 ps. The
bar is therefore not met as written (Design review, G1).

CI dry run
----------

``.ci/run`` in a clean clone of commit 9724558 with an empty HOME, at the
lowest priority beside the ECO route, passed all 16 steps in 1216 s. The
releases' bench, coverage and mutant checks did not run, since no file
that they read differs from commit a33e0ba.

``.ci/run`` in a clean clone of commit 5a430fa (the grade's own ECO stage)
with an empty HOME, at the lowest priority beside that stage's route,
passed all 16 steps in 1227 s, again with the releases' lock and design
checks only. Its last step prints 0 s because it reports the early
sign-off run that ran beside the others.

Open items
----------

The runs above leave these items open:

- The 1.25 GHz grade is signed off, but three of its stages use more than
  the planning figure of 685 ps. Placed, stages 2 and 5 used 690 and 694 ps,
  which the plan's review made a bar before the tree (Design review, G9);
  the placed slack bar of +20 ps was met (+45.8 ps), and the route met
  setup without any RTL change, so the two stages were not cut again. In
  the signed-off 8_swap, stages 2, 4 and 5 use 703, 688 and 696 ps on ideal
  clocks and meet setup by 18, 27 and 16 ps (runs/stage_table_1250_release.txt),
  so G1's covering run is not met as written (none over the figure).
- The grade's hold at FF is met by 2.0 ps, at ``u_queue/cand_ready_q``,
  whose clock pin buffer the ECO added; the ECO's hold mends (threshold
  swaps) stop at 0 and keep no margin. Its setup at SS (+7.8 ps) is on a
  port path and depends on the reference register that the constraints
  pick near the mean clock arrival: on the swap before the last, sign-off's
  pick read the same kind of path 2.4 ps worse than the swap's own view.
- The flow's own timing loads two or three corners in one session, where
  the port budgets' reference register is the one nearest the mean clock
  arrival at every loaded corner. Sign-off picks it with one corner at a
  time. On the grade's 6_final the flow read +13.8 ps and sign-off -2.5 ps
  on a port path. The tree's and global route's repairs and the ECO stage
  therefore judge port paths a few ps apart from sign-off; only the grade's
  swap and the written constraints take sign-off's pick.
- The grade's ECO stage is its own (flow/eco_1250.tcl), because the
  release's incremental route stopped twice on DRT-1231 on the grade and the
  router kept the stopped attempt's state for its retries in the same
  session (run record "Grade routes"). It destroys every signal and clock
  wire and routes the whole design once along its guides, which costs as
  much as the route stage (4,831 s on 12 threads) however small the change.
  Its hold mends after extraction (flow/hold_swap.tcl) act only on misses
  and keep no margin above 0. It repeats flow/eco.tcl's writing of the
  candidate views, its extraction call and its GDS merge (``duplicates``
  lists them), since moving them into a shared file would change the
  inputs of the releases' ECO stage and rebuild it. An ECO that routes only
  the changed nets with every other wire held did not converge on the grade
  (run record "Grade routes") and is not in the flow.
