Shortite-RTU integration notes
==============================

Shortite-RTU is handed over as one flat hard block, ``rtu``, of
197.424 x 124.2 um in ASAP7. It holds about 57,000 cells (59,144 placed in
release 1.3) and four fakeram7_64x256 SRAMs, runs on ``core_clk`` at 889 ps
(800 ps in release 1.3) and ``apb_clk`` at 5 ns, and has the functional mode
``func`` and the scan shift mode ``shift``. What is seen at its ports is
given in the interface note (Shortite-RTU interface), and how it is built in
the specification (Shortite-RTU specification). This note gives what a top
level needs in order to place, connect, time, power and test the block.

Releases
--------

Three releases are signed off. Each release run below ended in SIGNOFF PASS
at its level with every project check passing, and every figure in this
note names the release run that made it.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Final database
     - Level
     - Release run
     - Run record
   * - 1.1
     - 6235e38
     - 8_swap
     - ``rtu``
     - ``make signoff`` at 6235e38
     - Threshold swap on the routed database
   * - 1.2
     - a33e0ba
     - 9_eco1
     - ``rtu_eco1``
     - ``make signoff-eco1`` at a33e0ba
     - ECO 1
   * - 1.3
     - 968e68f
     - the grade's 8_swap
     - ``rtu_1250``
     - ``make signoff-1250`` at 119d1e4, again at 968e68f, 865dbd6 and 69d00ad
     - Grade routes, Release runs

Each level's configuration (signoff/rtu.toml, signoff/rtu_eco1.toml and
signoff/rtu_1250.toml) judges the final database of this table by default,
so ``signoff run`` on a configuration alone judges the release.

Release 1.1's 8_swap is built from the RTL of commit 12f72e2. Its stages up
to the ECO are those built from an empty folder at commit f87531d, and
8_swap is that ECO stage's 7_eco with five cells swapped between threshold
voltages (run records "Rebuild from an empty folder" and "Threshold swap on
the routed database"). Release run 1.1 wrote the views, the sign-off
(``signoff run --record``), the stage table, the clock tree figures and the
scan shift.

Release 1.2 is release 1.1's 8_swap with ECO 1 in its metal layers (section
Release 1.2), and its 9_eco1 is the design of record at 889 ps. ECO 1
changed no cell, so a figure of 8_swap holds for 9_eco1 unless this note
says otherwise. Release run 1.2 wrote the views, compared them with release
1.1's, and ran the sign-off (``signoff run --record``) and every project
check. ``make signoff-eco1`` passed again at commit 968e68f.

Release 1.3 is the 1.25 GHz grade (section 1.25 GHz grade). Release run 1.3
ran in a clean clone of commit 119d1e4 with ``--record``. It wrote the
views, compared them with release 1.2's, and ran the sign-off and every
project check. Commit 968e68f adds that run's record rows, and ``make
signoff-1250`` passed there again with the record check. The released
8_swap was later lost with the build cache, and the grade built again from
an empty folder misses hold at FF by 0.009 ps on one endpoint (run record
"Release runs", Release 1.3's configuration on its own). Views written
from a fresh build of release 1.3 are therefore not signed off.

The three release targets then ran side by side in clean clones of commit
865dbd6 (run record "Release runs", section Three releases from one
commit). Every stage was kept, and each ended in SIGNOFF PASS, the record
check among the passes, with every project check passing. The lock check
was not applicable there, and the three ran again at commit 69d00ad beside
the main checkout, where it passed and every sign-off figure read the same.
Release run 1.3 at 865dbd6 is the source of the
grade's clock tree, shift-mode slack, read-back and scan chain figures
below. The func slack, power and IR drop that this note gives from release
run 1.3 at 119d1e4 read the same in it.

What differs for the top
~~~~~~~~~~~~~~~~~~~~~~~~

Slack, power and IR drop are from each column's release run (``signoff
run``), latency from its bench, and the budgets from the committed func
constraints. Power and IR drop rest on the fakeram Liberty and are
estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - ``core_clk`` at SS
     - 889 ps
     - 889 ps
     - 800 ps
   * - latency, last SRAM read to the cost register
     - 15 cycles
     - 15 cycles
     - 17 cycles
   * - budget, CU load inputs and ``cu_ready``
     - 355 ps
     - 355 ps
     - 319 ps
   * - budget, candidate inputs, ``cand_ready``, cost outputs
     - 445 ps
     - 445 ps
     - 400 ps
   * - budget, pass-through inputs and outputs
     - 400 ps
     - 400 ps
     - 360 ps
   * - setup at SS
     - +2.1 ps
     - +2.1 ps
     - +7.8 ps
   * - hold at FF
     - +8.9 ps
     - +8.9 ps
     - +2.0 ps
   * - power at TT, workload
     - 51.8 mW at 889 ps
     - 51.8 mW at 889 ps
     - 62.6 mW at 800 ps
   * - static IR drop, VDD and VSS
     - 1.27%, 1.26%
     - 1.27%, 1.26%
     - 1.35%, 1.41%
   * - order and spacing of the two resets
     - bound by the reset timing rule (section Resets)
     - free (ECO 1)
     - free (ECO 1 is in its RTL)

