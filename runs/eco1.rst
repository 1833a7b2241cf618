ECO 1
=====

Release 1.1 (8_swap of commit 6235e38) needed a rule on the chip's reset
sequencer: no core reset within five ``apb_clk`` periods after
``apb_rst_n`` rises (Design review, V1). ECO 1 removes the rule by a change
to the APB side of the reset handshake, carried out as a late change on the
released database, in the metal layers only. This record gives the RTL
change, the testbench run that shows it, the layout stage and its sign-off.

The fault
---------

An APB reset forces the echo of the core reset flag low. The APB side's
flag synchronizer has no reset, so after a short APB reset it can still hold
samples of a flag that the core has just cleared, and the echo rises again
on them. A core reset that the core sees in the forced low raises a new
flag, takes the stale echo as its answer and clears it at once. The core
then carries out the next request, and the APB side, which sees the new
flag late, ends that access with an error.

The stress runs of the APB and register units outside the testbench saw it
once in 48,000 mixed-reset cases at a 2.0 ns core clock and a 5.0 ns APB
clock. It also occurs at 889 ps and 5 ns when a short core reset starts two
to four APB cycles after an APB reset shorter than one APB cycle. The
``core_reset`` run's phase of an APB reset followed by a core reset, run with
its gap shortened, fails in 45 of 72 cases at 15 ns and in 2 of 72 at 20 ns
(run record "Own checks on bad inputs").

The change
----------

The echo must not rise on a flag sample that the core has not yet acted on.
The core clears its flag at most three ``core_clk`` periods after the last
high echo it sees, so a rise must come from a sample taken at least that
long after the echo fell. Three history registers of the echo
(``echo_delay``) keep it low for at least four ``apb_clk`` cycles after
each fall, which puts the sample two ``apb_clk`` periods after the fall,
four ``core_clk`` periods or more whenever the clock ratio is at least two
(Shortite-RTU specification, Clocks and crossings). eco/eco1_rtl.patch:

.. code-block:: systemverilog

   always_ff @(posedge apb_clk) begin
     echo_delay <= {echo_delay[1:0], reset_echo};
   end

   reset_echo <= ~reset & reset_flag_sync & (reset_echo | ~|echo_delay);

The first form of the patch held the echo low for two cycles after every
APB reset instead. It failed the existing ``regs`` run: after power-up the
core cleared its flag 10 ns later, and the first ID read ended with
``apb_pslverr`` = 1 (Design review, E1).

.. code-block:: text

   BENCH FAIL [regs] 63.800 ns, core edge 71: read of 0x000: pslverr 1, abandoned 0

The test
--------

eco/eco1_test.patch adds the run ``reset_order``: the 72 cases of the
``core_reset`` run's APB-reset-then-core-reset phase, each at 12 spacings
between the end of the APB reset and the start of the second core reset
(25, 20, 17.5, 15, 12.5, 10, 7.5, 5, 2.5, 1, 0 and -0.3 ns, the last inside
the APB reset), 864 cases with every access judged, then traffic. In the
``core_reset`` run each of those 72 cases is a 0.6 ns APB reset ending 0.8
to 7.9 ns before the end of a 20 ns core reset, writes from the first APB
cycle after it and a 2 ns core reset 25 ns after it, at release 1.1's rule
limit, with every access judged. The bench's twelve runs are all taken by
the release's, so rtu_eco1.toml names it as an extra bench, which the
sign-off command runs in its coverage and mutant checks with no mutant on
first.

On release 1.1's RTL it fails. ``signoff run signoff/rtu_eco1.toml --only
mutants -D eco_src=build/eco1/release_src`` (the patched testbench on the
released RTL, ``make eco1-release-src``):

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 64 s
           error run: with no mutant on, run test=reset_order of rtu_tb does not pass on the RTL as Yosys
           reads it: BENCH FAIL [reset_order] 21923.800 ns, core edge 24661: APB reset ending 6.7 ns before a
           core reset ends, core reset 20.0 ns after it: CTRL write set up at 21896.300 ns returned
           0x00000000, expected the value before it, 0x00000003

