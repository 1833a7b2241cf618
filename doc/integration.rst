Shortite-RTU integration notes
==============================

Shortite-RTU is handed over as one flat hard block, ``rtu``, of
197.424 x 124.2 um in ASAP7. It holds about 57,000 cells and four
fakeram7_64x256 SRAMs, runs on ``core_clk`` at 889 ps and ``apb_clk`` at 5 ns,
and has the functional mode ``func`` and the scan shift mode ``shift``. What is
seen at its ports is given in the interface note (Shortite-RTU interface), and
how it is built in the specification (Shortite-RTU specification). This note
gives what a top level needs in order to place, connect, time, power and test
the block.

The block is signed off: release 1.2 (commit a33e0ba) ended in SIGNOFF PASS
at the level ``rtu_eco1`` with every project check passing, and release 1.1
(commit 6235e38) at the level ``rtu``. The remaining weaknesses are listed
at the end. Every figure below names the run that made it. The design of
record is 9_eco1 of release 1.2: release 1.1's 8_swap with ECO 1 in its
metal layers (section Release 1.2 below, run record "ECO 1"). 8_swap is the
ECO stage's 7_eco of the 6_final built from an empty folder at commit
f87531d, with five cells swapped between threshold voltages (run records
"Rebuild from an empty folder" and "Threshold swap on the routed
database"). ECO 1 changed no cell, so the figures of 8_swap that this note
gives hold for 9_eco1 too unless it says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Run record
     - Database
   * - release run 1.1
     - Threshold swap on the routed database
     - 8_swap of commit 6235e38 (RTL 12f72e2; stages up to the ECO as built at commit f87531d, run record "Rebuild from an empty folder"); views, sign-off (``signoff run --record``), stage table, clock tree and scan shift all from ``make signoff`` at that commit
   * - release run 1.2
     - ECO 1
     - 9_eco1 of commit a33e0ba (8_swap as above with ECO 1); views, their comparison with release 1.1's, sign-off (``signoff run --record``) and every project check from ``make signoff-eco1`` at that commit

Views
-----

``make views`` writes every view into build/views/ from release 1.1's
database (8_swap, or 7_eco and 6_final with ``FINAL``), and ``make
eco1-views`` also writes release 1.2's from 9_eco1 into build/views_eco1/
and compares the two sets. Release 1.2's views were written from 9_eco1 by
its release run. Their stand-alone constraints, read back in a fresh
session, time exactly as the committed ones at SS (func: setup WNS 2.1 ps,
no failing endpoint, hold WNS 20.5 ps; shift: setup WNS 7594.8 ps, no
failing endpoint, hold WNS 38.3 ps), and the abstract passes
scripts/check_lef.py. Release 1.1's views time the same, with 7599.5 ps
of shift setup.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is written
   * - layout
     - ``rtu.gds``
     - the final database's stream. Each SRAM is an empty cell named fakeram7_64x256, because the kit has no layout for it, and the top supplies the memory's layout.
   * - abstract
     - ``rtu.lef``
     - ``write_abstract_lef`` on the final database. M1 to M7 are blocked over the whole block, so the top reaches only the pins at the edges. The supply pins are the M9 straps.
   * - timing models
     - ``rtu_ss.lib``, ``rtu_ff.lib``
     - ``write_timing_model`` on the final database with its parasitics and the func constraints, with the tree built. Each corner is written in an OpenROAD session of its own with only that corner's Liberty (and the SRAM's typical view) loaded, because with both corners loaded the fast model takes the slow clock-to-output. The input drivers are left out while the constraints are read, because the model would count the clock port's driver into every arc, and the top times its own drivers.
   * - netlist
     - ``rtu.v``
     - the final netlist, with the scan chains, clones, spare cells and the four SRAM instances
   * - parasitics
     - ``rtu.spef``
     - the final database's extraction. The kit has one set of extraction rules, so one file serves SS and FF.
   * - constraints
     - ``rtu_func.sdc``, ``rtu_shift.sdc``
     - written for each mode from the final database with the slow corner loaded alone, with every reference pin and figure resolved, so that they stand alone and source nothing. Each is read back in a fresh session and timed at SS against the committed constraints, and any difference fails ``make views``. The committed constraints pick each corner's reference pin at that corner, so at FF the written file's pin can sit a few ps off the FF mean arrival.