Every port budget is in section Port budgets, the slack at every corner in
section Slack and the parts of the power in section Power.

The die, the pins and their order, the macro places, the power grid and the
clock structure are the same in every release, so one place in the top takes
any of them (Shortite-RTU specification, 1.25 GHz grade). Release 1.2's
abstract LEF is the same file as release 1.1's, and release run 1.3 found
the grade's abstract equal to release 1.2's in pins and size. ``apb_clk``
at 5 ns, the APB budgets, the scan shift mode, the pass-through latency of
two cycles and the throughput of 128 cycles for each 32x32 candidate do not
change. The power-up rule of section Resets holds for every release.

Which release to use
~~~~~~~~~~~~~~~~~~~~

A top that runs ``core_clk`` at 889 ps (1.125 GHz) takes release 1.2.
Release 1.1 is still signed off, but it needs the reset timing rule. A chip
that has already taped out release 1.1's base layers can take release 1.2
with new metal masks (section Release 1.2).

A top that runs ``core_clk`` at 800 ps (1.25 GHz) takes release 1.3. The
grade is signed off at 800 ps only and does not replace release 1.2 at
889 ps. Its stages are balanced against the floor of 480 ps (60% of 800),
so at 889 ps several of them would be under the release's floor of 533 ps.

Views
-----

``make views`` writes release 1.1's views into build/views/ from 8_swap (or
7_eco and 6_final with ``FINAL``). ``make eco1-views`` also writes release
1.2's from 9_eco1 into build/views_eco1/ and compares the two sets. The
grade's views are written the same way into build/views_1250/ (``make views
GRADE=1250``), and ``make signoff-1250`` compares them with release 1.2's.
Each set holds the files below, the stage table (stage_table.txt) and the
clone report (clones.txt).

Release run 1.2 wrote its views from 9_eco1. Their stand-alone constraints,
read back in a fresh session, time exactly as the committed ones at SS (func:
setup WNS 2.1 ps, no failing endpoint, hold WNS 20.5 ps; shift: setup WNS
7594.8 ps, no failing endpoint, hold WNS 38.3 ps), and the abstract passes
scripts/check_lef.py. Release 1.1's views time the same, with 7599.5 ps of
shift setup. The grade's, read back in release run 1.3 at 865dbd6, time
exactly as its committed constraints (func: setup WNS 7.8 ps, no failing
endpoint, hold WNS 14.6 ps; shift: setup WNS 7630.1 ps, no failing
endpoint, hold WNS 14.1 ps).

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
were read from the abstract that release run 1.2 wrote. They hold for every
release (section Releases).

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
     - 889 ps, 800 ps in release 1.3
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
these. Release 1.3 has func constraints of its own (constraints/rtu_1250_func.sdc)
and shares the shift constraints of releases 1.1 and 1.2.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - func, 1.1 and 1.2
     - func, 1.3
     - shift
   * - CU load, ``cu_*``
     - north
     - ``core_clk``
     - 355 ps
     - 319 ps
     - 445 ps
   * - candidates, ``cand_*``
     - north
     - ``core_clk``
     - 445 ps
     - 400 ps
     - 445 ps
   * - cost, ``cost_*`` (out)
     - south
     - ``core_clk``
     - 445 ps
     - 400 ps
     - 445 ps
   * - pass-through, ``pass_in_*`` and ``pass_out_*``
     - west, east
     - ``core_clk``
     - 400 ps
     - 360 ps
     - 445 ps
   * - APB, ``apb_p*``
     - south
     - ``apb_clk``
     - 2.0 ns
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in[11:1]``, ``scan_out[11:0]``
     - south
     - ``core_clk``
     - 445 ps
     - 400 ps
     - 2.0 ns
   * - ``scan_in[0]``
     - south
     - ``apb_clk``
     - 2.0 ns
     - 2.0 ns
     - 2.0 ns

