Shortite-RTU flow note
======================

The block is built by OpenROAD-flow-scripts (``$FLOW_HOME``) on the ASAP7
platform, driven by the project's Makefile. Each stage of the flow is rerun
only when the content of its inputs changes: the hash of its files,
settings, tool versions and the previous stage's results is kept as a stamp
in the work folder, because build/ may be a cache shared between checkouts
and file dates mean nothing there. The stages after placement run on a fixed
thread count, which enters their keys, so that a run repeats exactly.

Without ``GRADE`` every target builds release 1.1 and 1.2 in build/flow/.
``GRADE=1250`` builds the 1.25 GHz grade in build/flow_1250/ from the
sources that ``make g1250-src`` assembles in build/g1250/src/ (rtl/ with
ECO 1, and rtl_1250/ in place of the modules of the same name), with its
own constraints and stage window (480 and 685 ps).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make synth``, ``make floorplan``, ``make place``
     - the flow's stages up to detailed placement
   * - ``make stage-table``, ``make clones``
     - the stage table and the clone report of the final database at SS with its parasitics, in build/views/stage_table.txt and clones.txt; the stage table fails only on a stage under the floor (533 ps, or 480 ps for the grade)
   * - ``make stage-table-placed``, ``make fanout``
     - the stage table and the register fanout check on the placed database
   * - ``make clock-tree``
     - insertion delay, skew, port-path registers against the mean arrival and clock-pin slew of both clocks at SS, TT and FF (slew judged at TT), SRAM clock offsets and utilization, on the routed database, each corner in a session of its own
   * - ``make cts``, ``make grt``
     - clock tree with the SRAM clocks hung ahead of the registers, and global route
   * - ``make route``, ``make finish``
     - detailed route, fill and GDS (6_final)
   * - ``make eco``
     - the ECO on the routed database (7_eco), which stops with an error rather than write a result worse than 6_final (run records "ECO stage on the routed wires' parasitics" and "ECO on the second floorplan"); the grade's ECO stage (flow/eco_1250.tcl) buffers the clock pins over 57 ps at TT, repairs, routes every net again and mends hold misses by threshold swap (run record "Grade routes")
   * - ``make swap``
     - the threshold swap on 7_eco (8_swap, the final database), which mends the last setup misses by swapping cells between RVT, LVT and SLVT without touching a wire, and likewise stops rather than write a worse result (run record "Threshold swap on the routed database"); the grade's swap times setup with the constraints written at SS alone (flow/swap_1250.tcl)
   * - ``make eco1-src``, ``make eco1-release-src``
     - ECO 1's RTL and testbench in build/eco1/src/ (rtl/ and tb/ with both patches of eco/ applied), or the patched testbench with the released RTL in build/eco1/release_src/, each with a design.json that names the copies; ``signoff run signoff/rtu_eco1.toml -D eco_src=build/eco1/release_src`` judges the released RTL with the new run
   * - ``make eco1-synth``, ``make eco1``
     - the flow's synthesis of ECO 1's RTL (build/eco1/flow/, the netlist that equivalence compares with), and the ECO on 8_swap (9_eco1), which maps the patch onto spare cells and routes only its nets (run record "ECO 1")
   * - ``make views``, or one of ``make gds lef lib netlist spef sdc``
     - the hand-off views in build/views/ (build/views_1250/ for the grade), listed below
   * - ``make eco1-views``
     - the views of release 1.1 in build/views/ and of ECO 1 in build/views_eco1/, and scripts/compare_views.py on the two, which fails if the LEF's pins or the Liberty arcs differ
   * - ``make STAGE STAGE_CHECK=1``
     - prints for each stage up to STAGE whether it would be kept or run, and runs none
   * - ``python3 model/gen_cases.py``
     - regenerates tests/cases/
   * - ``bash scripts/check_reset_x.sh``
     - four-state reset run in Icarus
   * - ``bash scripts/check_lanes4.sh``
     - the testbench on the LANES = 4 build
   * - ``make scan-shift``
     - a shift through all 12 scan chains of the placed netlist
   * - ``make prove-load-mutant``
     - the k-induction proof (sby) that the surviving mutant of the CU load's ready logic changes no output, in build/formal/; ``LOAD_MUTANT_TASK=visible`` runs the same check on a sibling mutant that changes the outputs, and fails
   * - ``make picture``, ``make picture-final``
     - the layout picture of the placed or the final database

