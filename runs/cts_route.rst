Clock tree and routing
======================

The clock tree, global route, detailed route and finish stages
(``make cts``, ``make grt``, ``make route``, ``make finish``) were run on the placed
design of commit 42b96d5, whose place inputs are those of 8135783.
Each stage after placement runs on six threads. Timing is at SS and FF with
5% OCV and the specification's uncertainties, with propagated clocks and the
port budgets counted from the registers' mean arrival.

SRAM clocks
-----------

The tree builder puts the four SRAMs on a macro tree of their own.
flow/pre_cts.tcl takes their clock pins off before the tree is built, and
flow/post_cts.tcl hangs each one on the ungated core_clk tree through a buffer
of its own at the pin. It picks the tree net from an estimate of buffer and
wire delay, times the result, and tries the next net if the SRAM is not 60 to
110 ps ahead of the registers' mean at FF.

A trial on an earlier placement estimated the wire at 0.1 ps a micron and
picked a net 150 um away, which left one SRAM only 37 ps ahead:

.. code-block:: text

   SRAM clock: u_buffer/u_sram_s0_b0/u_macro fast arrival 179.9 ps, 37.1 ps ahead of the registers' mean
   [ERROR FLW-0941] u_buffer/u_sram_s0_b0/u_macro is clocked only 37.07540921347854 ps ahead at the fast corner

With 0.5 ps a micron, a timed check of each choice, and the registers' mean
timed again after each tap (the new loads move the whole tree by about 15 ps),
every SRAM lands inside the window at the first try:

.. code-block:: text

   SRAM clock: u_buffer/u_sram_s0_b0/u_macro slow arrival 204.6 ps, 167.7 ps ahead of the registers' mean
   SRAM clock: u_buffer/u_sram_s0_b0/u_macro fast arrival 118.5 ps, 109.3 ps ahead of the registers' mean
   SRAM clock: u_buffer/u_sram_s0_b1/u_macro slow arrival 213.9 ps, 158.3 ps ahead of the registers' mean
   SRAM clock: u_buffer/u_sram_s0_b1/u_macro fast arrival 122.1 ps, 105.7 ps ahead of the registers' mean
   SRAM clock: u_buffer/u_sram_s1_b0/u_macro slow arrival 215.4 ps, 156.8 ps ahead of the registers' mean
   SRAM clock: u_buffer/u_sram_s1_b0/u_macro fast arrival 128.5 ps, 99.3 ps ahead of the registers' mean
   SRAM clock: u_buffer/u_sram_s1_b1/u_macro slow arrival 245.2 ps, 127.1 ps ahead of the registers' mean
   SRAM clock: u_buffer/u_sram_s1_b1/u_macro fast arrival 141.5 ps, 86.3 ps ahead of the registers' mean

The offsets are larger than the plan's 60 ps at FF and about 110 ps at SS,
because the early tree nets lie near the middle of the core and the west and
east SRAMs are reached over 100 um or more of wire. No SRAM input misses hold
or setup after repair.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean latency (ps)
     - Earliest (ps)
     - Latest (ps)
     - Spread (ps)
   * - core_clk
     - SS
     - 5537
     - 372.3
     - 350.8
     - 399.9
     - 49.1
   * - core_clk
     - FF
     - 5537
     - 227.8
     - 213.4
     - 244.2
     - 30.8
   * - apb_clk
     - SS
     - 63
     - 200.4
     - 193.2
     - 206.3
     - 13.0
   * - apb_clk
     - FF
     - 63
     - 114.9
     - 111.6
     - 119.6
     - 8.0

Latencies are taken midway between early and late at each register's clock
pin, as the port budgets count them. OpenSTA's own ``report_clock_skew``
gives 234.05 ps for core_clk at SS and 158.23 ps at FF, but its worst pair is a
register feeding an SRAM input, so it counts the chosen SRAM offset.

Timing repair after the tree
----------------------------

.. code-block:: text

   [INFO RSZ-0051] Resized 1200 instances: 346 up, 0 up match, 0 down, 854 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 5251 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8367 hold buffers.
   tree after repair slow: setup WNS -45.6 ps TNS -1868 ps, hold WNS 20.1 ps TNS 0 ps
   tree after repair fast: setup WNS 159.4 ps TNS 0 ps, hold WNS 17.6 ps TNS 0 ps

.. list-table::
   :header-rows: 1

   * - Point
     - Setup SS WNS / TNS (ps)
     - Hold SS WNS / TNS (ps)
     - Setup FF WNS (ps)
     - Hold FF WNS / TNS (ps)
   * - detailed placement, ideal clocks
     - -6.9 / -80
     - not judged
     - not judged
     - not judged
   * - tree built, before repair
     - -75.3 / -18521
     - -68.4 / -13677
     - 147.7
     - -47.5 / -17560
   * - tree built, after repair
     - -45.6 / -1868
     - 20.1 / 0
     - 159.4
     - 17.6 / 0