Every budget applies to inputs and outputs alike.

- The resets are asynchronous. Each is bounded to one ``core_clk`` period
  (889 ps, 800 ps in release 1.3) from its pin to its synchronizer and the
  ready gates, with no hold check.
- ``scan_en`` is low in func and bounded to one ``core_clk`` period to the
  scan flops and clock gates, with no hold check. ``scan_mode`` is held at 0
  in func, and both are held at 1 in shift.

The budgets count from the mean arrival of the port's clock at the block's own
registers, not from its clock pin. Once the tree is built the constraints pick
a reference pin at that arrival at each corner. The top therefore keeps every
budget whole when the block's clock pin leads the top's own registers by the
block's mean insertion delay (section Clock tree). Any other difference moves
time between the block's budgets and the top's. The timing models carry the
insertion delay in their arcs, which count from the clock pin.

Clock tree
~~~~~~~~~~

Latency is taken at each register's clock pin, midway between early and late,
as the budgets count it. The spread is the latest register less the earliest.
ECO 1 added three sinks to the ``apb_clk`` tree and changed no clock cell, so
the ``core_clk`` figures hold for release 1.2.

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
     - release run 1.1, clock_tree
   * - ``core_clk``
     - TT
     - 5543
     - 287.0
     - 262.1
     - 336.1
     - 74.0
     - release run 1.1, clock_tree
   * - ``core_clk``
     - FF
     - 5543
     - 233.7
     - 211.4
     - 272.8
     - 61.4
     - release run 1.1, clock_tree
   * - ``apb_clk``
     - SS
     - 63
     - 197.2
     - 187.7
     - 203.6
     - 15.9
     - release run 1.1, clock_tree
   * - ``apb_clk``
     - FF
     - 63
     - 113.3
     - 107.3
     - 118.0
     - 10.7
     - release run 1.1, clock_tree

The 1,261 ``core_clk`` registers on port paths lie from -24.3 to +31.6 ps
around the mean at SS, -19.2 to +25.1 ps at TT and -15.9 to +22.3 ps at FF,
against a bar of 44.4 ps. The worst of them at SS is
``u_pass/pass_out_valid``, whose clock pin, 81.5 um from its leaf buffer,
the ECO drives through a buffer of its own. At TT and FF it is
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

The grade's tree is built on its own placement. Its figures are from the
clock tree check of release run 1.3 at 865dbd6 (``make clock-tree
GRADE=1250`` on its 8_swap), and the means are those that its sign-off
reads as the mean clock arrival in both modes.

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
     - 7438
     - 363.6
     - 327.5
     - 397.4
     - 69.9
     - release run 1.3 at 865dbd6, clock_tree
   * - ``core_clk``
     - TT
     - 7438
     - 275.8
     - 244.2
     - 305.6
     - 61.4
     - release run 1.3 at 865dbd6, clock_tree
   * - ``core_clk``
     - FF
     - 7438
     - 226.1
     - 197.5
     - 253.3
     - 55.7
     - release run 1.3 at 865dbd6, clock_tree
   * - ``apb_clk``
     - SS
     - 66
     - 178.3
     - 168.4
     - 185.4
     - 17.0
     - release run 1.3 at 865dbd6, clock_tree
   * - ``apb_clk``
     - TT
     - 66
     - 130.9
     - 123.8
     - 136.5
     - 12.6
     - release run 1.3 at 865dbd6, clock_tree
   * - ``apb_clk``
     - FF
     - 66
     - 104.3
     - 98.8
     - 109.1
     - 10.3
     - release run 1.3 at 865dbd6, clock_tree