Views
-----

``make views`` takes every view afresh from the final database whenever it
is asked for. ``FINAL`` names that database: 8_swap by default, 7_eco for the
ECO's database before the swap, 6_final for the database before the ECO, and
9_eco1 for ECO 1. ``VIEWS_ONLY=1`` takes the database from ``RESULTS`` and
the clone list from ``REPORTS`` as they stand, without running a flow stage.

- rtu.gds, with the SRAMs as the kit's empty cells of that name
- rtu.lef, the abstract, M1 to M7 blocked, checked by scripts/check_lef.py
- rtu_ss.lib and rtu_ff.lib, the timing models, each written with only its own corner loaded and with no input drivers
- rtu.v and rtu.spef
- rtu_func.sdc and rtu_shift.sdc, written from the database with every reference pin so that they need no sign-off helper, with their read-back figures in sdc_readback.txt
- stage_table.txt and clones.txt

Sign-off runs
-------------

``make signoff``, ``make signoff-eco1`` and ``make signoff-1250`` run
flow/signoff.sh. Each rebuilds the release's final database through make
(every stage whose inputs changed), writes its views, runs ``signoff run``
with the release's configuration, and runs the project's own checks on the
final database: floorplan, stage table, fanout, clock tree, scan shift, Vt
mix, clock gating, four-state reset and the LANES = 4 build. Every step runs
to its end whatever the others gave, and the summary file gets one PASS or
FAIL line a step. A target fails unless every step passes and the verdict
is SIGNOFF PASS. ``make signoff-eco1`` also compares its views with release
1.1's, and ``make signoff-1250`` with release 1.2's (LEF pins and size
judged, Liberty arcs reported).

- ``make signoff FINAL=6_final`` builds and judges the database before the
  ECO stage (it ran to its end at commit 869dca8, run record "Second build
  from an empty folder, ECO and make signoff"), and ``FINAL=7_eco`` the one
  before the swap.
- The sign-off command's report goes to build/signoff/LEVEL/ (rtu, rtu_eco1
  or rtu_1250).
- ``bash flow/signoff.sh --checks-only`` repeats only the checks, and fails
  for the build steps that it leaves out.
- ``SIGNOFF_ARGS`` passes options to ``signoff run``, such as ``-j 4`` or
  ``--record``.

The block has one level, so flat timing across a hierarchy does not apply.
From an empty folder, release 1.1's ``make signoff`` takes about five hours
on this machine (run record "Rebuild from an empty folder"). With the build
folder linked to a cache whose stages are kept, the three targets took 35
to 50 minutes each, side by side with ``SIGNOFF_ARGS="-j 4"`` (run record
"Release runs").

Continuous integration
----------------------

``bash .ci/run`` is the test command. It installs what it needs, runs from a
clean checkout with an empty HOME, and does the following:

- the reference model's tests, and a check that the testbench's expected
  results regenerate unchanged
- ``make g1250-src``, which assembles ECO 1's and the grade's sources
- the grade's flow through detailed placement (``make place GRADE=1250``)
- beside the flow, ``signoff run --only lock,design,bench,coverage,mutants``
  on the grade, the lock and design checks of both releases, and their bench,
  coverage and mutant checks only when a file that they read differs from
  release 1.2's commit a33e0ba (it prints which ran and why), the four-state
  reset run on all three RTLs, and the proof of the surviving load mutant
  on the release's and the grade's sources
- after the flow, ``signoff run --early`` on the grade's placed database,
  the floorplan and scan check, the register fanout check and the clock
  gating check on the grade's synthesized netlist

The flow through placement is most of the time, and none of the checks
beside it repeats another step's judgement. They run at a lower priority
(``nice -n 10``), so that they take only the cores that the flow leaves
idle. The measured times are in the run records "Grade routes" (section CI
dry run) and "Release runs". The worst case, a shallow clone in which every
configuration's checks ran (commit ce184d9), passed all 16 steps in 1270 s
beside a detailed route and a sign-off run (run record "Grade RTL and its
placement").