The remaining setup miss is the row pass's final add into the transpose
buffer. Its launching register sits three buffer levels below the row pass's
clock gate (418 ps at SS, late), and the transpose entry it feeds two levels
below its own gate (334 ps, early), so the tree takes 84 ps from a stage of
about 820 ps of logic and wire. Repair can win no more on the logic. The next
step is to balance those two gated branches, or delay the 64 transpose entry
gates, at the cost of the column pass, which is as full.

The hold repair took 13 of the stage's 28.5 minutes and added 8,367 buffers,
about 1.5 a flop, repaired to the 20 ps margin. Of the 5,583 pins that hold
buffers drive outside their own chains, 4,045 are a scan flop's SI, so most
of them pad scan hops from one flop's QN to the next. The platform bars the HB delay
cells (``*xp*``), so every hold fix is a BUFx2_ASAP7_75t_R.

Global route
------------

The first global route of the repaired tree needed seven of its extra
iterations. At the fifth, 13 gcells still overflowed by one track each, all
horizontal and all at the pass-through bus's pins (x = 190 um on the east
edge and x = 8 um on the west edge, below y = 17 um), where the bus leaves
the south band. The router cleared them itself, so the platform's layer
adjustment of 0.25 stays.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              468771        247895           52.88%             0 /  0 /  0
   M3              625834        272327           43.51%             0 /  0 /  0
   M4              484765        217199           44.81%             0 /  0 /  0
   M5              523186         69462           13.28%             0 /  0 /  0
   M6              398648        100991           25.33%             0 /  0 /  0
   M7              401831          9487            2.36%             0 /  0 /  0
   Total          2903035        917361           31.60%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 628254 um

Repair with the global route's parasitics took 15 minutes. It found setup at
SS about 28 ps worse than the placement estimate had shown, on the same
transpose endpoints, and 397 new hold endpoints, none below zero:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 397 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   global route slow: setup WNS -74.5 ps TNS -5231 ps, hold WNS 20.2 ps TNS 0 ps
   global route fast: setup WNS 148.2 ps TNS 0 ps, hold WNS 19.1 ps TNS 0 ps
   global route core_clk slow: 5537 registers, latency mean 386.8 ps, min 360.3 ps, max 414.5 ps, spread 54.2 ps
   global route core_clk fast: 5537 registers, latency mean 239.4 ps, min 220.5 ps, max 256.4 ps, spread 35.9 ps

The technology LEF has no antenna rules, so the antenna step finds nothing to
check (``Found 0 net violations``) and inserts no diode. The whole stage took
23 minutes, about 6 of them in pin access.

Detailed route (not finished)
-----------------------------

Detailed routing started from the global route's database and was stopped by
hand after its first iteration, 27 minutes in, for lack of time. Pin access
took 6 minutes and the first iteration 23:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19039.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    242      0    127      0     39      0      3      0
   EOL                  0   1109      0    227      0    171      0     18      0      3      0      0
   Metal Spacing       27    512      0   1292      0    422      0     63      0     34      0      1
   Recheck             15   2242      0   1480      0    519      0    125      0     30      0      3
   Short                0   2121     62    491      7    392     11     50      8     93      2      1
   eolKeepOut           0   5364      0    820      0    799      0     81      0     33      0      0
   [INFO DRT-0267] cpu time = 02:11:37, elapsed time = 00:23:02, memory = 20066.24 (MB), peak = 21421.58 (MB)
   Total wire length = 533488 um.

A first iteration at this count is normal for the router, and most of the
markers are on M2, the most used layer (53% at global route). Whether the
later iterations clear them was not seen, so the DRC count, the routed
timing, fill, the extracted parasitics and the GDS are all still open.
``make route`` and ``make finish`` have not completed once.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Notes
   * - make cts
     - 28.5 min
     - tree 1.5 min, SRAM taps 1 min, setup repair 12 min, hold repair 13 min
   * - make grt
     - 23 min
     - pin access 6 min, route 1 min, repair 15 min
   * - make route
     - stopped at 27.5 min
     - pin access 6 min, first iteration 23 min, 22 GB peak

Not checked
-----------

- The stage table, the fanout and clone checks and the Vt mix were not run on
  the tree or the global route.
- ``signoff run`` was not run on any of these databases.
- The finish stage (per-corner parasitics, fill cells, GDS with the SRAM as an
  empty cell) is written but has never run.