The grade's 1,236 ``core_clk`` registers on port paths lie from -34.8 ps
to +16.5 ps around the mean at SS, from -30.4 ps to +13.1 ps at TT and
from -27.3 ps to +13.3 ps at FF, against its bar of 40 ps (5% of 800).
The worst of them at every corner is ``u_load/err_missing_start``, which
sits early. The 54 ``apb_clk`` port registers lie within 8.6 ps of their
mean (``u_apb/apb_pready_q``). Clock-pin slew at TT is at most 44.2 ps at
registers (a copy of ``u_load/reset``), and 64.7 ps at an SRAM clock pin at
SS (``u_sram_s1_b0``), which the 60 ps limit does not cover.

The grade's four SRAMs are 60.4 to 108.1 ps ahead of the registers' mean
at FF, 71.2 to 129.6 ps at TT and 90.4 to 169.2 ps at SS. ``u_sram_s1_b1``
is the latest of them and ``u_sram_s1_b0`` the earliest at every corner,
and all four are within the flow's window at FF.

Slack
~~~~~

Sign-off timing with extracted parasitics and 5% OCV (``signoff run``,
slack). Releases 1.1 and 1.2 give the same figures (release runs 1.1 and
1.2), and the grade's are from release run 1.3, its shift mode from release
run 1.3 at 865dbd6.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 1.1 and 1.2 (ps)
     - Hold, 1.1 and 1.2 (ps)
     - Setup, 1.3 (ps)
     - Hold, 1.3 (ps)
   * - func
     - SS
     - +2.1
     - +20.5
     - +7.8
     - +14.6
   * - func
     - TT
     - +128.9
     - +14.7
     - +102.4
     - +14.2
   * - func
     - FF
     - +187.8
     - +8.9
     - +150.7
     - +2.0
   * - shift
     - SS, TT, FF
     - at least +4,789.2
     - +20.5, +14.7, +8.9
     - at least +4,788.3
     - +14.6, +14.2, +2.0

In releases 1.1 and 1.2 hold is repaired to 10 ps above the uncertainty up
to global route (15 ps on the first floorplan), because a block's hold reads
4 to 6 ps worse in flat timing at the top than alone. Detailed routing takes
most of that back on a few scan hops (6_final kept 0.07 ps at FF), and the
ECO repairs it again on the routed parasitics, which leaves 8.9 ps at FF.
The threshold swap left hold unchanged at every corner. The grade's margins
are listed in section Remaining weaknesses.

A top that times flat reads ``rtu.v`` and links it, and reads ``rtu.spef``
with ``-path`` set to the block's instance.

Pass-through bus
----------------

The top's 256-bit bus and its valid enter on the west edge and leave on the
east edge after two register stages, with a latency of exactly two
``core_clk`` cycles and no other logic.

- The first stage is fenced under the west SRAM stack beside the
  ``pass_in`` pins, and the second under the east stack beside the
  ``pass_out`` pins. In both pin groups the valid is lowest and data bit 0
  next above it (section Placement and pins).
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

- A core reset alone clears the queue, both sides, the sweep, the pipeline
  and the registers, and the cost outputs are 0 when it ends. ``cu_ready``,
  ``cand_ready`` and ``cost_valid`` are low from the moment it is asserted.
  The SRAM contents are kept, but no side is marked loaded. The pass-through
  bus is not touched.
- During a core reset every APB access completes with ``apb_pslverr`` = 1,
  read data 0 and no effect, for a pulse of any width. The interface note
  gives the number of ``apb_clk`` cycles after which accesses complete
  normally again.
- An APB reset alone returns the APB slave to idle and abandons an access in
  progress, whose write may or may not take effect. The core keeps running.
- After a core reset, the CU and candidate ports take their first transfer as
  soon as ``cu_ready`` and ``cand_ready`` rise. ``cand_ready`` rises only once
  the first load has completed. After an APB reset the next access completes
  normally.

These outcomes need the ``apb_clk`` period to be at least twice the
``core_clk`` period (5.6 times at 5 ns and 889 ps, and met at 800 ps too).

In releases 1.2 and 1.3 the two resets may come in any order and at any
spacing. Release 1.1 needs a reset timing rule at the top: no core reset may
start (``core_rst_n`` falling) within five ``apb_clk`` periods after
``apb_rst_n`` rises, 25 ns at the specification's clocks, because outside it
an access can end with an error and still take effect (Design review, V1).