The run stops after 20 errors. With the limit raised in a scratch copy of
the testbench, 126 of the 864 cases fail on the released RTL:

.. list-table::
   :header-rows: 1

   * - Spacing (ns)
     - 25
     - 20
     - 17.5
     - 15
     - 12.5
     - 10
     - 7.5 to -0.3
   * - Failing cases of 72
     - 0
     - 1
     - 27
     - 45
     - 39
     - 14
     - 0

On ECO 1's RTL the same command without ``-D`` passes, with coverage and
the other twelve runs (``--only lock,design,bench,coverage,mutants``):
bench 16 of 16 items, coverage 100.0% of lines and 99.5% of branches,
mutants 100% of all and 95% of control mutants caught, with the known
survivor in ``rtu_load`` (README, Open items). The run prints
``reset order: 12 gaps, 864 cases`` and ``BENCH PASS``. The ``core_reset``
and ``apb_reset`` runs also pass on both RTLs, and the four-state reset
run passes on ECO 1's RTL.

From 7.5 ns down the released RTL passes too, so those spacings do not
tell the two apart, and at 0 and -0.3 ns no access is set up in or cut by
the second core reset. The run keeps its second core reset at least 5 ns after
the first, because closer pulses merge in the core's reset synchronizer
(Design review, T1).

The layout
----------

``make eco1`` (flow/eco1.tcl, 9_eco1) starts from 8_swap. It finds every
cell and net of the patch by name and checks them, takes the three intact
spare groups whose flops lie nearest the echo register, rewires their pins
and checks the new next states against the patched RTL from the cells'
Liberty functions in all 64 input cases. The old next state (the AND gate
``u_apb/_208_`` on ``u_apb/_007_``) keeps its inputs and now feeds a spare
inverter.

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - Location (um)
   * - ``spare_0_1_flop``
     - ``echo_delay[0]``
     - (33.588, 8.640)
   * - ``spare_1_1_flop``
     - ``echo_delay[1]``
     - (32.292, 23.760)
   * - ``spare_0_0_flop``
     - ``echo_delay[2]``
     - (13.986, 8.640)
   * - ``spare_0_1_inv_0``, ``spare_0_1_inv_1``
     - ``echo_delay[0]`` and ``echo_delay[1]`` from the flops' QN
     - (30.510, 8.640), (31.860, 8.370)
   * - ``spare_0_1_nor_0``
     - neither ``echo_delay[0]`` nor ``echo_delay[1]``
     - (32.724, 8.640)
   * - ``spare_0_1_aoi``
     - inverse of the echo or all history clear
     - (31.590, 8.640)
   * - ``spare_1_1_inv_0``
     - inverse of the old next state
     - (31.266, 23.760)
   * - ``spare_0_1_nor_1``
     - the echo register's new next state
     - (33.210, 8.910)

27 pins are rewired and 9 nets added. The three flops join the ``apb_clk``
leaf net ``clknet_1_0__leaf_apb_clk_regs``, a change of the clock tree's
sinks (no clock cell is added, moved or resized). 15 nets are routed: the 9
new ones, ``reset_echo`` and ``u_apb/_007_``, which gain and lose pins,
the leaf net, and the three groups' tie nets, whose old wires would still
touch the freed pins.

Only those nets are routed. The patched design goes out as DEF to a scratch
session (flow/eco1_route.tcl), where every other net, 58,679 of them with
1,060,247 shapes, is held as special wiring, and global and detailed route
see only the 15. Each routed wire is decoded there and encoded into the
patched 8_swap database, and decoded again to compare. The router does not
check corner spacing against special wiring, so its own check is run over
the patch's area on 8_swap and on each spliced result, and a marker that
8_swap lacks becomes a keepout of the next round:

.. code-block:: text

   eco1: round 1 adds 10 markers of the router's check: {Corner Spacing} {net:u_apb/echo_delay_1 net:u_regs/net12831} M3 ...
   eco1: round 2 adds 1 markers of the router's check: {Corner Spacing} {net:u_apb/echo_delay_clear net:u_col/_06199_} M2 ...
   eco1: round 3, 15 routed wires spliced into 8_swap (1701 path, point and via operations)
   eco1: every pin of the 15 routed nets is connected
   eco1: 132308 cells and the wires of 57961 nets outside the patch are as in 8_swap
   eco1: done in 820 s

The stage then extracts, times both modes at SS, TT and FF against 8_swap
and writes 9_eco1 only when nothing fails. Its checks were each seen to
fail on a bad input on the first form of the script (the two-flop patch,
with the same checking code): an extra load on ``u_apb/_007_`` (FLW-1106),
a wrong NOR input (FLW-1114), a moved cell and a shifted wire point
(FLW-1130), an unconnected pin (FLW-1119), a round limit of one
(FLW-1136) and a forced hold miss (FLW-1133, no views written). They were
not repeated on the final mapping.

.. list-table:: Timing of the stage's own sessions (ps, worst slack)
   :header-rows: 1

   * - Check
     - 8_swap
     - 9_eco1
   * - func setup SS / TT / FF
     - 2.05 / 128.93 / 186.97
     - 2.05 / 128.93 / 186.97
   * - func hold SS / TT / FF
     - 20.51 / 14.66 / 8.94
     - 20.51 / 14.66 / 8.94
   * - shift setup SS
     - 7599.49
     - 7594.78
   * - shift hold SS / TT / FF
     - 38.34 / 23.86 / 14.15
     - 38.34 / 23.86 / 14.15
   * - worst hold on a new path, FF
     - none
     - 19.88 (``echo_delay[0]`` to ``echo_delay[1]``)

The core domain is untouched, so its 2.05 ps of setup at SS stays. The
leaf's registers move by a few ps of clock arrival.

Sign-off
--------

``make signoff-eco1 SIGNOFF_ARGS="--record -j 8"`` ran in a clean clone of
commit a33e0ba beside the main checkout, with its build folder linked to
the flow folder of the earlier releases. Every stage up to 8_swap was kept
(their inputs are unchanged), and the ECO stage ran again because its
inputs had gained the shift constraints since the run above; it gave the
same rounds, markers, keepouts and figures (792 s). The synthesis of the
patched RTL, the views of both releases and every check ran afresh. The
summary:

.. code-block:: text

   PASS  flow          build/signoff_eco1_checks/flow.log
   PASS  views         build/signoff_eco1_checks/views.log
   PASS  view_changes  build/signoff_eco1_checks/view_changes.log
   PASS  signoff       SIGNOFF PASS rtu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  floorplan     build/signoff_eco1_checks/floorplan.log
   PASS  stage_table   build/signoff_eco1_checks/stage_table.log
   PASS  fanout        build/signoff_eco1_checks/fanout.log
   PASS  clock_tree    build/signoff_eco1_checks/clock_tree.log
   PASS  scan_shift    build/signoff_eco1_checks/scan_shift.log
   PASS  vt_mix        build/signoff_eco1_checks/vt_mix.log
   PASS  clock_gating  build/signoff_eco1_checks/clock_gating.log
   PASS  reset_x       build/signoff_eco1_checks/reset_x.log
   PASS  lanes4        build/signoff_eco1_checks/lanes4.log
   SIGN-OFF SUMMARY PASS (13 steps)

Lines from the sign-off command's run:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 200 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  equiv        6 of 6 items passed, 568 s
   PASS  rtl          7 of 7 items passed, 694 s
           note: not a full proof: 53 of 18562 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 718 s
   PASS  drc          3 of 3 items passed, 834 s
   PASS  goals        8 of 8 items passed, 0 s

Its goals give the ECO's targets: 0 cells added, removed, moved or
resized, and 15 nets rerouted. Equivalence pairs the three spare flops with
``echo_delay[2:0]`` of the resynthesized patched RTL without any setting.
The project's checks give 12 chains shifted through (124 s), SLVT at 22.81%
of 57,381 cells, and 243 gated banks in ECO 1's netlist. The views compare
as follows (runs/view_changes_eco1.txt): the abstract LEF is the same file,
the timing models have the same 948 pins and 1,453 arcs at SS and FF with
values a few fs apart, and the stage table and clone report differ only in
their first line and one clone's slack.

