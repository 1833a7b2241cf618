ECO stage on the routed wires' parasitics
=========================================

The ECO stage (flow/eco.tcl) was reworked after the second pass, where its
repairs ran on wire load models and its result was worse than 6_final
(runs/eco_pass.rst). It was developed on a scratch copy of that pass's
6_final with the route stage's report (2 violations), through the
Makefile's ECO recipe (``do-klayout_tech do-klayout run
RUN_SCRIPT=flow/eco.tcl``) with NUM_CORES=4 in place of the stage's ten. The
machine was shared with other jobs during these runs, so the times are upper
bounds.

The stage now
-------------

- 6_final is extracted with the flow's rules in an OpenROAD session of its
  own (flow/eco_extract.tcl), and the SPEF is read for both corners, ahead of
  the constraints and again after them. The kit has one rule set, so one
  file serves SS and FF. SS setup (-38.3 ps), SS hold (+21.1 ps) and the
  slew misses (29 at SS, 47 at FF) read as sign-off gives them, and TNS
  -1065 ps against its -1051 ps. FF hold reads +11.4 ps with both corners
  in one session, where sign-off reads +8.2 ps with FF alone.
- The repairs keep those parasitics on every net that they leave alone and
  estimate the nets that they change from Steiner trees
  (``est::set_parasitics_src placement``). No EST-0027 is printed.
- Order: a BUFx4 at each port that meets logic directly (scan_en,
  scan_out[1], [4], [5]; scan_mode is held by case analysis in both modes
  and needs none), repair_design with 10% margins, setup by sizing, setup
  with buffers where a miss is left, and hold only where it is missed, with
  the flow's 15 ps margin.
- The judged figures after the repairs are held to the input's before any
  routing (FLW-0980), and the routed ones after the stage's own extraction
  (FLW-0979). Either failure ends the stage with an error and no 7_eco view.
  Each table line is an FLW-0978 message.
- Cells that keep their footprint are locked around detailed_placement.
  A threshold voltage swap keeps the footprint. A cell whose only change is
  a pin moved to another net marks only those nets. The wires of changed
  nets, and of the nets named in the route stage's report, are destroyed;
  global_route -start_incremental and -end_incremental bracket the repairs.
  reports/7_eco_changes.txt lists every changed cell and rerouted net.

What failed on the way
----------------------

Each of these ended a run or spoiled its result:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_transpose/_6311_/Y' and net 'u_transpose/_2973_' at grid (99465, 71535): found route to 1 pins, expected 7
   Signal 11 ... rsz::Resizer::stitchTrees ... rsz::UnbufferMove::doMove
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Signal 11 ... grt::GlobalRouter::addDirtyNet ... rsz::Resizer::insertBufferAfterDriver
   Signal 8 ... dpl::Opendp::pointOffMacro ... rsz::Resizer::insertBufferPostProcess

- The global-routing source (``detailed_routing``, which repair_timing
  itself picks on a routed database) builds each changed net's tree from
  routes that the global router rebuilds from the routed database's guides.
  Those do not reach every pin, so repair_design stopped with RSZ-0074 and
  the setup repair's buffer removal crashed in Resizer::stitchTrees. With
  the placement source, repair_design ran clean, but buffer removal still
  stopped with GRT-0703, because the incremental global route that
  brackets the repairs merges the two nets' routes. Buffer removal is left
  out of both setup repairs.
- With the global-routing source, a repair started before ``global_route
  -start_incremental`` crashed in the router's change callback, and
  insert_buffer needed the placer's grid. The incremental route now starts
  before the first repair.
- Extraction in the ECO's own session rewrites every wire it reads and
  drops the router's patches (``RECT ( -23 -9 0 9 )`` on M2 of
  apb_clk_regs, for one). Hence the session of its own.
- With every net on a changed cell marked, a flop whose scan enable moved
  onto the new scan_en buffer lost its clock net's wires too: 1,219 nets
  were marked, 95 of them clock nets. Marking only the nets whose pins
  changed gave 260 nets, 164 of them with wires, and 3 clock nets (two leaf
  nets of u_row/stage_clock and one of u_queue/read_clk, on resized or
  moved flops). The earlier stage marked nets the same way, which is why
  its router met so many clock nets among the M1 and M2 rails.

The decided run
---------------

The repairs, from the stage's log:

.. code-block:: text

   eco: after port buffer scan_out[5]: slow setup -36.8 ps, slow hold 21.1 ps, fast setup 173.2 ps, fast hold 11.4 ps
   [INFO RSZ-0038] Inserted 28 buffers in 25 nets.
   eco: after design rules: slow setup -36.8 ps, slow hold 20.9 ps, fast setup 173.2 ps, fast hold -2.3 ps
   eco: after setup by sizing: slow setup -31.6 ps, slow hold 20.9 ps, fast setup 173.2 ps, fast hold -2.3 ps
   eco: after setup: slow setup -2.3 ps, slow hold 20.9 ps, fast setup 173.2 ps, fast hold -2.3 ps
   [INFO RSZ-0032] Inserted 61 hold buffers.
   eco: after hold: slow setup -2.3 ps, slow hold 21.1 ps, fast setup 173.2 ps, fast hold 15.0 ps
   eco: 449 cells added, changed or removed, 260 nets changed, wires destroyed on 164 (3 clock nets: ...)