There is no model at the typical corner.

Placement and pins
------------------

The block is a rectangle of 197.424 x 124.2 um, LEF class BLOCK, designed for
orientation R0 with the CU and candidate sources to the north, the cost, APB
and test to the south, and the pass-through bus running west to east. Its pins
stand on the kit's track grids relative to the block's origin. Placed in R0
with its origin on a multiple of 0.192 um from the top's origin in x and y,
which is a whole number of M4/M5 pitches (0.048 um) and M6/M7 pitches
(0.064 um), every pin lands on the top's tracks when the top uses the
platform's track definitions.

Every pin is 0.192 um deep at the die edge. The bits of a group alternate
between two layers, M5 and M7 on the north and south edges and M4 and M6 on
the west and east edges, so each layer carries a pin every 0.192 um. The two
layers snap to their own tracks, so two neighbours can stand in either order
(seen in the APB group). The extents below, pin centres along each edge,
were read from the abstract that the release run wrote for the design of
record.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group, in order along the edge
     - Extent (um)
   * - north, west to east
     - ``cu_valid``, ``cu_start``, ``cu_last``, ``cu_size[0:3]``, ``cu_data[0:239]``, ``cu_ready``
     - x 86.84 to 110.48
   * - north
     - ``cand_valid``, ``cand_desc[0:15]``, ``cand_ready``
     - x 112.81 to 114.38
   * - south, west to east
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0:11]``, ``apb_pwdata[0:31]``, ``apb_pstrb[0:3]``, ``apb_pprot[0:2]``, ``apb_prdata[0:31]``, ``apb_pready``, ``apb_pslverr``
     - x 88.08 to 96.35
   * - south
     - ``core_clk``, ``apb_clk``, ``core_rst_n``, ``apb_rst_n``
     - x 98.56 to 98.77
   * - south
     - ``cost_valid``, ``cost_tag[0:6]``, ``cost_value[0:25]``
     - x 101.10 to 104.21
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[0:11]``, ``scan_out[0:11]``
     - x 106.57 to 108.88
   * - west, south to north
     - ``pass_in_valid``, ``pass_in_data[0:255]``
     - y 1.60 to 26.17
   * - east, south to north
     - ``pass_out_valid``, ``pass_out_data[0:255]``
     - y 1.60 to 26.17

Routing layers
--------------

Signals use M1 to M7. The router works on M2 to M7, M1 is used only inside the
cells, and the pins are on M4 to M7. M8 and M9 carry the block's power grid
only. The top routes no signal across the block and joins the block's supply
on the M9 straps.

Timing
------

The committed constraints, and the views written from them, set the clocks
below. Both modes take 5% derates early and late on cells and nets, and 10% on
the SRAMs, whose Liberty has only a typical view.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - func
     - 889 ps
     - 27 ps
     - 8 ps
   * - ``apb_clk``
     - func
     - 5 ns, asynchronous to ``core_clk``
     - 150 ps
     - 10 ps
   * - ``core_clk``, ``apb_clk``
     - shift
     - 10 ns each, in phase
     - 150 ps
     - 8 ps and 10 ps

Port budgets
~~~~~~~~~~~~

Every input is driven by a BUFx2_ASAP7_75t_L and every output sees 4 fF in the
constraints. The minimum delay is 0 on every port. The maximum delays are
these.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - func, in and out
     - shift, in and out
   * - CU load, ``cu_*``
     - north
     - ``core_clk``
     - 355 ps
     - 445 ps
   * - candidates, ``cand_*``
     - north
     - ``core_clk``
     - 445 ps
     - 445 ps
   * - cost, ``cost_*`` (out)
     - south
     - ``core_clk``
     - 445 ps
     - 445 ps
   * - pass-through, ``pass_in_*`` and ``pass_out_*``
     - west, east
     - ``core_clk``
     - 400 ps
     - 445 ps
   * - APB, ``apb_p*``
     - south
     - ``apb_clk``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in[11:1]``, ``scan_out[11:0]``
     - south
     - ``core_clk``
     - 445 ps
     - 2.0 ns
   * - ``scan_in[0]``
     - south
     - ``apb_clk``
     - 2.0 ns
     - 2.0 ns

