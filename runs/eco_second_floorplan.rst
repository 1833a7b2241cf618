ECO on the second floorplan
===========================

The ECO stage of commit f4273dc ran on the second floorplan's 6_final (flow
of commit 93a1217) with ``make eco`` on ten threads, alone on the machine
for its detailed route apart from four-thread tree and global route trials.
Its input misses, from the stage's own extraction:

.. code-block:: text

   eco: repairing slow setup -24.4 ps, 1120 supply pins on no net, 1 clock pins over 60 um from their driver

Repairs
-------

.. code-block:: text

   eco: after clock pin buffer u_pass/pass_out_valid$_DFF_P_/CLK (81.0 um): slow setup -24.4 ps, ... fast hold 4.3 ps
   eco: after design rules: slow setup -24.4 ps, slow hold 16.2 ps, fast setup 181.8 ps, fast hold -0.8 ps
   eco: after setup by sizing: slow setup -16.5 ps, ...
   eco: after setup: slow setup -13.0 ps, ...
   [INFO RSZ-0032] Inserted 50 hold buffers.
   eco: after hold: slow setup -13.0 ps, slow hold 21.6 ps, fast setup 181.8 ps, fast hold 10.1 ps
   eco: 244 cells added, changed or removed, 247 nets changed, wires destroyed on 185 (2 clock nets: ...)
   [INFO FLW-0964] Supplies connected, 560 dont_touch cells released for it.

The setup repair stopped at -13.0 ps on the repair's own estimates (RSZ-0062),
with the worst path still from the row pass into a transpose entry. reports
7_eco_changes.txt lists 62 added cells, 182 changed ones and 185 rerouted
nets.

Detailed route
--------------

The router's incremental passes took 2 h 20 min and reached no violation in
the ninth pass:

.. code-block:: text

   Number of violations = 2672, 893, 840, 70, 28, 2, 1, 1, 0
   [INFO DRT-0267] cpu time = 10:28:24, elapsed time = 02:20:09, memory = 29321.70 (MB), peak = 33659.43 (MB)

The first four passes took 14 to 22 minutes each on ten threads. The fifth
and sixth ran on one thread for 32 and 17 minutes.

Figures
-------

From the stage's extraction of its routed database (FLW-0978):

.. list-table::
   :header-rows: 1

   * - Figure
     - 6_final
     - after the repairs
     - 7_eco, routed
   * - setup WNS at SS (ps)
     - -24.4
     - -13.0
     - -21.8
   * - setup TNS at SS (ps)
     - -643.4
     - -91.8
     - -285.9
   * - hold WNS at SS (ps)
     - 16.2
     - 21.6
     - 21.5
   * - hold WNS at FF (ps)
     - 4.3
     - 10.1
     - 10.0
   * - slew and capacitance misses at SS and FF
     - 0
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0

Routing the changed nets took back 8.8 ps of the 11.4 ps that the setup
repair gained on its estimates. The rerouted nets run among the wires that
the router kept, and the repair estimated them from Steiner trees.

The stage's end
---------------

Every figure held, so the stage renamed its candidate views to 7_eco and
wrote the GDS, and then stopped with ``Error: eco.tcl, 631 invalid command
name "="``. flow/eco.tcl had been edited (commit 3f7726f) while the stage
ran, and OpenROAD read the last part of the script from the changed file.
Every step up to and including the GDS merge had run, so the views stand,
but make wrote no stamp for the stage. The GDS merge was run again from
7_eco.def with the same command in a session of its own: the file has the
same size (87,513,240 bytes), and klayout's LayoutDiff finds the two
layouts identical (247 cells). The 988 bytes that differ are in the records
outside the geometry, such as time stamps.

Sign-off of 7_eco
-----------------

``signoff run signoff/rtu.toml -j 10 --record`` at commit 3f7726f judged
7_eco, with signoff/pending holding only the rtl and slack rows:

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 132 s
   PASS  ir           2 of 2 items passed, 416 s
   OPEN  rtl          4 of 6 items passed, 493 s
   PASS  clocks       16 of 16 items passed, 680 s
   SIGNOFF OPEN rtu (not signed off): 26 passed; open: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   setup/func/SS fail -0.021755 ns (at least 0), u_row/partial[602]$_DFF_P_/QN to u_transpose/places[7].entries[3].value[15]$_DFF_P_/D; 44 of 18025 endpoints miss, by 0.2859 ns in all
   hold/func/FF  pass 0.009967 ns
   drop/VDD pass 1.2516 % (at most 2), 8.76 mV at input178 (101.763, 121.77)
   drop/VSS pass 1.2586 % (at most 2), 8.81 mV at clkbuf_2_0_0_u_col/first_clock (73.44, 14.58)

Against the second floorplan's 6_final:

- grid and ir pass. The spares' supply pins are tied, and the grid of 2 um
  M8 and M9 straps drops 1.25% on VDD and 1.26% on VSS, against 2.99% and
  3.60% on the first floorplan. The SRAM power under it is an estimate on
  the fakeram views.
- clocks pass, with the worst clock-pin slew at TT 48.2 ps against 60 ps.
- Setup improves from -24.4 ps on 82 endpoints to -21.8 ps on 44, still
  on the row pass into the transpose buffer. FF hold improves from +4.3 to
  +10.0 ps.
- rtl still fails for the cause in runs/rtl_check.rst, since this database
  keeps the first placement's clones.
- DRC, LVS, routing, electrical, equiv and the 24 gate-level runs pass.

runs/signoff.csv now holds this run's figures. 7_eco is the design of
record. layout_eco.png is its routed layout.
