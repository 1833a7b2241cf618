Release RTL at 800 ps
=====================

Before the grade was planned, the release's RTL was timed at the grade's
period in two ways: the release's own placed database (3_place.odb of
release 1.1, built at 889 ps) read with the grade's constraints
(constraints/rtu_1250_func.sdc), and a build of release 1.2's RTL (release
1.1 with ECO 1) through placement and the tree at 800 ps with ``make ...
GRADE=1250`` at commit b1d600b, before any module of the grade existed.

Release database at 800 ps
--------------------------

The stage table (scripts/stage_table.tcl with a floor of 480 ps and a
planning figure of 685 ps) is in stage_table_release_800.txt. Every stage
is over 685 ps, and the seven stages use 5.56 ns in all:

.. code-block:: text

   1         205      824      -90  ok >=480    over 685      u_weight/blend_weight[12]$_SDFF_PP0_ -> u_blend/residual_data[43]$_DFF_P__clone1/D
   3        1024      827      -94  ok >=480    over 685      u_row/partial[501]$_DFF_P_ -> u_transpose/places[6].entries[0].value[15]$_DFF_P_/D
   7          52      714       25  ok >=480    over 685      u_col/coef_first$_DFF_P__clone1 -> u_cost/cost_value[21]$_SDFF_PP0_/D

Outside the stages, the endpoints under +30 ps of placed slack (WNS
-93.9 ps, TNS -64,868 ps over 1,442 endpoints) fall into three more groups:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack (ps)
     - Cause
   * - ``u_sweep/read_size`` to ``u_weight/blend_weight``
     - -78.0
     - the 1,024-entry shape table lookup and the weight adds in one cycle
   * - ``u_weight/blend_side`` to ``u_blend/residual_data``
     - -66.5
     - one register selecting 240 bits of read data
   * - ``cand_valid`` to ``u_load/g_bank[*].count``
     - +2.3
     - about 340 ps of accept and count logic behind 400 ps of input delay

The worst paths, cell by cell, showed where the time goes. With the
synthesis script's ``-noabc``, every carry-propagate add is a ripple of MAJ
cells at about 30 ps a bit (nine in a row in the column multiples), and the
buffer trees of registers that drive a whole row of lanes take 100 to
290 ps (the column index of the transpose read, 290 ps, and a column
multiple register with 21 loads, 300 ps).

Release 1.2's RTL built at 800 ps
---------------------------------

.. code-block:: text

   synth: done in 199 s
   floorplan: done in 115 s
   place: done in 1045 s
   tree before repair slow: setup WNS -116.6 ps TNS -52432 ps, hold WNS -64.6 ps TNS -31315 ps
   tree after repair slow: setup WNS -79.9 ps TNS -14487 ps, hold WNS 21.0 ps TNS 0 ps
   tree after repair fast: setup WNS 134.5 ps TNS 0 ps, hold WNS -0.4 ps TNS -0 ps
   cts: done in 3108 s

Placement repair at 800 ps brought the stages to 761 to 797 ps (2% more
cell area than at 889 ps, 58% of the core), still all over 685 ps, and the
tree took 52 minutes, most of it in hold repair after useful skew had moved
the transpose buffer's gates to rescue setup. Global route then repaired
setup for 35 minutes with the worst slack held at -90.4 ps, and was stopped
by hand. No figure of it is used.

Sign-off's early run on this placed database found one unconstrained
endpoint, ``u_row/row_phase$_DFF_P__clone46/D``, on a net with no driver.
The cloning script takes the sink lists of a round before it clones any
register of that round, so a copy made early in a round loses its driver
when the register that drives it is cloned later in the same round. The
release's database does not have such a net (its early and sign-off runs
found none), but its script has the same flaw. The grade's placement
therefore runs flow/clone_mend.tcl after cloning, which moves such a D pin
back onto its source's D net and fails on any undriven net that is left.
On this database the check failed on the one net and passed once the pin was
moved. The release keeps its script as it was built, because its stages
read it.

Decision
--------

Eight stages would average 707 ps with one more flop's overhead, so the
grade was planned with nine, and with the table lookup moved a stage ahead,
the side select decoded with the weights, and the port paths behind
``cand_valid`` restructured (Shortite-RTU specification, 1.25 GHz grade).