- The resets are asynchronous. Each is bounded to 889 ps from its pin to its
  synchronizer and the ready gates, with no hold check.
- ``scan_en`` is low in func and bounded to 889 ps to the scan flops and clock
  gates, with no hold check. ``scan_mode`` is held at 0 in func, and both are
  held at 1 in shift.

The budgets count from the mean arrival of the port's clock at the block's own
registers, not from its clock pin. Once the tree is built the constraints pick
a reference pin at that arrival at each corner. The top therefore keeps every
budget whole when the block's clock pin leads the top's own registers by the
block's mean insertion delay below. Any other difference moves time between
the block's budgets and the top's. The timing models carry the insertion delay
in their arcs, which count from the clock pin.

Clock tree
~~~~~~~~~~

Latency is taken at each register's clock pin, midway between early and late,
as the budgets count it. The spread is the latest register less the earliest.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Spread (ps)
     - Run
   * - ``core_clk``
     - SS
     - 5543
     - 380.6
     - 351.9
     - 447.2
     - 95.3
     - release run, clock_tree
   * - ``core_clk``
     - TT
     - 5543
     - 287.0
     - 262.1
     - 336.1
     - 74.0
     - release run, clock_tree
   * - ``core_clk``
     - FF
     - 5543
     - 233.7
     - 211.4
     - 272.8
     - 61.4
     - release run, clock_tree
   * - ``apb_clk``
     - SS
     - 63
     - 197.2
     - 187.7
     - 203.6
     - 15.9
     - release run, clock_tree
   * - ``apb_clk``
     - FF
     - 63
     - 113.3
     - 107.3
     - 118.0
     - 10.7
     - release run, clock_tree

The 1,261 ``core_clk`` registers on port paths lie from -24.3 to +31.6 ps
around the mean at SS, -19.2 to +25.1 ps at TT and -15.9 to +22.3 ps at FF,
against a bar of 44.4 ps. The worst of them at SS is
``u_pass/pass_out_valid``, whose clock pin, 81.5 um from its leaf buffer,
the ECO drives through a buffer of its own; at TT and FF it is
``u_col/second_sum[58]``, the first flop of scan chain 10. The 54
``apb_clk`` port registers lie within 9.5 ps of their mean. Clock-pin slew
at TT is at most 56.9 ps at registers (``u_col/coef_tag[6]``), and 64.2 ps
at an SRAM clock pin at SS, which the 60 ps limit does not cover.

The SRAM clock pins are hung on the ungated ``core_clk`` tree ahead of the
registers' mean, which the macros' 50 ps of hold needs. The flow aims at 60
to 110 ps at FF on the tree stage's estimates. In the design of record the
four SRAMs are 79.8 to 94.8 ps ahead at FF, 94.9 to 110.7 ps at TT and 121.5
to 142.4 ps at SS (``u_sram_s0_b0`` the latest of them), all within the
flow's window at FF. Setup on their address and write data paths is met.

Slack
~~~~~

Sign-off timing of the design of record, with extracted parasitics and 5%
OCV (release run, ``signoff run``, slack):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +2.1
     - +20.5
   * - func
     - TT
     - +128.9
     - +14.7
   * - func
     - FF
     - +187.8
     - +8.9
   * - shift
     - SS, TT, FF
     - at least +4,789.2
     - +20.5, +14.7, +8.9

