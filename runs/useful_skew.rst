Useful skew
===========

After the gate balance, the second floorplan still missed setup at SS by
24.4 ps in sign-off, worst from ``u_row/partial[602]`` into
``u_transpose/places[7].entries[3].value[15]``. On that path the launching
branch arrives 389 ps after the edge (late-derated) and the capturing one
330 ps (early-derated), and the two part at the root buffer:

.. code-block:: text

   0.3887 ^ u_row/partial[602]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
   1.2189 ^ u_transpose/places[7].entries[3].value[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.0136   clock reconvergence pessimism
  -0.0244   slack (VIOLATED)

The data path takes 823 ps, which meets the period with 21 ps to spare on an
ideal clock. The clock takes 45 ps of it: 19 ps of nominal skew and 27 ps of
the 5% derate on the 540 ps of latency that the two branches do not share.
Balancing the branches cannot recover the derate.

Branch slacks
-------------

A probe on the tree stage's database (4_cts of commit 93a1217, placement
parasitics) listed, for every clock gate, the worst setup slack into its
registers and out of them. The transpose entries had room on their
outgoing paths, the row pass had none:

.. code-block:: text

   GROUP u_row/u_stage_gate/u_icg                                     regs  649 in     -0.4 out    -21.2
   GROUP u_transpose/places\[7\].entries\[3\].u_entry_gate/u_icg      regs   16 in    -14.4 out     32.6
   GROUP u_transpose/places\[6\].entries\[1\].u_entry_gate/u_icg      regs   16 in    -16.0 out     49.8
   GROUP u_transpose/u_step_gate/u_icg                                regs  126 in    218.9 out     -2.5
   GROUP u_col/u_first_gate/u_icg                                     regs  715 in     -2.5 out      1.9

Over the 64 entries the incoming slack ran from -16.0 to +16.1 ps and the
outgoing from 3.1 to 94.3 ps.

Step
----

flow/clock_balance.tcl now ends with a useful skew step. A branch is moved
one delay buffer later, or gives back a buffer of the balance step, only
where that raises the worse of its two slacks by 2 ps. The first trial moved
every branch under 20 ps of slack, port paths included. The committed step
moves only branches that miss setup and keeps every branch with a register
on a port path in place, since sign-off holds those within 5% of the period
of the mean.

Trial on the second floorplan's placement
-----------------------------------------

The first trial's tree and global route stages ran from the placed database
of commit 93a1217 (stages kept, four threads) in a build folder of their
own:

.. code-block:: text

   [INFO FLW-0956] Useful skew round 1: 60 branches moved, worst setup -91.2 ps (slow)
   [INFO FLW-0956] Useful skew round 2: 16 branches moved, worst setup -91.2 ps (slow)
   [INFO FLW-0957] Useful skew: 79 delay buffers added, 0 balance buffers taken out.
   tree after repair slow: setup WNS -4.5 ps TNS -20 ps, hold WNS 10.9 ps TNS 0 ps
   global route slow: setup WNS -28.0 ps TNS -591 ps, hold WNS 10.6 ps TNS 0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - 93a1217
     - first trial
   * - setup WNS at SS after the tree's repair (ps)
     - -21.2
     - -4.5
   * - setup TNS at SS after the tree's repair (ps)
     - -413
     - -20
   * - setup WNS at SS after global route (ps)
     - -42.1
     - -28.0
   * - setup TNS at SS after global route (ps)
     - -1924
     - -591
   * - hold WNS at FF after global route (ps)
     - 9.8
     - 9.0
   * - hold cells at global route
     - 174
     - 293
   * - core_clk latency at SS after global route, mean and spread (ps)
     - 403.7, 45.9
     - 410.5, 113.4
   * - global route overflow
     - 0
     - 0
   * - cell area (um2)
     - 14201
     - 14191

The worst setup before repair (-91.2 ps) does not move with the step,
because the paths behind it are the ones that the repair then fixes. The
latency spread at the registers widens, as it must, from the delayed
entries.

Second trial, the committed step
--------------------------------

The second trial ran placement again from the second floorplan's floorplan
database with the fixed cloning step and supply tie (commit 66b9b57), and
the tree and global route with the step as committed at 65eae2e, which
leaves port-path branches in place (1,323 cells on port paths):

.. code-block:: text

   [INFO FLW-0956] Useful skew round 1: 53 branches moved, worst setup -85.4 ps (slow)
   [INFO FLW-0957] Useful skew: 64 delay buffers added, 0 balance buffers taken out; 1323 port path registers left in place.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   tree after repair slow: setup WNS -3.4 ps TNS -21 ps, hold WNS -15.4 ps TNS -15 ps
   tree after repair fast: setup WNS 175.3 ps TNS 0 ps, hold WNS -21.2 ps TNS -31 ps
   global route slow: setup WNS -29.9 ps TNS -558 ps, hold WNS 11.9 ps TNS 0 ps
   global route fast: setup WNS 186.9 ps TNS 0 ps, hold WNS 5.3 ps TNS 0 ps