.. list-table:: Sign-off figures (release runs)
   :header-rows: 1

   * - Figure
     - Release 1.1, 8_swap
     - Release 1.2, 9_eco1
   * - setup at SS, TT, FF (ps)
     - 2.05, 128.93, 187.83
     - 2.05, 128.93, 187.83
   * - hold at SS, TT, FF (ps)
     - 20.51, 14.66, 8.94
     - 20.51, 14.66, 8.94
   * - registers in the netlist
     - 4,885
     - 4,888
   * - synthesized cells
     - 47,305
     - 47,312
   * - placed cells
     - 57,381
     - 57,381
   * - wire length (um), vias
     - 519,220, 595,046
     - 519,392, 595,198
   * - power at TT (mW)
     - 51.78
     - 51.78
   * - IR drop VDD, VSS
     - 1.27%, 1.26%
     - 1.27%, 1.26%
   * - DRC, router violations
     - 0, 0
     - 0, 0

Release 1.1's own ``make signoff`` ran at the same commit in another clean
clone, with signoff/rtu.toml unchanged, and ended in SIGNOFF PASS at
``rtu`` (29 passed, the record check among them against runs/signoff.csv)
with all 12 project checks passing.

What was not checked
--------------------

- The ``reset_order`` run is not simulated on a netlist, because the
  sign-off command's gate-level check runs only the twelve runs of
  design.json. Equivalence and the RTL check cover the netlist's logic.
- The three new flops are spare DFFHQNx1 cells with no scan input, so they
  stay off the chains, as the RTL's three registers would not after a full
  flow. Faults behind them are not reachable by scan.
- The stage's bad-input runs were made on the first mapping only.
- The run's spacings were simulated only at 889 ps and 5 ns, with the APB
  reset at 0.6 ns and the second core reset at 2 ns.

Open items
----------

The runs above leave these items open:

- The APB reset hazard V1 (Design review, Found during verification) is
  fixed by ECO 1 in release 1.2. Release 1.1 still needs its rule (no core
  reset within five ``apb_clk`` periods after ``apb_rst_n`` rises). V2 is
  open and was not seen at 889 ps and 5 ns.
- Both releases need a power-up rule (Shortite-RTU interface, Resets):
  both resets asserted together with the clocks running, and ``apb_rst_n``
  low across at least three rising ``apb_clk`` edges. Without it, a core
  reset released first can carry out a leftover request of the APB side's
  unknown power-up state (Design review, R2), and a four-state simulation
  of release 1.2 keeps the echo unknown (R1). No testbench run starts from
  such a state.
- ECO 1's ``reset_order`` run is an extra bench of the sign-off
  configuration, because the twelve runs that the command allows are the
  release's. The command runs it in its coverage and mutant checks, and CI
  runs those, but not on the netlists: gate-level simulation covers only
  the twelve. Equivalence and the RTL check cover ECO 1's netlist.
- ECO 1's three registers are spare DFFHQNx1 flops with no scan input, so
  they are not on a chain and faults behind them are not reachable by scan.
- The ECO stage's own checks were each seen to fail on a bad input with the
  first mapping of the patch (two flops), not again with the final one.
- flow/eco1.tcl repeats the GDS merge of flow/swap.tcl and flow/eco.tcl,
  the spare group table of flow/spares.tcl, and, in flow/eco1_timing.tcl,
  the typical library list of flow/swap.tcl (``duplicates --change`` lists
  these and two smaller repeats inside the ECO 1 files). The released
  scripts were left as they are, because any change to them would rebuild
  release 1.1's stages.
- Two core resets 0.5 to 2.3 ns apart merge in the core's reset
  synchronizer, and a write set up in the second while the APB side leaves
  its own reset then completes normally (Design review, T1). The interface
  now states when the APB side sees an access, which makes that the stated
  outcome, but no run checks it.
