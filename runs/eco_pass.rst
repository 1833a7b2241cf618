Second build from an empty folder, ECO and make signoff
=======================================================

The build folder was empty again at the start (a new machine of the same
kind: 15 cores, 47 GB). ``make finish`` at commit 5a22cf7 rebuilt every stage;
``make signoff`` then ran from a clean clone of commit 869dca8 with build/
pointing at the same cache, so that it kept the stages through finish (their
inputs had not changed) and ran the ECO stage, the views, ``signoff run`` and
the project's own checks.

Stages
------

Placement ran on 8 threads and every stage after it on 10. Synthesis and
placement shared the machine with a CI dry run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 154
     - as in full_pass.rst
   * - floorplan
     - 87
     -
   * - placement
     - 587
     -
   * - clock tree
     - 884
     - after repair: SS setup -33.7 ps (TNS -292 ps), hold +13.2 ps; FF hold -1.9 ps
   * - global route
     - 1121
     - no overflow; SS setup -52.1 ps (TNS -1966 ps), hold +15.4 ps; FF hold +14.3 ps
   * - detailed route
     - 6908
     - 2 M4 spacing violations remain, the same two as in full_pass.rst
   * - finish
     - 276
     - SS setup -38.3 ps (TNS -1051 ps), hold +21.1 ps; FF setup +190.7 ps, hold +8.2 ps
   * - ECO
     - about 7200
     - SS setup -44.5 ps (TNS -1453 ps), FF hold -4.9 ps; 886 router violations; not used

Every figure through finish equals the first full pass's (runs/full_pass.rst):
the flow repeats exactly at a fixed thread count.

ECO
---

flow/eco.tcl read 6_final with its extracted parasitics and listed, before
any repair:

.. code-block:: text

   eco: repairing slow setup -38.3 ps, 65 slew violations, 5 ports without a buffer (scan_en, scan_mode, scan_out[1], scan_out[4], scan_out[5]), clock-pin slew over the bar behind 1 tree cells, 2 routing violations on 2 nets

What each step did, from the stage's log (build/flow/logs/asap7/rtu/base/7_eco.log):

- Port buffers: a BUFx4 at each of the five ports.
- Design rules (``repair_design`` with 10% margins): 24 slew violations,
  26 buffers in 24 nets, 3 cells resized.
- Setup by sizing, Vt and pin swaps only: 101 endpoints; 10 cells resized
  (9 by Vt) and pins swapped on 44; the repair's own estimate ended at
  -2.2 ps on one endpoint.
- Full setup repair on that endpoint: the rebuffering moves failed
  (RSZ-0075 on u_row/partial[322] and u_row/_12623_), and three pin swaps
  brought the repair's estimate to +0.9 ps. No RSZ-0074 this time.
- Clock-pin slew: the one tree cell named by the clock tree check at the
  typical corner, clkbuf_3_5__f_core_clk_regs, is already a BUFx24, the
  largest buffer, so nothing was changed. That cell drives
  u_pass/pass_out_valid's clock pin directly beside its leaf buffers; a leaf
  buffer of its own for that pin is the fix still to make.
- 967 nets changed, and the wires of 934 were destroyed and routed again.
  Detailed routing met DRT-1231 (no access point on the SE pin of
  u_regs/g_counter[2].count[7]) in its third iteration; the stage destroyed
  that net's wires as well and routed again from the first iteration
  (4272, 1664, 958 violations after iterations 0, 2 and 3).

The detailed route then stayed at 886 violations from its fourth iteration
to its 64th. Of these, 731 are metal spacing, 595 involve VDD or VSS and
409 a clock net, and 765 lie on M1 and M2: the clock nets, which keep their
double-spacing rule, were routed again among the cell rails. The stage's
timing after its own extraction:

.. code-block:: text

   eco after slow: setup WNS -44.5 ps TNS -1453 ps, hold WNS 16.2 ps TNS 0 ps
   eco after fast: setup WNS 173.3 ps TNS 0 ps, hold WNS -4.9 ps TNS -5 ps
   [WARNING FLW-0974] after the ECO: clock cell clkbuf_3_5__f_core_clk_regs has no larger size
   [WARNING FLW-0974] after the ECO: 1 slew violations
   [WARNING FLW-0970] slow setup still misses by 44.5 ps after the ECO
   [WARNING FLW-0970] fast hold still misses by 4.9 ps after the ECO

Setup came out 6 ps worse than before the ECO although the repair's own
estimate ended at +0.9 ps. The log shows why: every repair ran with
``[WARNING EST-0027] no estimated parasitics. Using wire load models.``, so
the nets that a repair changed were judged by wire load models and not by
the routed database's wires. The next ECO must set a parasitics estimate
(from global routing) before it repairs, and must leave the clock nets'
wires alone unless a clock cell changed. 7_eco is therefore not the design
of record: the views, the sign-off run and the own checks below are of
6_final (``make signoff FINAL=6_final``).

Sign-off
--------

``make signoff`` was first started with the default FINAL=7_eco. Once the
ECO's router had stalled at 886 violations, that run was stopped ahead of its
views (the ECO stage itself ran to the end) and ``make signoff FINAL=6_final``
ran in the same clean clone of commit 869dca8. Its summary
(build/signoff_summary.txt):