Hold is repaired to 10 ps above the uncertainty up to global route (15 ps
on the first floorplan), because a block's hold reads 4 to 6 ps worse in
flat timing at the top than alone. Detailed routing takes most of that back
on a few scan hops (6_final kept 0.07 ps at FF), and the ECO repairs it
again on the routed parasitics: the design of record keeps 8.9 ps at FF.
The threshold swap left hold unchanged at every corner. A top that times flat reads ``rtu.v`` and links it, and reads
``rtu.spef`` with ``-path`` set to the block's instance.

Pass-through bus
----------------

The top's 256-bit bus and its valid enter on the west edge and leave on the
east edge after two register stages, with a latency of exactly two
``core_clk`` cycles and no other logic.

- The first stage is fenced under the west SRAM stack beside the
  ``pass_in`` pins, and the second under the east stack beside the
  ``pass_out`` pins. Both pin groups lie at y 1.60 to 26.17 um, valid lowest
  and data bit 0 next above it.
- The budget is 400 ps in and 400 ps out, on ``core_clk`` (445 ps in shift).
- The data stages load only with their valid, so ``pass_out_data`` holds the
  last beat while ``pass_out_valid`` is low.
- The bus has no reset. It keeps flowing through a core reset, and after
  power-up its valid bits are defined two cycles after ``pass_in_valid`` is.
- Its registers are scan flops on the chains, so the bus carries no beats while
  the block shifts.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low, asserted asynchronously, and
released inside the block through a two-stage synchronizer of their own
domain. The outcome of each reset alone, and the first access after each, are
given in the interface note (Shortite-RTU interface, section Resets). In short:

- A core reset alone clears the queue, both sides, the sweep, the pipeline,
  the cost output and the registers. ``cu_ready``, ``cand_ready`` and
  ``cost_valid`` are low from the moment it is asserted. The SRAM contents are
  kept, but no side is marked loaded. The pass-through bus is not touched.
- During a core reset, and until the APB side has seen its end, every APB
  access completes with ``apb_pslverr`` = 1, read data 0 and no effect, for a
  pulse of any width.
- An APB reset alone returns the APB slave to idle and abandons an access in
  progress. The core keeps running.
- After a core reset, the CU and candidate ports take their first transfer as
  soon as ``cu_ready`` and ``cand_ready`` rise, a few cycles after
  ``core_rst_n`` rises. ``cand_ready`` rises only once the first load has
  completed. After an APB reset the next access completes normally.

These outcomes need the ``apb_clk`` period to be at least twice the
``core_clk`` period (5.6 times at 5 ns and 889 ps). From release 1.2 the two
resets may come in any order and at any spacing. Release 1.1 needs a reset
timing rule at the top: no core reset may start (``core_rst_n`` falling)
within five ``apb_clk`` periods after ``apb_rst_n`` rises, 25 ns at the
specification's clocks, because outside it an access can end with an error
and still take effect (Design review, V1). At power-up both resets must be
asserted together with both clocks running, and ``apb_rst_n`` must stay low
across at least three rising ``apb_clk`` edges before either is released
(Shortite-RTU interface, section Resets). In ``scan_mode`` the
synchronizers are bypassed, so the tester holds both resets released through
shift.

Scan
----

