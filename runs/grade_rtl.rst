Grade RTL and its placement
===========================

The grade's RTL was written one side at a time, each side placed at 800 ps
with the other side still the release's, and then integrated (commit
cf86902). Each side was judged by its placed stage table (ideal clocks, the
grade's constraints, floor 480 ps, planning figure 685 ps) and by the
released testbench at ``+period_ns=0.8`` with the latency of its own cut.

Row side and weights
--------------------

.. list-table::
   :header-rows: 1

   * - Cut
     - R to B1
     - to row stage 1
     - to row stage 2
     - to transpose (ps)
   * - release's three stages at 800 ps
     - 824
     - 824
     - 827 (one stage)
     -
   * - first four-stage cut
     - 659
     - 729
     - 616
     - 693
   * - multiples in carry-select blocks, low residual bits copied behind their own gate, 9 low bits added in row stage 2
     - 639
     - 708
     - 587
     - 693

The shape table lookup, registered from the sweep's candidate registers
with the read bundle, went from -78 ps to +115 ps of placed slack, and the
blend's side select, decoded with the weights into one-hot source selects,
from -66 ps to +92 ps. Two things did not work as written: ABC rebuilt
hand-written carry-select and split adds as ripples, and Yosys merged equal
register copies despite a keep attribute.

Column pass and cost
--------------------

.. list-table::
   :header-rows: 1

   * - Cut
     - C1
     - C2
     - C3
     - C4
     - cost (ps)
   * - release's four stages at 800 ps
     - 813
     - 817
     - 738
     - 714
     -
   * - first five-stage cut
     - 737
     - 654
     - 612
     - 664
     - 728
   * - prefix carries kept level by level, first 4:2 level of the sum in C4, select copies per byte
     - 699
     - 644
     - 572
     - 683
     - 583

The same RTL placed up to 40 ps apart from one run to the next while it was
being changed, so differences of that size between rows mean little.

Input ports
-----------

With the late accept moved onto clock-gate enables in the load unit and the
queue, ``cand_valid`` went from +2.3 ps to +82.9 ps of placed slack, and
every input port path of the grade's placement has at least +64 ps. A
k-induction proof of a harness that runs the released and the new load unit
and queue side by side (written for the change, not kept in the
repository) showed every output and register equal with ``scan_en`` low, at
LANES = 8 and 4. The proof of the surviving load mutant passes on the
grade's sources (``make prove-load-mutant GRADE=1250``).

Integrated placement
--------------------

``make place GRADE=1250`` at commit 8e4a68c (stage table in
stage_table_1250_place1.txt):

.. code-block:: text

   1         227      690       51  ok >=480    over 685      u_buffer/r_data_side1[161]$_DFF_P_ -> u_blend/residual_low[3]$_DFF_P__clone1/D
   2        1068      727       11  ok >=480    over 685      u_blend/residual_low[24]$_DFF_P__clone1 -> u_row/merges[4].vector[696]$_DFF_P_/D
   5         578      710       30  ok >=480    over 685      u_transpose/read_select[167]$_DFF_P_ -> u_col/base[219]$_DFF_P_/D
   8          66      725       13  ok >=480    over 685      u_col/third_rounded_carry[7]$_DFF_P_ -> u_col/coef_partial_inverted[59]$_DFF_P_/D
   register depth from R to the cost register: 9

Placed setup at SS is +8.7 ps (ideal clocks), so neither bar before the
tree is met: four stages are over 685 ps, and five endpoint groups are
under +20 ps. The design area is 13,910 um2, 56.5% of the core before
placement and 58.4% after it, and SLVT is 24.6% of the cells. Lowering
ABC's target from 800 ps to 680 ps gave the same placed stage table, and
450 and 300 ps the same cells by type, so ABC's target is no lever here.

Cloning left 27 nets with loads and no driver at the end of the round in an
earlier placement of this RTL. Each held only a register's own SI on the
output of a buffer that cloning had removed, and stitching moves every SI
onto its chain, so the grade's check for undriven nets runs after the
chains are stitched.

CI dry run
----------

``.ci/run`` in a shallow clone of commit 8e4a68c with an empty HOME, where
release 1.2's commit is not in the history, so that the releases' bench,
coverage and mutant checks ran too (the worst case), beside the grade's own
placement in the main checkout: 16 steps in 988 s, 14 passed. The grade's
load mutant proof failed to elaborate, because its harness connected two
sweep outputs that the grade no longer has, and the floorplan check held the
grade to the release's starting utilization of 54 +- 2%. Both were fixed at
commit 5407bbc.

Tree and global route of the first placement
--------------------------------------------

``make grt GRADE=1250`` on that placement (commit 5407bbc, whose changes
after 8e4a68c do not reach these stages):

.. code-block:: text

   tree before repair slow: setup WNS -63.9 ps TNS -1279 ps, hold WNS -50.1 ps TNS -19641 ps
   tree after repair slow: setup WNS -6.9 ps TNS -8 ps, hold WNS 21.6 ps TNS 0 ps
   tree after repair fast: setup WNS 168.2 ps TNS 0 ps, hold WNS 8.4 ps TNS 0 ps
   tree after repair core_clk slow: 7169 registers, latency mean 385.8 ps, min 359.9 ps, max 420.5 ps, spread 60.5 ps
   cts: done in 721 s
   global route slow: setup WNS 0.2 ps TNS 0 ps, hold WNS 17.4 ps TNS 0 ps
   global route fast: setup WNS 164.1 ps TNS 0 ps, hold WNS 10.0 ps TNS 0 ps
   grt: done in 612 s

Global route has no overflow (33.6% of the resources used, M2 at 58.9%).
Setup at global route is +0.2 ps after its repair, against -31.6 ps for
the release's rebuild at 889 ps (run record "Rebuild from an empty
folder"), so the rule for starting detailed routing is met, and it was
started on this database in a separate work folder while the RTL was cut
again for the placement bars. The useful skew held six moves for the 1,320
port path registers, which end within 18.9 ps of the mean at SS and FF,
under the grade's 40 ps (Design review, G10). The spread of the core_clk
registers after the tree is 60.5 ps, more than the 48 ps that the planning
figure allows.

Second cut for the placement bars
---------------------------------

Both sides were cut again on the integrated RTL, each placed in a work
folder of its own (placement came out the same at 2, 3, 4 and 8 threads).

.. list-table::
   :header-rows: 1

   * - Stage (ps)
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - first integrated placement (commit 8e4a68c)
     - 690
     - 727
     - 623
     - 665
     - 710
     - 674
     - 626
     - 725
     - 574
   * - row side cut again (not adopted)
     - 665
     - 725
     - 665
     - 691
     - 734
     - 654
     - 612
     - 669
     - 575
   * - column side cut again (commit ce184d9)
     - 682
     - 690
     - 608
     - 682
     - 694
     - 628
     - 555
     - 650
     - 553

The row side's second cut moved one compression level out of row stage 1,
widened the kept-prefix low add of row stage 2 to 11 bits and took the
shape lookup over two cycles. It mended stage 1 and the lookup path
(+130 ps), but left stage 2 at 725 ps, put stage 4 at 691 ps and added
2,500 cells, so it was not adopted. The column side's second cut copied
the read selects for every 4 bits of an element, formed the rounded sum's
sign in column stage 3 for both low carries and gave stage 3's low adds
kept prefix carries: stage 8 went from 725 to 650 ps and stage 5 from 710
to 694 ps, for 4,191 more cells (61,804 synthesized, 28.8% SLVT; the limit
of 28% is judged on the placed cells, 24.6% in the first placement) and
59.4% placed. Its stage table is in stage_table_1250_place2.txt. Stages 2
and 5, at 690 and 694 ps, are still over 685 ps, so the bars before the
tree are still not met; the worst stage-table slack is +46 ps on ideal
clocks.

The detailed route started on the first placement (commit 5407bbc) is of
the RTL before this cut.

Before landing
--------------

``.ci/run`` in a shallow clone of commit ce184d9 with an empty HOME (the
worst case, every configuration's checks) passed all 16 steps in 1270 s,
beside the grade's detailed route on 14 threads and release 1.2's sign-off
run. Its placement of the grade, at 8 threads, gave the same stage table as
stage_table_1250_place2.txt. ``make signoff-eco1 SIGNOFF_ARGS="-j 4"`` in a
clean clone of the main checkout at commit 50ba69e, beside the grade's
work, ended in SIGNOFF PASS at ``rtu_eco1`` (30 passed, the record check
against runs/signoff.csv among them) with every project check passing, so
release 1.2 still signs off with the changed Makefile and scripts. Release
1.1's own ``make signoff`` was not run again.

Open items
----------

The runs above leave these items open:

- The grade's shift constraints are the release's (constraints/rtu_shift.sdc),
  but its func constraints are a copy of constraints/rtu_func.sdc with the
  grade's period and budgets, because the release's stages read that file
  and a change to it would rebuild them. For the same reason the grade's
  placement hook flow/place_post_1250.tcl repeats the four lines of
  flow/place_post.tcl around the mend of flow/clone_mend.tcl.
- flow/clone.tcl can leave a register copy's D, or a register's own SI, on
  a net with no driver, when a register and its driver are cloned in the
  same round (run record "Release RTL at 800 ps"). Release 1.1 and 1.2 do
  not have such a net (sign-off's constrained check), but their script
  keeps the flaw. Only the grade mends it and checks every net.
- The grade's port path change was shown equal to the release's load unit
  and queue by a k-induction proof of the two side by side with
  ``scan_en`` low, written for the change and not kept in the repository.
  No committed check counts the grade's select copies after synthesis, and
  no script enforces the two placement bars; the stage table reports them.
