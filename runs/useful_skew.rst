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

Open
----

- The trial moved port-path branches (``u_load/g_bank[1]``, ``[3]``), which
  the committed step no longer does. The committed step's own run is below
  once it has ended.
- No routed database with the step exists. On the second floorplan the
  routed setup was 17.7 ps better than at global route (-42.1 to -24.4 ps).