The slew repair's buffers took FF hold from +11.4 to -2.3 ps on one path,
so hold was repaired, and 61 endpoints under the 15 ps margin at FF got a
buffer. Of the 449 cells, 94 are new (4 port, 29 slew and setup, 61 hold
buffers), 13 were resized or moved, and 342 only had pins moved between
nets (loads that a new buffer took over, and 30 pin swaps).

The routed run was started with the script of commit 3c77295 (with a
legalization of locked cells ahead of the repairs, which moved nothing and
was dropped in e46815e). Its repairs are the ones above. The same script
without that legalization, stopped ahead of the global route, printed the
check before routing, so the figures after the repairs are these, from the
extracted parasitics and the changed nets' estimates:

.. list-table::
   :header-rows: 1

   * - Figure (FLW-0978)
     - 6_final, extracted
     - after the repairs
     - after routing
   * - setup WNS at SS (ps)
     - -38.3
     - -2.3
     - not reached
   * - setup TNS at SS (ps)
     - -1065.2
     - -2.3
     - not reached
   * - hold WNS at SS (ps)
     - 21.1
     - 21.1
     - not reached
   * - hold WNS at FF (ps)
     - 11.4
     - 15.0
     - not reached
   * - slew misses at SS, FF
     - 29, 47
     - 0, 0
     - not reached
   * - capacitance misses at SS, FF
     - 0, 0
     - 0, 0
     - not reached
   * - router violations
     - 2
     - 2 (not routed yet)
     - 845 after the second pass

The stage up to the check took 4 min 21 s. The detailed route did not end:

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:17:23, elapsed time = 00:04:21, memory = 3735.26 (MB), peak = 3745.09 (MB)
   [INFO DRT-0199]   Number of violations = 2418.
   [INFO DRT-0267] cpu time = 01:49:34, elapsed time = 00:27:54, memory = 22335.73 (MB), peak = 23063.55 (MB)
   [INFO DRT-0199]   Number of violations = 845.
   [INFO DRT-0267] cpu time = 01:50:11, elapsed time = 00:28:02, memory = 22373.70 (MB), peak = 23665.68 (MB)
   Out of memory: Killed process 20022 (openroad.bin) total-vm:24533212kB, anon-rss:23982804kB

Pin access took 4 minutes, and each of the router's first passes 28
minutes (the route stage's first pass over the whole design took 15 on ten
threads). While any net keeps its wires, the router's incremental mode
leaves such nets in place in those passes and routes only the nets without
wires, but it still visits every window of the die. The third pass was started 65 minutes into the run, when
the kernel killed the process for memory: the router held 23.7 GB, and the
other jobs on the machine about 26 GB of the 47.

After the first pass, the 164 rerouted nets and 96 new ones carried 2,418
violations (491 M2 and 246 M1 spacing, 256 M2 and 199 M3 shorts, 219 M2
end-of-line keep-outs among them), and 845 after the second. A scan of the
legalized database's DEF found no M1 wire or V1 via of an unchanged net
inside any of the 107 new, resized or moved cells, so the new cells do not
sit on old wires. Most likely the unchanged nets fill the tracks that the
new nets' guides cross, and in these passes the router may not move them.
That has not been shown.

The check on a bad input (HOLD_SLACK_MARGIN=0, runs/own_checks.rst) ended
the stage after 3 min 58 s with FLW-0980 and no 7_eco view. The check after
routing (FLW-0979) uses the same comparison and has not yet been seen to
fail, nor to pass.

Open
----

- No ECO run has reached its end, so no routed 7_eco exists and the
  figures after routing, the GDS and whether the unchanged nets' wires
  survive the router's later passes (which may rip up neighbours near a
  violation) are unchecked.
- The router's first three passes cost about 28 minutes each on four
  threads whatever the size of the change, and need about 24 GB. Holding
  the unchanged nets as special wiring while the changed ones are routed
  would give the router only those nets; it has not been tried.
- The 61 hold buffers come from the 15 ps margin at FF, where the input had
  11.4 ps and only one endpoint missed. A margin at the input's own worst
  hold would add a few buffers instead, at the risk of ending a few tenths
  of a ps under it after routing.
- repair_timing switches itself to the global-routing source whenever
  every net has wires (``design_is_routed``). Here the port buffers' new
  nets prevent that. On an input that needs no port buffer and no slew
  repair, the setup repair would meet the failures above.
- FF hold is read with both corners in one session (11.4 ps), while
  sign-off reads 8.2 ps with FF alone. The stage compares like with like,
  but its FF figure is not sign-off's.
- u_pass/pass_out_valid's clock pin still needs a leaf buffer of its own;
  the stage no longer tries to upsize tree cells.