.. code-block:: text

   commit 869dca8, results /work/signoff_run/build/flow/results/asap7/rtu/base
   PASS  flow          build/signoff_checks/flow.log
   PASS  views         build/signoff_checks/views.log
   FAIL  signoff       SIGNOFF OPEN rtu (not signed off): 24 passed; open: routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults (exit status 0)
   PASS  floorplan     build/signoff_checks/floorplan.log
   FAIL  stage_table   exit status 1 (build/signoff_checks/stage_table.log)
   PASS  fanout        build/signoff_checks/fanout.log
   PASS  scan_shift    build/signoff_checks/scan_shift.log
   PASS  vt_mix        build/signoff_checks/vt_mix.log
   PASS  clock_gating  build/signoff_checks/clock_gating.log
   PASS  reset_x       build/signoff_checks/reset_x.log
   PASS  lanes4        build/signoff_checks/lanes4.log
   SIGN-OFF SUMMARY FAIL (2 of 11 steps failed)

The sign-off run's verdict is SIGNOFF OPEN: every failed item is on the
pending list, each with its figure, and the figures equal those of
full_pass.rst (setup -38.3 ps at SS, hold +11.4 ps, power 51.666 mW, IR
drop 2.99% and 3.60%, two M4 spacing violations, one clock pin at 62.8 ps).
The record check now passes against runs/signoff.csv. The views step wrote
all eight hand-off views from 6_final.

Own checks on the routed database, from their logs:

.. code-block:: text

   check_vt_mix: PASS (SLVT is 22.72% of 57311 cells, limit 28%)
   check_scan_shift: PASS (12 chains shifted through, 73 s)
   pass chain lengths 466 to 467 (within 5%)
   FANOUT CHECK PASSED
   stage   flops  used_ps slack_ps  window         worst path
   1         205      798       64  OUT 533-775    u_weight/blend_weight[2]$_DFF_P_ -> u_blend/residual_data[9]$_DFF_P__clone1/D (setup)
   2         585      753      109  in 533-775     u_blend/residual_data[76]$_DFF_P__clone1 -> u_row/partial[451]$_DFF_P_/D (setup)
   3        1024      851       11  OUT 533-775    u_row/partial[322]$_DFF_P_ -> u_transpose/places[5].entries[4].value[15]$_DFF_P_/D (setup)
   4         578      777       85  OUT 533-775    u_transpose/places[2].entries[3].value[3]$_DFF_P_ -> u_col/base[395]$_DFF_P_/D (setup)
   5         264      769       93  in 533-775     u_col/base[254]$_DFF_P_ -> u_col/second_low[3]$_DFF_P_/D (setup)
   6         128      704      158  in 533-775     u_col/second_carry[82]$_DFF_P_ -> u_col/coef_abs[93]$_DFF_P_/D (setup)
   7          52      733      129  in 533-775     u_col/coef_first$_DFF_P_ -> u_cost/cost_value[25]$_SDFF_PP0_/D (setup)
   STAGE TABLE FAILED (3)

The stage table is a listed miss (signoff/pending). The clock tree check was
not a step of that summary (flow/signoff.sh runs it since). ``make
clock-tree FINAL=6_final`` ran afterwards from the same clone; it passes at
SS and FF and fails at TT on the one clock pin that sign-off also names:

.. code-block:: text

   core_clk slow: 5538 registers, insertion delay mean 351.2 ps, min 330.8 ps, max 384.9 ps, skew 54.1 ps
   pass slow: core_clk 1253 registers on port paths, -19.2 to +31.5 ps from the mean, worst 31.5 ps at u_pass/pass_out_valid$_DFF_P_ (bar 44.4 ps: 5.0% of 889.0 ps or 30.0 ps)
   apb_clk slow: 63 registers, insertion delay mean 189.7 ps, min 179.6 ps, max 196.7 ps, skew 17.1 ps
   core_clk typical: 5538 registers, insertion delay mean 265.8 ps, min 248.6 ps, max 297.1 ps, skew 48.5 ps
   FAIL typical: core_clk clock-pin slew at most 62.8 ps at u_pass/pass_out_valid$_DFF_P_/CLK, 62.8 ps without the macros, 1 of 5659 pins over 60.0 ps
   core_clk fast: 5538 registers, insertion delay mean 217.5 ps, min 201.7 ps, max 247.9 ps, skew 46.3 ps
   pass fast: core_clk 1253 registers on port paths, -15.8 to +21.9 ps from the mean, worst 21.9 ps at u_pass/pass_out_valid$_DFF_P_ (bar 44.4 ps: 5.0% of 889.0 ps or 30.0 ps)
   pass slow: utilization 45.2% (7955 um2 of cells over 23830 um2 of core less 6224 um2 of macros)

IR drop, where it comes from
----------------------------

``signoff run --only power,ir -D final=6_final`` (out folder of its own) gave
the same figures as the whole run: 2.99% on VDD and 3.60% on VSS. Its
analysis script states the sheet resistances that it sets: 0.401 ohm a square
on M7, M8 and M9, 0.38 on M6 and 0.463 on M5. From its per-segment currents
(ir/VDD.current.csv, ir/VSS.current.csv) and the grid's strap widths, the
share of the I2R loss in the wires of each layer, vias left out, is:

.. list-table::
   :header-rows: 1

   * - Net
     - M1, M2
     - M4, M5
     - M6
     - M7
     - M8
     - M9
   * - VDD
     - 2%
     - 6%
     - 7%
     - 13%
     - 32%
     - 41%
   * - VSS
     - 2%
     - 6%
     - 8%
     - 14%
     - 30%
     - 39%

So about 70% of the loss is in the 1.6 um M8 and M9 straps on a 21.6 um
pitch, which carry each bump's current sideways to the cells. Wider M8 and
M9 straps (and M7) are the change that this points to; it has not been
tried, and it needs a new floorplan stage and so a whole new pass. The loss
share is a guide to the drop, not the drop itself.