At power-up, in every release, both resets must be asserted together with
both clocks running, and ``apb_rst_n`` must stay low across at least three
rising ``apb_clk`` edges before either is released (Shortite-RTU interface,
section Resets). In ``scan_mode`` the synchronizers are bypassed, so the
tester holds both resets released through shift.

Scan
----

The block has 12 scan chains. In releases 1.1 and 1.2 nine have 467 flops and
three 466 (the stitching report of the design of record's build), and in
release 1.3 chains 0 to 10 have 625 flops and chain 11 has 624 (release
run 1.3 at 865dbd6, scan_shift). Each release run shifted a pattern through
all 12 in the routed netlist
(scripts/check_scan_shift.sh, PASS). In releases 1.1 and 1.2 every flop
except the four reset synchronizer flops and the spare flops is on a chain.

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
every 6.0 um. On the first floorplan they were 1.6 um wide, one of each rail
every 21.6 um.

The block's IR drop is judged with sources standing in for the chip's bumps,
and the top must match that assumption or run the analysis again with its own
bump positions:

- bumps on a 50 um pitch for each rail, VDD at (25 + 50i, 25 + 50j) um from
  the block's origin and VSS offset from them by 25 um in both directions,
  which puts 8 VDD and 6 VSS bumps over the block
- a 16 um pad for each bump, feeding every M9 strap of its rail that lies
  wholly under it

The power on the testbench's workload at the typical corner comes from each
release run's sign-off. It is an estimate because the SRAM part rests on the
fakeram Liberty's energy at the workload's activity. Releases 1.1 and 1.2 run
the workload for 4,947 ns at 889 ps, and release 1.3 for 4,471 ns at
800 ps.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - 1.1 and 1.2, 889 ps
     - 1.3, 800 ps
   * - total
     - 51.8
     - 62.6
   * - internal
     - 34.4
     - 41.9
   * - switching
     - 16.7
     - 19.9
   * - leakage
     - 0.7
     - 0.7
   * - clock network
     - 8.6
     - 11.8
   * - four SRAMs
     - 12.8
     - 14.1

In releases 1.1 and 1.2 that is 74 mA on each rail at 0.7 V. The
specification's limit on static IR drop is 2% per rail for the chip, and the
drops of the levels add, so the top shares the 2% out. The block's share is
its own drop from the bumps to its cells, measured with these sources in
each release run (``signoff run``, ir) and given in section Releases. In
releases 1.1 and 1.2 the drop is 8.88 mV on VDD and 8.79 mV on VSS, which
leaves the top about 0.7 points of each rail. In release 1.3 it is 9.43 mV
on VDD and 9.84 mV on VSS, which leaves the top 0.65 points of VDD and 0.59
of VSS. The first floorplan's grid took 2.99% and 3.60%.

Spare cells
-----------

Releases 1.1 and 1.2 hold 56 groups of spare cells, 616 cells in all (counted
in the design of record's netlist), on a 10 x 8 grid over the core outside
the SRAM keep-outs. Each group has a TIELOx1, two INVx2, two NAND2x1, two
NOR2x1, an AOI22x1, an OAI21x1, a BUFx4 and a DFFHQNx1, all LVT, with every
input held low by the tie cell. The instances are named ``spare_R_C_KIND`` by
grid row and column (Shortite-RTU specification, section Spare cells). A
metal-only change is made on the block's database, and new views follow from
it. ECO 1 used nine cells of the groups ``spare_0_0``, ``spare_0_1`` and
``spare_1_1`` in the south-west corner, so 53 groups are whole, with 53 spare
flops left.

The grade has the same 56 groups and 616 cells. Its placement stage, which
release run 1.3 at 865dbd6 kept, reports ``Placed 56 spare groups, 616
cells``. ECO 1 entered the grade through its RTL, not as a metal change, so
it used none of the grade's spares. In the grade's final netlist of release
run 1.3 at 865dbd6 every spare input is still on its group's tie net and
every output is open, so all 56 groups are whole.

Release 1.2 (ECO 1)
-------------------

Release 1.2 is release 1.1 with ECO 1, a metal-only change that removes the
reset timing rule of section Resets (run record "ECO 1"). Three spare flops
and six spare gates near the APB slave take the echo hold of the reset
handshake. For the top it changes this:

- The abstract is the same file as release 1.1's, and the timing models
  have the same pins and arcs (scripts/compare_views.py in release run 1.2).
  Their values move by a few fs, since the ``apb_clk`` tree gained three
  sinks: the clock pin's capacitance from 15.339 to 15.344 fF at SS, for
  example. The GDS, netlist, parasitics and written constraints differ, and
  the stage table and clone report differ only in their first line and one
  clone's slack (472.8 to 472.7 ps).
- Only the metal layers and vias differ from release 1.1, so a chip that
  has already taped out the base layers of release 1.1 can take release 1.2
  with new metal masks.
- The three new flops are not on a scan chain (spare flops have no scan
  input), and the chains, their lengths and order are those of release 1.1.

The power-up rule of section Resets is new in the interface note, and holds
for release 1.1 as well.

1.25 GHz grade
--------------

Release 1.3 is the block re-pipelined for 800 ps for the faster encoder pipe
(Shortite-RTU specification, 1.25 GHz grade). It has nine stages from the
read data register to the cost register where the release has seven, and a
latency of 17 cycles. Its RTL is rtl_1250/ over rtl/ with ECO 1,
built in a work folder of its own (``make ... GRADE=1250``). Its final
database is 8_swap: the route of commit ce184d9's RTL, the grade's own ECO
stage (three clock pin buffers, repairs and one full route,
flow/eco_1250.tcl) and the threshold swap at a 5 ps margin (two clock gates
to SLVT), run record "Grade routes". Sections Releases, Timing, Scan and
Power give what it changes for the top.

What rests on the fakeram views
-------------------------------

The kit's fakeram7_64x256 has a LEF, a Liberty with only a typical view and
no layout. Every figure that depends on it is an estimate.

- Timing at the SRAM pins uses the typical view at every corner with a 10%
  derate. That covers the 218 ps access into the read data registers, setup
  and hold at the macro inputs, and the SRAM clock offset. No port path passes
  through an SRAM, so the timing models' arcs do not rest on it.
- The SRAMs' part of the workload power (section Power) comes from the
  Liberty's 1.345 pJ on each clock edge, and the IR drop rests on it.
- Each SRAM is an empty cell in the layout, so DRC and LVS see nothing inside
  it, and routing around it rests on its LEF pins and obstruction.

Remaining weaknesses
--------------------

signoff/pending is empty. These margins are thin but met in the release
runs' sign-off:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Where it stands
   * - setup at SS, releases 1.1 and 1.2
     - +2.1 ps, the threshold swap's margin; stages 2 and 4 of the stage table at 2 ps
     - the clock takes about 47 ps of the row pass into the transpose buffer (README, Open items); the ECO left -6.4 ps, and five threshold-voltage swaps closed it without a new route (run record "Threshold swap on the routed database")
   * - hold at FF, releases 1.1 and 1.2
     - +8.9 ps
     - the ECO's hold repair on the routed parasitics; detailed routing had left 0.07 ps (run record "Rebuild from an empty folder")
   * - setup at SS, release 1.3
     - +7.8 ps, ``cand_valid`` to the enable of ``u_queue/g_entry[2].u_entry_gate``
     - a port path, which depends on the reference register that the constraints pick near the mean clock arrival. On the swap before, sign-off's pick read the same kind of path 2.4 ps worse than the swap's own view (README, Open items; run record "Grade routes").
   * - hold at FF, release 1.3
     - +2.0 ps, ``u_queue/queue_level[3]`` to ``u_queue/cand_ready_q``
     - the grade's ECO stage mends hold misses after extraction by threshold swaps that stop at 0 and keep no margin (run record "Grade routes"). That is less than the 4 to 6 ps that flat timing at the top can take from a block's hold (section Slack).

Beyond them, two clock figures in section Clock tree need care: the port
register ``u_pass/pass_out_valid`` at SS in releases 1.1 and 1.2, and the
SRAM clock pins' slew at SS in every release, which the 60 ps limit, judged
at TT, does not cover.