The block has 12 scan chains, nine of 467 flops and three of 466 (the
stitching report of the design of record's build). The release run shifted
a pattern through all 12 in the routed netlist (scripts/check_scan_shift.sh,
PASS). Every flop except the four reset synchronizer flops and the spare
flops is on a chain.

- Chain 0 starts at ``scan_in[0]`` with the ``apb_clk`` flops, then passes a
  DLLx1 lockup latch (``scan_lockup``) on ``apb_clk``, and goes on through
  ``core_clk`` flops. ``scan_in[0]`` is timed on ``apb_clk``.
- The scan flops give QN only, so the data inverts at every flop. Patterns are
  made from the final netlist.
- In shift both clock ports run at 100 MHz in phase from the tester, with
  ``scan_en`` and ``scan_mode`` at 1 and both resets at 1. The clock gates pass
  the clock through their test enable.
- Every scan port that stitching connects gets a BUFx4
  beside its pin (the 12 ``scan_in``, the 12 ``scan_out`` and ``scan_en``,
  25 ports).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Use
   * - ``scan_mode``
     - in
     - 1 for a whole test session, 0 in functional use
   * - ``scan_en``
     - in
     - 1 while shifting, 0 in functional use
   * - ``scan_in[11:0]``
     - in
     - chain inputs
   * - ``scan_out[11:0]``
     - out
     - chain outputs

Power
-----

The supply pins are the M9 straps of VDD and VSS, which run north to south
across the core (y 1.07 to 123.13 um). Since the second floorplan they are
2.0 um wide and 1.0 um apart, VDD and VSS in turn, one strap of each rail
every 6.0 um. On the first floorplan they were 1.6 um wide, one of each rail every
21.6 um.

The block's IR drop is judged with sources standing in for the chip's bumps,
and the top must match that assumption or run the analysis again with its own
bump positions:

- bumps on a 50 um pitch for each rail, VDD at (25 + 50i, 25 + 50j) um from
  the block's origin and VSS offset from them by 25 um in both directions,
  which puts 8 VDD and 6 VSS bumps over the block
- a 16 um pad for each bump, feeding every M9 strap of its rail that lies
  wholly under it

The power on the testbench's workload (4,947 ns at 889 ps) at the typical
corner, from the release run's sign-off, is an estimate because the SRAM part
rests on the fakeram Liberty:

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - total
     - 51.8
   * - internal
     - 34.4
   * - switching
     - 16.7
   * - leakage
     - 0.7
   * - clock network
     - 8.6
   * - four SRAMs
     - 12.8

That is 74 mA on each rail at 0.7 V. The specification's limit on static IR
drop is 2% per rail for the chip, and the drops of the levels add, so the top
shares the 2% out. The block's share is its own drop, from the bumps to its
cells. In the design of record the block takes 1.27% (8.88 mV) on VDD and
1.26% (8.79 mV) on VSS with these sources (release run, ``signoff run``,
ir), which leaves the top about 0.7 points of each rail. The first floorplan's grid took 2.99% and 3.60%.

Spare cells
-----------

The block holds 56 groups of spare cells, 616 cells in all (counted in the
design of record's netlist), on a 10 x 8 grid over the core outside the SRAM keep-outs. Each group
has a TIELOx1, two INVx2, two NAND2x1, two NOR2x1, an AOI22x1, an OAI21x1, a
BUFx4 and a DFFHQNx1, all LVT, with every input held low by the tie cell. The
instances are named ``spare_R_C_KIND`` by grid row and column
(Shortite-RTU specification, section Spare cells). A metal-only change is made
on the block's database, and new views follow from it. ECO 1 used nine cells
of the groups ``spare_0_0``, ``spare_0_1`` and ``spare_1_1`` in the
south-west corner. 53 groups are whole, with 53 spare flops left.

Release 1.2 (ECO 1)
-------------------

Release 1.2 is release 1.1 with ECO 1, a metal-only change that removes the
reset timing rule above (run record "ECO 1"). Three spare flops and six
spare gates near the APB slave take the echo hold of the reset handshake.
For the top it changes this:

- The reset sequencer no longer has to keep five ``apb_clk`` periods
  between the end of an APB reset and the start of a core reset. The
  power-up rule above is new in the interface note, and holds for release
  1.1 as well.
- The abstract is the same file as release 1.1's, and the timing models
  have the same pins and arcs (scripts/compare_views.py on the views of the
  release run of 1.2). Their values move by a few fs, since the
  ``apb_clk`` tree gained three sinks: the clock pin's capacitance from
  15.339 to 15.344 fF at SS, for example. The GDS, netlist, parasitics and
  written constraints differ, and the stage table and clone report differ
  only in their first line and one clone's slack (472.8 to 472.7 ps).
- Only the metal layers and vias differ from release 1.1, so a chip that
  has already taped out the base layers of release 1.1 can take release 1.2
  with new metal masks.
- The three new flops are not on a scan chain (spare flops have no scan
  input), and the chains, their lengths and order are those of release 1.1.

What rests on the fakeram views
-------------------------------

The kit's fakeram7_64x256 has a LEF, a Liberty with only a typical view and
no layout. Every figure that depends on it is an estimate.

- Timing at the SRAM pins uses the typical view at every corner with a 10%
  derate. That covers the 218 ps access into the read data registers, setup
  and hold at the macro inputs, and the SRAM clock offset. No port path passes
  through an SRAM, so the timing models' arcs do not rest on it.
- The SRAMs' 12.8 mW of the workload power comes from the Liberty's 1.345 pJ
  on each clock edge, and the IR drop rests on it.
- Each SRAM is an empty cell in the layout, so DRC and LVS see nothing inside
  it, and routing around it rests on its LEF pins and obstruction.

Remaining weaknesses
--------------------

signoff/pending is empty. These margins are thin but met in the release
run's sign-off:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (design of record)
     - Where it stands
   * - setup at SS
     - +2.1 ps, the threshold swap's margin; stages 2 and 4 of the stage table at 2 ps
     - the clock takes about 47 ps of the row pass into the transpose buffer (README, Open items); the ECO left -6.4 ps, and five threshold-voltage swaps closed it without a new route (run record "Threshold swap on the routed database")
   * - hold at FF
     - +8.9 ps
     - the ECO's hold repair on the routed parasitics; detailed routing had left 0.07 ps (run record "Rebuild from an empty folder")

Beyond them, the ``u_pass/pass_out_valid`` port path register lies 31.6 ps
after the mean at SS against the 44.4 ps bar, and the SRAM clock pins reach
64.2 ps of slew at SS, which the 60 ps limit (judged at TT) does not cover.

1.25 GHz grade
--------------

A 1.25 GHz grade of the block serves the faster encoder pipe (Shortite-RTU
specification, 1.25 GHz grade). It is release 1.3, signed off at 800 ps
(``make signoff-1250``, SIGNOFF PASS on its 8_swap at commit 119d1e4). Its
views are written as release 1.2's, in build/views_1250/ (rtu.gds,
rtu.lef, rtu_ss.lib, rtu_ff.lib, rtu.v, rtu.spef, rtu_func.sdc,
rtu_shift.sdc, stage_table.txt, clones.txt). What it changes for the top:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Grade
   * - ``core_clk`` at SS
     - 889 ps
     - 800 ps, same uncertainties
   * - cost register after the last read
     - 15 cycles
     - 17 cycles
   * - CU load inputs and ``cu_ready``
     - 355 ps
     - 319 ps
   * - candidate inputs, ``cand_ready``, cost outputs
     - 445 ps
     - 400 ps
   * - pass-through inputs and outputs
     - 400 ps
     - 360 ps
   * - die, pins, pin order, macro places
     - 197.424 x 124.2 um
     - the same, and the abstract LEF's pins and size are compared with release 1.2's when the views are written
   * - APB, resets, scan, throughput
     -
     - unchanged, with ECO 1's reset rules

The grade's stages are balanced against the floor of 480 ps (60% of 800),
so at 889 ps several of them would be under the release's floor of 533 ps.
The grade is therefore signed off at 800 ps only, and it does not replace
release 1.2 where the pipe runs at 1.125 GHz.

Power at 1.25 GHz: sign-off's workload run at TT and 800 ps gives 62.6 mW
(41.9 mW internal, 19.9 mW switching, 0.7 mW leakage; the four SRAMs 14.1
mW, the clock network 11.8 mW), against release 1.2's 51.8 mW at 889 ps.
The SRAMs' figure is their Liberty's energy at the workload's activity, so
the total is an estimate. The static IR drop of that run is 1.35% on VDD
and 1.41% on VSS with the grid's power sources as for release 1.2. The
grade's clock tree puts its port registers within 34.8 ps of the mean
arrival at SS (bar 40 ps), and its clock pins reach at most 44.2 ps of slew
at TT.