Setup after global route is 12.2 ps better than without the step, with no
overflow, 419 hold cells and 14,178 um2 of cells (59%).

The tree's hold repair left three endpoints under zero, worst a scan hop
from ``u_row/row_phase$_DFF_P__clone6`` (QN straight into the next flop's
SI) to ``u_transpose/places[6].entries[5].value[15]`` at -21.2 ps at FF, with
801 ps of setup slack on that pin. The repair did not buffer it in over a
thousand iterations, most likely because the driver's own setup slack bars a
buffer there. The other two were D pins of delayed transpose entries at
-9.7 and -2.1 ps. flow/hold_mend.tcl now puts a cell ahead of each such pin
where the pin's setup slack allows. On a scratch copy of this trial's tree
database it took five cells:

.. code-block:: text

   before: hold slow -15.4 ps, fast -21.2 ps, setup slow -3.37 ps
   [INFO FLW-0966] Hold mend round 1: 4 delay cells, hold WNS 13.7 ps slow, -1.6 ps fast
   [INFO FLW-0966] Hold mend round 2: 1 delay cells, hold WNS 13.7 ps slow, 0.5 ps fast
   after: hold slow 13.7 ps, fast 0.5 ps, setup slow -3.33 ps

Mending every endpoint under the 10 ps repair margin instead took 382 cells,
cost 4.3 ps of setup and still left the -2.1 ps pin, whose setup slack was
too small, so only misses are mended.

Third trial, with the hold mends
--------------------------------

The tree and global route stages ran again at commit 3f7726f, with the hold
mends after the tree's repair, from the second trial's placed database:

.. code-block:: text

   [INFO FLW-0966] Hold mend round 1: 2 delay cells, hold WNS 13.7 ps slow, -1.5 ps fast
   [INFO FLW-0966] Hold mend round 2: 2 delay cells, hold WNS 13.7 ps slow, 0.7 ps fast
   tree after repair slow: setup WNS -3.4 ps TNS -21 ps, hold WNS 13.7 ps TNS 0 ps
   tree after repair fast: setup WNS 175.3 ps TNS 0 ps, hold WNS 1.1 ps TNS 0 ps
   [INFO RSZ-0032] Inserted 587 hold buffers.
   global route slow: setup WNS -33.3 ps TNS -728 ps, hold WNS 11.8 ps TNS 0 ps
   global route fast: setup WNS 186.5 ps TNS 0 ps, hold WNS 2.6 ps TNS 0 ps

The same placement, tree and global route stages, run from the floorplan
at commit c4900b0's flow with the stages' own thread counts (8 for
placement, 10 after), gave exactly these figures.

The tree stage now ends with hold met at both corners. After global route
setup is 3.4 ps worse than in the second trial, from the same tree figures,
and the global route stage's repair added 587 hold cells against 419. No
overflow, 14,189 um2 of cells (60%).

.. list-table::
   :header-rows: 1

   * - Figure
     - 93a1217
     - second trial
     - third trial
   * - setup WNS at SS after the tree's repair (ps)
     - -21.2
     - -3.4
     - -3.4
   * - hold WNS at FF after the tree's repair (ps)
     - 9.7
     - -21.2
     - 1.1
   * - setup WNS at SS after global route (ps)
     - -42.1
     - -29.9
     - -33.3
   * - setup TNS at SS after global route (ps)
     - -1924
     - -558
     - -728
   * - hold WNS at FF after global route (ps)
     - 9.8
     - 5.3
     - 2.6
   * - hold cells added at global route
     - 174
     - 419
     - 587

Open
----

- A detailed route of the committed flow's global route was started in the
  main build folder and stopped by hand in its fourth pass, for lack of
  session time. Its first three passes ended with 18,985, 3,424 and 2,518
  violations; the first took 16 min 16 s on ten threads, against 18,727
  violations in 17 min 45 s on the second floorplan, so the step leaves
  routability about where it was.
- No routed database with the step exists. On the second floorplan the
  routed setup was 17.7 ps better than at global route (-42.1 to -24.4 ps),
  which would put the committed flow near -15 ps before the ECO. That is an
  estimate, not a run.
- The global route stage's own hold repair has no mend step. Its hold at FF
  is 2.6 ps, under the 10 ps margin, and the ECO repairs and mends hold on
  the routed database.
