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
