Release runs
============

Each release is signed off by its own ``make`` target in a clean clone of
the repository, with the clone's build folder linked to the cache's flow
folders so that the stages whose inputs are unchanged are kept. The table
gives every sign-off run of a release. Release 1.0's closure history is in
the run records "Rebuild from an empty folder" and "Threshold swap on the
routed database".

.. list-table::
   :header-rows: 1

   * - Release
     - Commit of the run
     - Target
     - Verdict
   * - 1.0 (7_eco)
     - f87531d
     - ``make signoff``, then ending at 7_eco (run record "Rebuild from an empty folder", Release run)
     - SIGNOFF OPEN, setup at SS 6.4 ps short
   * - 1.1 (8_swap)
     - 6235e38, a33e0ba
     - ``make signoff``
     - SIGNOFF PASS at ``rtu``
   * - 1.2 (9_eco1)
     - a33e0ba, 968e68f
     - ``make signoff-eco1``
     - SIGNOFF PASS at ``rtu_eco1``
   * - 1.3 (the grade's 8_swap)
     - 119d1e4, 968e68f
     - ``make signoff-1250``
     - SIGNOFF PASS at ``rtu_1250``
   * - 1.1, 1.2 and 1.3
     - 865dbd6, 69d00ad
     - all three
     - SIGNOFF PASS at all three levels (section Three releases from one commit)

Three releases from one commit
------------------------------

The three sign-off targets ran side by side in clean clones of commit
865dbd6, each with ``SIGNOFF_ARGS="-j 4"`` and its build folder linked to
the cache's flow folders (build/flow and build/flow_1250). ``make swap
STAGE_CHECK=1``, ``make eco1 STAGE_CHECK=1`` and ``make final GRADE=1250
FINAL=8_swap STAGE_CHECK=1`` had reported every stage kept, and every stage
was kept in the runs. Release 1.1's ``make signoff`` ran here for the first
time since commit a33e0ba.

.. list-table::
   :header-rows: 1

   * - Target
     - Verdict of ``signoff run``
     - Project steps
     - Time
   * - ``make signoff``
     - SIGNOFF PASS rtu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
     - 12 of 12 passed
     - 37 min
   * - ``make signoff-eco1``
     - SIGNOFF PASS rtu_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
     - 13 of 13 passed
     - 50 min
   * - ``make signoff-1250``
     - SIGNOFF PASS rtu_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
     - 13 of 13 passed
     - 50 min

The record check passed in all three: setup, hold, power, areas, cell
counts and wire length read the same as the rows of runs/signoff.csv that
each release run wrote. The lock check was not
applicable, because these clones stood in a folder where the command finds
no specification lock to compare with; the release runs before them, in
clones beside the main checkout, compared it and passed. The three runs
were therefore made again beside the main checkout.

The same three targets then ran side by side in clean clones of commit
69d00ad beside the main checkout, with the same settings and links. Every
stage was kept again, the lock check compared the specification's limits
and passed, and every figure of the record check read the same as at
865dbd6. These are the runs that the README names.

.. list-table::
   :header-rows: 1

   * - Target
     - Verdict of ``signoff run``
     - Project steps
     - Time
   * - ``make signoff``
     - SIGNOFF PASS rtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 12 of 12 passed
     - 35 min
   * - ``make signoff-eco1``
     - SIGNOFF PASS rtu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 13 of 13 passed
     - 47 min
   * - ``make signoff-1250``
     - SIGNOFF PASS rtu_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 13 of 13 passed
     - 47 min

Release 1.1's summary (build/signoff_summary.txt of its clone)::

    commit 69d00ad, results .../build/flow/results/asap7/rtu/base
    PASS  flow          build/signoff_checks/flow.log
    PASS  views         build/signoff_checks/views.log
    PASS  signoff       SIGNOFF PASS rtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  floorplan     build/signoff_checks/floorplan.log
    PASS  stage_table   build/signoff_checks/stage_table.log
    PASS  fanout        build/signoff_checks/fanout.log
    PASS  clock_tree    build/signoff_checks/clock_tree.log
    PASS  scan_shift    build/signoff_checks/scan_shift.log
    PASS  vt_mix        build/signoff_checks/vt_mix.log
    PASS  clock_gating  build/signoff_checks/clock_gating.log
    PASS  reset_x       build/signoff_checks/reset_x.log
    PASS  lanes4        build/signoff_checks/lanes4.log
    SIGN-OFF SUMMARY PASS (12 steps)

Release 1.2's (build/signoff_eco1_summary.txt)::

    commit 69d00ad, results .../build/flow/results/asap7/rtu/base
    PASS  flow          build/signoff_eco1_checks/flow.log
    PASS  views         build/signoff_eco1_checks/views.log
    PASS  view_changes  build/signoff_eco1_checks/view_changes.log
    PASS  signoff       SIGNOFF PASS rtu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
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

Release 1.3's (build/signoff_1250_summary.txt)::

    commit 69d00ad, grade 1250, results .../build/flow_1250/results/asap7/rtu/base
    PASS  flow          build/signoff_1250_checks/flow.log
    PASS  views         build/signoff_1250_checks/views.log
    PASS  view_changes  build/signoff_1250_checks/view_changes.log
    PASS  signoff       SIGNOFF PASS rtu_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  floorplan     build/signoff_1250_checks/floorplan.log
    PASS  stage_table   build/signoff_1250_checks/stage_table.log
    PASS  fanout        build/signoff_1250_checks/fanout.log
    PASS  clock_tree    build/signoff_1250_checks/clock_tree.log
    PASS  scan_shift    build/signoff_1250_checks/scan_shift.log
    PASS  vt_mix        build/signoff_1250_checks/vt_mix.log
    PASS  clock_gating  build/signoff_1250_checks/clock_gating.log
    PASS  reset_x       build/signoff_1250_checks/reset_x.log
    PASS  lanes4        build/signoff_1250_checks/lanes4.log
    SIGN-OFF SUMMARY PASS (13 steps)

Every figure in the sign-off reports of these runs (report.json in each
clone's build/signoff/) equals that of the same target's run at 865dbd6,
and the record check found the recorded figures unchanged. The targets
tables below come from the release runs that first gave them; their
sign-off figures were read again by these runs, and their other figures
(stitching reports, clone reports) were not compared.

Release 1.3's configuration on its own
--------------------------------------

signoff/rtu_1250.toml defaulted to ``final = "6_final"`` until commit
701511f, so a plain ``signoff run signoff/rtu_1250.toml`` judged the grade's
6_final (setup -2.5 ps at SS and a 70.1 ps clock pin at TT, run record
"Grade routes") and not the released 8_swap. ``make signoff-1250`` was not
affected, since it passes ``-D final=8_swap``. The default is now 8_swap,
as in the other two configurations.

The machine that held the build cache was replaced, and the released 8_swap
was lost with it. The grade's stages were therefore built again with ``make
swap GRADE=1250`` from an empty folder at commit 99e5bcd (the later commits
change no stage input), at the Makefile's thread counts:

.. code-block:: text

   synth: done in 198 s
   floorplan: done in 125 s
   place: done in 568 s
   tree after repair slow: setup WNS -3.8 ps TNS -6 ps, hold WNS 17.9 ps TNS 0 ps
   cts: done in 1021 s
   global route slow: setup WNS 7.6 ps TNS 0 ps, hold WNS 11.2 ps TNS 0 ps
   global route fast: setup WNS 155.4 ps TNS 0 ps, hold WNS 9.8 ps TNS 0 ps
   grt: done in 814 s
   route: done in 4930 s
   finish slow: setup WNS 13.7 ps TNS 0 ps, hold WNS 15.1 ps TNS 0 ps
   finish fast: setup WNS 159.3 ps TNS 0 ps, hold WNS 4.3 ps TNS 0 ps
   finish: done in 545 s
   eco before: setup_slow -2.2, hold_slow 15.1, ... hold_fast 4.3, clock_slew_typical 70.1, clock_pins_over_60 3
   eco: 3 clock pin buffers, worst clock pin at TT now 44.0 ps (u_cost/reset$_DFF_P__clone1/CLK)
   eco: after hold: slow setup 1.9 ps, slow hold 15.1 ps, ... fast hold 10.0 ps
   eco: 108 changes, listed in 7_eco_changes.txt
   eco after hold swaps: setup_slow -0.3, hold_slow 14.4, ... hold_fast -0.0, clock_slew_typical 48.8, ... router 0
   eco: done in 5735 s
   swap end: setup_slow 8.6, hold_slow 14.37, setup_typical 104.93, hold_typical 13.57, setup_fast 153.52, hold_fast -0.01
   swap: done in 315 s

The tree and global route repeated the release's build (run record "Grade
routes": -3.8 ps after the tree, +7.6 ps and hold +11.2/+9.8 ps at global
route). The finish did not: setup +13.7 ps against +13.8 ps, hold at FF
+4.3 ps against +4.0 ps, and the ECO stage made 108 changes against the
release's 103 before its route. Global route does not repeat exactly at a
fixed thread count (run record "Layer adjustments routed"), so a build from
an empty folder gives a slightly different layout from the released one,
and its 8_swap is not the database that release 1.3 handed off. The first
attempt's tree stage was killed by the kernel's out-of-memory killer after
36 minutes, when a simulation beside it ran out of memory, and the stage ran
again from the kept placement. The route ran partly beside a CI dry run,
which explains most of its 4930 s against 3758 s.

The ECO's route left hold at FF at -4.1 ps, and its hold swaps took it to
-0.01 ps on ``u_queue/cand_ready_q``, where no swap helped further. The
stage's verdict passed that database, because its figures are rounded to
0.1 ps and -0.01 ps reads as -0.0, which is not below 0. The swap then took
setup at SS from -0.3 to +8.6 ps with three clock gate enables moved to SLVT
and left hold as it was.

``signoff run signoff/rtu_1250.toml -j 12``, with no ``-D``, in the main
checkout at commit db8db24 on that 8_swap (821 s)::

    FAIL  slack        37 of 39 items passed
          fail hold/func/FF: -9e-06 ns (at least 0), u_queue/queue_level[2]$_SDFF_PP0_/QN to u_queue/cand_ready_q$_SDFF_PP0_/D; 1 of 16088 endpoints miss
          fail hold/shift/FF: -9e-06 ns (at least 0), the same path
    PASS  record       17 of 17 items passed
    figures: ... cell_area_um2=8698.1 wire_length_um=5.4289e+05 power_mw=62.598 period_ns=0.8 setup_slack_ns=0.008992 hold_slack_ns=-9e-06
    SIGNOFF FAIL rtu_1250 (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, the lock and the record among them. Against the
release run, setup at SS is +9.0 ps (+7.8 ps), hold at FF -0.009 ps
(+2.0 ps), and cell area and power read the same to the figure's last digit
(8698.1 um2, 62.6 mW). The configuration's default therefore judges the
database of this folder, but a grade built afresh from the committed files
misses hold at FF by 9 fs on one endpoint and is not signed off. The two
items stand in signoff/pending, and with them ``signoff run
signoff/rtu_1250.toml --only slack`` reports the slack check as open with
their reasons. The ECO stage's verdict reading hold to
0.1 ps is a flaw of the project's own check, and no run has shown it to
fail on such a miss.

CI
--

CI's time is the grade's flow through detailed placement. The checks beside
it were read for repeats, and none judges what another step judges: the
four-state reset run reads three different RTLs (release 1.1, ECO 1 and
the grade), the load mutant proof two different load units (the grade's
rtu_load differs from the release's), and the sign-off lock and design
checks three configurations with their own files, while the releases'
bench, coverage and mutant checks already run only when a file that they
read differs from a33e0ba. Nothing was cut. The checks beside the flow now
run at ``nice -n 10``, so that they take only the cores that the flow leaves
idle, and the early sign-off run after the flow at normal priority.

``.ci/run`` in a clean clone of commit 976dfd8 with an empty HOME, with
nothing else running on the machine, passed all 16 steps in 783 s. The
releases' configurations ran their lock and design checks only, since no
file that they read differs from a33e0ba.

.. list-table::
   :header-rows: 1

   * - Step
     - Dry run of 976dfd8
     - Dry run of 5a430fa, beside the grade's ECO route
   * - synthesis, floorplan, placement of the grade
     - 144, 88, 495 s
     - 309, 107, 718 s
   * - grade flow through placement
     - 727 s
     - 1134 s
   * - floorplan and scan, fanout, clock gating checks
     - 14, 9, 16 s
     - 37, 13, 16 s
   * - whole run
     - 783 s
     - 1227 s

CI itself passed in 936 s on the landing of commit 865dbd6, with the
checks beside the flow at normal priority. A dry run of commit de84c69 at
``nice -n 19``, beside the grade's tree, global route and detailed route,
passed all 16 steps in 1288 s. The runs differ in what else ran
beside them, so the gain of the lower priority alone was not measured.

Release 1.2
-----------

Release 1.2 is commit a33e0ba, and it is signed off. It is release 1.1
with ECO 1, a metal-only functional change that lets the two resets come in
any order and at any spacing (run record "ECO 1"). ``make signoff-eco1``
in a clean clone of that commit beside the main checkout rebuilt release
1.1's 8_swap through make, applied the ECO (9_eco1), wrote its views beside
release 1.1's and compared them, and ended in SIGNOFF PASS at ``rtu_eco1``
with every project check on the ECO database passing. Its summary::

    commit a33e0ba, results .../build/flow/results/asap7/rtu/base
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

The run's build folder linked to the flow folder that the earlier releases
had filled: every stage up to the threshold swap has the same inputs at
a33e0ba and was kept, and the ECO stage, the synthesis of the patched RTL,
the views and every check ran afresh. The release's own ``make signoff``
(configuration signoff/rtu.toml, unchanged) ran again at the same commit
in another clean clone and ended in SIGNOFF PASS at ``rtu`` (29 passed,
the record check among them) with all 12 project checks passing, so
release 1.1 still builds and signs off as before.

ECO 1 keeps the echo of the core reset flag low for at least four
``apb_clk`` cycles after each fall (three history registers), so that an
APB reset can no longer make the echo answer a flag that the core has
already cleared (Design review, V1). The RTL and testbench changes are
patches in eco/ that make applies to a copy, so rtl/ and tb/ stay as
released. The new testbench run ``reset_order`` fails on release 1.1's RTL
(126 of its 864 cases) and passes on ECO 1's. The layout change uses 9
spare cells of three groups beside the APB slave and routes only the
patch's 15 nets, with every other wire and every cell as in 8_swap:
sign-off's frozen check counts 0 cells added, removed, moved or resized
and 15 nets rerouted. The abstract LEF is the same file as release 1.1's,
and the timing models have the same arcs.

Targets of releases 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures are from the release runs' sign-off: release 1.1's recorded run of
8_swap at commit 6235e38, and release 1.2's recorded run of 9_eco1 at commit
a33e0ba (``make signoff-eco1``), unless the source says otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1 (8_swap)
     - Release 1.2 (9_eco1)
     - Source
   * - throughput, 32x32 candidates
     - 128 cycles each
     - 128
     - 128
     - ``signoff run``, bench
   * - latency, last read to cost
     - 29 cycles
     - 15
     - 15
     - ``signoff run``, bench
   * - results against the reference model
     - bit-exact
     - bit-exact in every bench run
     - bit-exact in every bench run
     - ``signoff run``, bench
   * - mutants caught
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - ``signoff run``, mutants
   * - coverage, lines and branches
     - 90%
     - 100%, 99.5%
     - 100%, 99.5%
     - ``signoff run``, coverage; also in CI
   * - cells
     - about 50,000 (ceiling 100,000)
     - 47,305 synthesized; 57,381 placed cells in 8_swap by sign-off's count
     - 47,312 synthesized; 57,381 placed cells in 9_eco1 by sign-off's count
     - ``signoff run``, size and placement
   * - setup at SS, core_clk
     - met at sign-off
     - +2.1 ps
     - +2.1 ps
     - ``signoff run``, slack
   * - hold at SS and FF
     - met at sign-off
     - +20.5 ps at SS, +8.9 ps at FF
     - +20.5 ps at SS, +8.9 ps at FF
     - ``signoff run``, slack
   * - clock-pin slew at TT
     - 60 ps
     - 56.9 ps
     - 56.9 ps
     - ``signoff run``, clocks
   * - power, workload
     - see the specification
     - 51.8 mW at TT (estimate, fakeram views)
     - 51.8 mW at TT (estimate, fakeram views)
     - ``signoff run``, power
   * - static IR drop
     - 2%
     - 1.27% VDD, 1.26% VSS (estimate, fakeram views)
     - 1.27% VDD, 1.26% VSS (estimate, fakeram views)
     - ``signoff run``, ir
   * - DRC, LVS, antenna
     - clean
     - DRC and LVS clean, 0 router violations; the kit has no antenna rules
     - DRC and LVS clean, 0 router violations
     - ``signoff run``, drc, lvs, routing
   * - stage balance, R to cost register
     - at least 533 ps (775 ps planning figure)
     - 724 to 824 ps over 7 stages, none under the floor; every stage meets setup, stages 2 and 4 by 2 ps
     - 724 to 824 ps, the same stage table as release 1.1's
     - the release runs' stage tables (runs/stage_table_release.txt, runs/stage_table_eco1.txt)
   * - scan chains
     - 12, lengths within 5%
     - 12: nine of 467 flops and three of 466 in this build's placement
     - the same 12 chains, shifted through in the routed netlist
     - scan stitching report of that build (scan_chains.tsv)
   * - register fanout after cloning
     - 24 sinks
     - see runs/clones.txt (placed design) and runs/clones_release.txt (release run)
     - the same clones, runs/clones_eco1.txt
     - scripts/check_fanout.tcl
   * - cells added, removed, moved or resized by the ECO
     - 0 (the ECO's own target)
     - none (no ECO)
     - 0
     - ``signoff run``, frozen and goals
   * - nets rerouted by the ECO
     - the patch's nets (the ECO's own target)
     - none (no ECO)
     - 15, every one a net of the patch
     - ``signoff run``, frozen and goals; flow/eco1.tcl

The release run's clock tree check passes at SS, TT and FF (Shortite-RTU
integration notes, Clock tree), and its scan shift check shifts through all
12 chains of the routed netlist.

Release 1.1 and 1.0
-------------------

Release 1.1 is commit 6235e38 (8_swap), signed off in the same way (run
record "Threshold swap on the routed database"). Release 1.0 (commit
f87531d, 7_eco) ended in SIGNOFF OPEN with setup at SS 6.4 ps short.

After release 1.2
-----------------

The commits after a33e0ba add the 1.25 GHz grade beside the releases. No
file that a stage of release 1.1 or 1.2 reads has changed: ``make eco1
STAGE_CHECK=1`` reports every stage of both releases as kept. The Makefile,
the sign-off script, some check scripts and CI changed so that the same
targets also take the grade. ``make signoff-eco1 SIGNOFF_ARGS="-j 4"`` ran
again in a clean clone of commit 968e68f (release 1.3), beside the grade's
second sign-off run: every stage kept, the views, the view comparison,
SIGNOFF PASS at ``rtu_eco1`` with 30 checks passed (the record among them)
and all nine project checks passing, SIGN-OFF SUMMARY PASS (13 steps).
Release 1.1's ``make signoff`` was not run again after commit a33e0ba; its
stages are kept as above and its configuration is unchanged.

Release 1.3
-----------

Release 1.3, the 1.25 GHz grade, is signed off: ``make signoff-1250
SIGNOFF_ARGS="-j 8 --record"`` in a clean clone of commit 119d1e4 beside the
main checkout ended in SIGNOFF PASS at ``rtu_1250`` with all nine project
checks passing. Release 1.3 is commit 968e68f, which adds that run's
record rows to runs/signoff.csv and the documents; ``make signoff-1250``
again in a clean clone of 968e68f ended in SIGNOFF PASS at ``rtu_1250``
with 29 checks passed, the record check among them, and all nine
project checks passing. It is the block re-pipelined for 800
ps in the same die, pins and macro places, with nine stages from R to the
cost register and a latency of 17 cycles (Shortite-RTU specification, 1.25
GHz grade; limits in signoff/rtu_1250.limits.toml). Its RTL (rtl_1250/ over
rtl/, with ECO 1) passes the released testbench's twelve runs at
``+period_ns=0.8 +latency=17`` and ECO 1's ``reset_order`` run. Its final
database is 8_swap: the route of commit ce184d9's RTL, the grade's own ECO
stage (three clock pin buffers, repairs and one full route, flow/eco_1250.tcl)
and the threshold swap at a 5 ps margin (two clock gates to SLVT). The
summary::

    commit 119d1e4, grade 1250, results .../build/flow_1250/results/asap7/rtu/base
    PASS  flow          build/signoff_1250_checks/flow.log
    PASS  views         build/signoff_1250_checks/views.log
    PASS  view_changes  build/signoff_1250_checks/view_changes.log
    PASS  signoff       SIGNOFF PASS rtu_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  floorplan     build/signoff_1250_checks/floorplan.log
    PASS  stage_table   build/signoff_1250_checks/stage_table.log
    PASS  fanout        build/signoff_1250_checks/fanout.log
    PASS  clock_tree    build/signoff_1250_checks/clock_tree.log
    PASS  scan_shift    build/signoff_1250_checks/scan_shift.log
    PASS  vt_mix        build/signoff_1250_checks/vt_mix.log
    PASS  clock_gating  build/signoff_1250_checks/clock_gating.log
    PASS  reset_x       build/signoff_1250_checks/reset_x.log
    PASS  lanes4        build/signoff_1250_checks/lanes4.log
    SIGN-OFF SUMMARY PASS (13 steps)

The run's build folder linked to the cache's flow folders: every stage of
the grade through the swap and every stage of release 1.2 were kept, and the
views of both, the view comparison, sign-off and the checks ran afresh. The
record check was not applicable in that run, since the run wrote the row.
The grade meets setup at SS by 7.8 ps and hold at FF by 2.0 ps. The run
before it, on the swap at the release's 2 ps margin (commit 257f815), ended
in SIGNOFF FAIL on one port path, -0.4 ps at SS, with every other check and
the flow, the views, the view comparison and all nine project checks passing (run record "Grade routes").

Targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's figures are from its sign-off run (``make signoff-1250`` at
commit 119d1e4, 8_swap), beside release 1.2's from the table above. Its
limits are the grade's (signoff/rtu_1250.limits.toml) where they differ.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit of the grade
     - Release 1.2 (9_eco1, 889 ps)
     - Release 1.3 (8_swap, 800 ps)
     - Source
   * - ``core_clk`` at SS
     - 800 ps, setup uncertainty 27 ps, hold 8 ps
     - 889 ps
     - 800 ps
     - signoff/rtu_1250.limits.toml
   * - throughput, 32x32 candidates
     - 128 cycles each
     - 128
     - 128
     - ``signoff run``, bench
   * - latency, last read to cost
     - 29 cycles
     - 15
     - 17
     - ``signoff run``, bench
   * - results against the reference model
     - bit-exact
     - bit-exact in every bench run
     - bit-exact in all twelve runs at ``+period_ns=0.8 +latency=17``, and in ``reset_order`` (extra bench)
     - ``signoff run``, bench and coverage
   * - mutants caught
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - ``signoff run``, mutants
   * - coverage, lines and branches
     - 90%
     - 100%, 99.5%
     - 100%, 99.5%
     - ``signoff run``, coverage
   * - cells
     - about 50,000 (ceiling 100,000)
     - 47,312 synthesized; 57,381 placed
     - 61,804 synthesized (51,141 without buffers and ties); 59,144 placed, 62.9% of the core less the SRAMs
     - ``signoff run``, size and placement
   * - setup at SS, ``core_clk``
     - met at sign-off
     - +2.1 ps
     - +7.8 ps (``cand_valid`` to the enable of ``u_queue/g_entry[2].u_entry_gate``)
     - ``signoff run``, slack
   * - hold at SS and FF
     - met at sign-off
     - +20.5 ps at SS, +8.9 ps at FF
     - +14.6 ps at SS, +2.0 ps at FF
     - ``signoff run``, slack
   * - clock-pin slew at TT
     - 60 ps
     - 56.9 ps
     - 44.2 ps
     - ``signoff run``, clocks
   * - port registers from the mean clock arrival at SS
     - 40 ps (5% of 800)
     - within 44.4 ps (5% of 889), judged by the same check
     - 34.8 ps
     - ``signoff run``, clocks
   * - power, workload at TT
     - see the specification
     - 51.8 mW at 889 ps (estimate, fakeram views)
     - 62.6 mW at 800 ps (estimate; the SRAMs 14.1 mW from their Liberty)
     - ``signoff run``, power
   * - static IR drop, SRAMs at their Liberty energy each cycle
     - 2%
     - 1.27% VDD, 1.26% VSS
     - 1.35% VDD, 1.41% VSS
     - ``signoff run``, ir
   * - DRC, LVS, antenna
     - clean
     - DRC and LVS clean, 0 router violations
     - DRC and LVS clean, 0 router violations; the kit has no antenna rules
     - ``signoff run``, drc, lvs, routing
   * - stage balance, R to the cost register
     - at least 480 ps (685 ps planning figure)
     - 7 stages, 724 to 824 ps
     - 9 stages, 575 to 703 ps; stages 2, 4 and 5 use 703, 688 and 696 ps, over the planning figure, and meet setup by 18, 27 and 16 ps
     - the release run's stage table, runs/stage_table_1250_release.txt
   * - scan chains
     - 12, lengths within 5%
     - 12, shifted through
     - 12 of 624 and 625 flops, all shifted through in the routed netlist
     - scan_shift check of the release run
   * - SLVT share of cells
     - 28%
     - 22.81% (run record "ECO 1")
     - 23.4% of 59,144
     - vt_mix check of the release run
   * - register fanout after cloning
     - 24 sinks
     - see runs/clones_eco1.txt
     - 24 at most, 101 registers with 553 copies; runs/clones_1250_release.txt
     - fanout check and clone report of the release run
   * - clock gating on every enabled bank
     - every bank
     - every bank
     - 297 banks, 8 one-bit flags exempt
     - clock_gating check of the release run
   * - die, pins, pin order, macro places
     - release 1.2's
     - 197.424 x 124.2 um
     - the same; the abstract LEF's pins and size equal release 1.2's
     - view comparison of the release run
