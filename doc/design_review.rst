Design review
=============

The architecture was reviewed before design work by reviewers who had only
the requirements and the architecture, and again after each change to it.
Each row is a fault that was shown with a concrete case, the fix that the
specification now carries, and the testbench run or flow run that covers it.
Run names are the testbench's ``+test=`` names.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A CU has 12 candidates, the queue holds 8, and the next CU's load ends while the last ones are still offered. They bind to the new CU and return under the old tags with no error.
     - high
     - Sender rule in the interface, with the binding rule kept as the defined outcome when the sender breaks it.
     - ``queue``, and the same-edge candidate in ``mixed``
   * - R2
     - With whole-side ping-pong, one 32x32 candidate per CU costs at least 129 cycles, because the next load can start only after the previous sweep ends.
     - medium
     - Each bank of a side is released on its own, so the load follows the sweep a bank behind.
     - ``workload`` (candidate_cycles)
   * - R3
     - With about 200 ps of fixed overhead, splitting an 845 ps stage gives two stages under 533 ps, and merging a thin stage undoes the split.
     - medium
     - A stage outside the window is fixed by moving cuts between neighbours or re-cutting a whole pass, never by splitting, merging or padding one stage.
     - stage table at placement and at sign-off
   * - R4
     - A register after the transpose read holds only the select (about 35% of the period), and the cost stage held absolute values, the sum and the accumulate.
     - high
     - No register between the column select and the products, and absolute values move into the column pass's second stage.
     - stage table; ``workload`` (latency_cycles)
   * - R5
     - The latency starts at the last buffer read, inside the block, so the testbench could not measure it from the ports.
     - low
     - The first read is fixed at a + 2 for a candidate taken at edge a by an idle block, with back-to-back reads after it.
     - ``workload``; first-read check in ``mixed``
   * - R6
     - An APB write during a long core reset never completes, and runs after the reset with no error.
     - high
     - The core reset state is carried into the APB domain, where accesses complete with an error, and the core side carries out no request raised before its reset.
     - ``core_reset``
   * - R7
     - Pass-through beats in flight or offered during a core reset are lost.
     - high
     - The pass-through stages have no reset.
     - ``core_reset``
   * - R8
     - The reset synchronizer's last stage drives every control flop, and cloning it breaks the synchronizer.
     - medium
     - Synchronizer flops are never cloned. One plain reset register per unit carries the reset, and the flow clones those.
     - clone report, register fanout check, sign-off crossings
   * - R9
     - A short load into a never-written side gives an unknown cost in four-state simulation and a random one at gate level.
     - low
     - The cost of a candidate bound to a flagged load is undefined. Its tag, ``cost_valid`` and the ERROR bit are defined.
     - ``errors``, also in gate simulation
   * - R10
     - Adding 2.0 mW per SRAM on top of the Liberty's 3.0 mW counted the macros twice, and one source point per bump fed the grid too kindly.
     - high
     - No added macro power, and each bump is modelled as points along the M9 straps under a 16 um pad.
     - sign-off power and IR run
   * - R11
     - A 60 ps SRAM clock offset built from buffers shrinks to about 34 ps at FF, leaving no hold margin on about 1,000 macro inputs.
     - low
     - The offset is set at the fast corner, at least 60 ps there, and a hold-buffer strip stays beside each pin edge.
     - hold at FF in sign-off, clock report of SRAM pin arrivals

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A 32x32 candidate sweeps side 0 while an 8x8 CU loads into side 1, then a second 8x8 CU loads into side 0 once bank 0 is released. The side's size register turns to 8x8 while 64 reads of the first sweep remain, so its addresses, weights and kernels follow the wrong shape.
     - high
     - Each queue entry carries a copy of the CU size taken at acceptance, used for the whole sweep and for the bank release.
     - ``mixed`` (an 8x8 CU behind a 32x32 sweep)
   * - S2
     - A core reset of 2 ns during an APB access can be missed entirely by the 5 ns APB clock. The APB side then waits for an acknowledge that the core side, waiting to see the request low, never gives.
     - high
     - The core reset sets a flag that stays up until the APB side has echoed it and dropped its request.
     - ``core_reset`` (short pulse during an access)
   * - S3
     - Under the rule that holds the next CU's first beat until the last candidate is taken, one 32x32 candidate per CU needs 129 cycles.
     - medium
     - The sender rule restricts only the next CU's last beat.
     - ``workload`` (candidate_cycles)

Review of the changed architecture
----------------------------------

The three changes above were reviewed again by a reviewer who had only the
requirements and the changed architecture.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A second core reset arrives about one APB cycle after the flag of the first one cleared, while the echo is still high. The core takes the old echo as the answer, clears the new flag and carries out a write that the APB side then reports as failed.
     - medium
     - The flag and its echo follow a strict four-phase handshake, and a reset that finds the previous flag's echo still high is held pending until it falls, so every rising echo answers the flag that is up (Shortite-RTU specification, Clocks and crossings).
     - ``core_reset`` (204 double core resets, 2 to 16 ns wide and 5 to 61 ns apart, with accesses in flight and in the first APB cycle after each reset)
   * - C2
     - 16x16 CUs with one candidate each take 32 and 33 cycles per candidate in turn, not 32, because a one-bank CU is loaded only after the last read of its side and its first read follows two cycles after its last beat. The architecture called such loads hidden.
     - low
     - The interface states the condition for a hidden load as the other side's queued work being at least the beat count plus two cycles, and gives the one-candidate figures per shape.
     - ``mixed`` checks the first-read rule, and the throughput figure is held for 32x32 in ``workload``
   * - C3
     - The reset values of the APB side's flag synchronizer and echo register were not given, so an access in the first cycle after an APB reset alone could fail.
     - low
     - The synchronizer has no reset and follows the core's flag, and the echo register resets to 0. The interface gives the outcome.
     - ``apb_reset`` (access in the first cycle after the reset)

Found during verification
-------------------------

V1 and V2 were found by stress runs of the APB and register units outside
the testbench, at clock ratios other than the specification's, and V3 by the
sign-off mutant check.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - An APB reset forces the echo low before the APB side has seen the flag fall. If it ends within a cycle or two of a flag clear and a core reset follows at once, one access can end with an error and still take effect (run record "ECO 1", The fault).
     - low
     - Release 1.1 keeps a rule, derived from the synchronizer depths, that no core reset starts within five ``apb_clk`` periods after ``apb_rst_n`` rises. ECO 1 (release 1.2) holds the echo low for at least four ``apb_clk`` cycles once it falls and drops the rule (Shortite-RTU interface, Resets; Shortite-RTU specification, Clocks and crossings).
     - ``core_reset`` (72 cases at the old rule's limit of 25 ns). For ECO 1, ``reset_order`` (864 cases), which fails on release 1.1's RTL and passes on ECO 1's (run record "ECO 1", The test).
   * - V2
     - After a short APB reset alone, the APB side can raise its next request before the acknowledge of the abandoned request has crossed back, and completes it with that acknowledge and the wrong read data. Seen at a 2.0 ns core clock with a 3.1 ns APB clock, never at 889 ps and 5 ns.
     - low
     - None, and V2 stays open. The interface requires the APB clock period to be at least twice the core clock period, which the specification's clocks meet with a ratio of 5.6.
     - ``apb_reset`` at the specification's clocks
   * - V3
     - A mutant of the CU load's ready logic that takes bank 0 for the no-beat path of a load at word 64 or above survives every testbench run.
     - none
     - None needed, since this is no fault. Both banks are free once a load reaches word 64, as proved at LANES = 8 (Shortite-RTU specification, CU buffer and candidate binding), and the LANES = 4 build is not covered.
     - ``make prove-load-mutant``, in CI

Found in the first full pass
----------------------------

These faults were found on the routed 6_final of the first full pass and in
its sign-off run, and the second build from an empty folder gave the same
figures (run records "First full pass to GDS" and "Second build from an
empty folder, ECO and make signoff"). Their fixes went into the second
floorplan, whose sign-off run is in the run record "Second floorplan"
(commit 26449d9), and the last column names the check or run that shows
each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Setup at SS misses by 38.3 ps on 85 of 18,025 endpoints, worst from the row pass (``u_row/partial[322]``) into the transpose buffer. The two gated branches stand at different depths, so the tree takes 51 ps from a full stage (Shortite-RTU specification, Clock tree).
     - high
     - Clock gates move to the centre of their registers before the tree, and gated branches more than 8 ps early at SS get delay buffers ahead of their gates (Shortite-RTU specification, Clock tree). If setup still misses with the sign-off parasitics, the stage is re-cut by the specification's rule.
     - Setup at SS in sign-off on the second floorplan, and the gated branch means in the clock tree stage's log (FLW-955). Setup at SS was met only after the ECO and the threshold swap (K1).
   * - F2
     - The stage table fails on stages 1, 3 and 4 of seven at 798, 851 and 777 ps against 775 ps, a planning figure that setup at sign-off judges. No stage is under the specification's 533 ps floor (Shortite-RTU specification, Stage balance).
     - low
     - The stage table reports 775 ps as the planning figure and fails only under the 533 ps floor. Setup at sign-off holds the upper end of a stage.
     - stage table in ``make signoff`` on the second floorplan, and setup at SS in sign-off
   * - F3
     - The ECO stage repaired the nets that it changed with wire load models (EST-0027) and routed the clock nets again among the M1 and M2 rails. Its +0.9 ps estimate became -44.5 ps setup at SS, -4.9 ps hold at FF and 886 router violations after extraction (run record "Second build from an empty folder, ECO and make signoff", ECO).
     - medium
     - The ECO estimates the nets that a repair changes from their global routes, keeps the extracted parasitics of every other net, and leaves the clock nets' wires alone. 6_final stays the design of record until an ECO database is better.
     - the ECO stage's timing after its own extraction and its router's violation count, on the second floorplan
   * - F4
     - Static IR drop is 2.99% on VDD and 3.60% on VSS against 2%. About 70% of the resistive loss is in the 1.6 um M8 and M9 straps on a 21.6 um pitch, and each bump lands on a single strap.
     - high
     - M8 and M9 straps 2.0 um wide (M8's maximum) and 1.0 um apart on a 6.0 um pitch per rail pair, M7 at 0.608 um, and each bump's pad feeding every strap of its rail under it. The specification's estimate is 1.3% and 1.6% (Shortite-RTU specification, Strap widths).
     - sign-off ir on the second floorplan
   * - F5
     - Two M4 spacing violations between an SRAM read data pin and its net's wire (``u_buffer/macro_rdata[720]`` at 34.31, 76.34 um and ``macro_rdata[240]`` at 163.11, 76.34 um), where the two macros of a stack abut.
     - medium
     - Bank 1 of each stack stands a channel of both halos (2.16 um) below bank 0, with its pins still on the M4 tracks.
     - floorplan check (macros aligned and at least both halos apart), and sign-off routing on the second floorplan
   * - F6
     - Data-pin slew is over the 320 ps limit on 29 pins at SS and 47 at FF, although the flow's estimate met it. Four scan ports meet logic with no port buffer, because the chains are stitched after the ports are buffered (run record "First full pass to GDS", Sign-off).
     - medium
     - Every repair from placement on keeps a 20% slew and capacitance margin. Stitching buffers the 25 scan ports that it connects and stops if one still meets logic.
     - sign-off electrical (slew and port buffers) on the second floorplan, and the stitching step's FLW-953 check
   * - F7
     - Clock-pin slew at TT is 62.8 ps against 60 ps at ``u_pass/pass_out_valid``, whose clock pin hangs on a BUFx24 of the tree's third level beside the leaf buffers that it drives. The buffer is already the largest, so sizing cannot help.
     - low
     - After the tree, every register on an upper-level buffer is moved to the nearest leaf below it.
     - sign-off clocks (slew at TT) and ``make clock-tree`` at TT on the second floorplan, and the count of moved pins in the clock tree stage's log (FLW-948)
   * - F8
     - The routed database holds 3,808 hold cells, most of them between one scan flop's QN and the next one's SI, from a hold margin of 15 ps on top of the 8 ps uncertainty. The first clock tree run, before the HB delay cells were freed for hold repair, inserted 8,367 buffers.
     - low
     - Hold is repaired to 10 ps above the uncertainty, which still covers the 4 to 6 ps lost in flat timing at the top. The ECO repairs what the routed extraction still misses.
     - the hold cell count in the clock tree stage's log, and hold at SS and FF in sign-off on the second floorplan
   * - F9
     - The block has no spare cells, so a metal-only change after release has no gates to use.
     - low
     - 56 groups of 11 LVT spare cells (616 in all) on a 10 x 8 grid over the core, inputs tied low, gates and ties dont_touch.
     - the placement stage's count (FLW-961), and sign-off placement and lvs on the second floorplan

Found in the second floorplan
-----------------------------

These faults were found on the second floorplan's routed database and in its
sign-off run (commit 26449d9). The last column names the run that shows each
fix, and says where that run has not been made.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The 1,120 supply pins of the 560 dont_touch spare gates and ties are on no net, because global_connect passes over dont_touch cells. Sign-off's grid check fails and the IR drop cannot be computed (run record "Second floorplan", Detailed route and sign-off).
     - high
     - At the end of placement, and after the ECO's fill, the dont_touch cells with an open supply pin are released, global_connect runs and they are marked again. Any supply pin left open stops the stage (FLW-963).
     - Sign-off grid and ir on 7_eco, where the ECO tied the pins (pass, 1.25% and 1.26% drop, run record "ECO on the second floorplan"). FLW-964 in the placement stage's log of the useful skew trials, and the bad-input run (run record "Own checks on bad inputs").
   * - G2
     - Sign-off's rtl check finds 3,428 of 5,511 registers different from the RTL, while equiv and the 24 gate-level runs pass. Cloning split the sinks of ``u_queue/read_pointer`` so that the counter's next state was read only from copies of itself, and the check then paired none of the 717 copies.
     - medium
     - Sinks in the next-state logic of a register's own bank stay on the original flop when it is cloned.
     - rtl check on edited copies of the placed database, and on the placed database built with the fix (run record "Sign-off rtl check on the second floorplan")
   * - G3
     - Setup at SS misses by 24.4 ps on 82 endpoints, worst from the row pass into a transpose entry. The clock takes 45 ps of the path, most of it as derate that balancing cannot recover, while the transpose entries have room on their outgoing paths (run record "Useful skew").
     - high
     - Useful skew after the gate balance moves each failing gated branch by a delay buffer where that raises the worse of its incoming and outgoing slack, branches on port paths aside. The ECO then repairs on the routed parasitics to a 5 ps margin.
     - Tree and global route figures (run record "Useful skew"). The ECO alone gave -21.8 ps on 7_eco. Routed with the skew step at commit 478e135, 6_final missed by 19.5 ps, and release 1.1 meets setup at SS by 2.1 ps after the ECO and the threshold swap (run records "Layer adjustments routed" and "Threshold swap on the routed database").
   * - G4
     - Clock-pin slew at TT is 63.2 ps against 60 ps at ``u_pass/pass_out_valid``. Its clock net is a leaf net, so the step that moves registers off upper tree levels found nothing, but the flop lies 81 um from the leaf buffer.
     - low
     - The ECO drives every register or gate clock pin more than 60 um from its tree cell through a buffer of its own half-way (the next pin is at 57.6 um).
     - sign-off clocks on 7_eco (pass, 48.2 ps at TT), and ``make clock-tree`` on 7_eco, which puts the pin 41.5 ps after the mean at SS against the 44.4 ps port-path bar

Found in the committed flow's routed database
---------------------------------------------

These faults were found on the routed 6_final of commit dddda46, in its
sign-off run and in its ECO stage (run record "Committed flow routed").

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - ``u_col/second_sum[58]``, the first flop of scan chain 10, is clocked 49.1 ps after the mean at SS against a window of 44.45 ps. The useful skew step moved its branch twice, because it counted the registers of the functional ports only (run record "Committed flow routed", Sign-off of 6_final).
     - medium
     - The step leaves out only scan_en and scan_mode when it lists the port path registers, and moves a branch with such registers only while they stay within 25 ps of the mean at SS and FF.
     - The tree stage's FLW-957 line and global route in the trial (run record "Committed flow routed"). Sign-off's clocks check passes on the routed 6_final of commit 478e135, with the chain 10 flop 27.7 ps after the mean at SS (run record "Layer adjustments routed").
   * - H2
     - The ECO's detailed route stops with DRT-1231 on a pin of a net that the ECO did not touch, three times in a row on three nets, after 3 to 40 minutes each. Destroying only that net's wires and routing again does not converge.
     - high
     - The ECO also reroutes every signal net with a pin within 0.3 um of a cell that it placed or moved, on an assumption that is not shown. On a stop it reroutes the named pins' nets twice at most and then every net along its guides (Shortite-RTU specification, Repair margins).
     - The release run's ECO (commit f87531d) routed to its end with no DRT-1231 (run record "Rebuild from an empty folder"). That ECO placed other cells than the two that stopped, so the cause of the stop is still not shown.
   * - H3
     - 41 scan-enable pins of transpose entries exceed the 320 ps slew limit at SS (up to 383 ps) on the routed database, while global route's repair left none. The routed wires of the scan-enable tree load its buffers more than global route's estimate, and the nets were not studied further.
     - medium
     - The ECO's design rule repair on the extracted parasitics clears all 41 at SS and 37 at FF (FLW-978).
     - The ECO's own count before and after its repair. Sign-off's electrical check passes on the routed 6_final of commit 478e135 before any ECO, and the ECO's repair has not been judged by sign-off (run record "Layer adjustments routed").

Found in the routed database with the layer adjustments
-------------------------------------------------------

This fault was found on the routed 6_final of commit 478e135 by its
sign-off run (run record "Layer adjustments routed").

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H4
     - Hold at FF misses by 0.27, 0.23 and 0.06 ps on three scan hops. The tree stage and global route repair hold to 10 ps above the 8 ps uncertainty on estimated parasitics, and detailed routing used up the 10 ps on these three (run record "Layer adjustments routed", Sign-off of 6_final).
     - low
     - The ECO repairs hold on the extracted parasitics to the same margin (+10.0 ps at FF on its estimates, 95 hold buffers). A larger margin before routing was not tried, since every hold buffer before routing costs area and routing, and the 5,601 scan hops would take most of them.
     - the release run, where 6_final of commit f87531d met hold at FF by 0.07 ps and its 7_eco by 8.9 ps at sign-off (run record "Rebuild from an empty folder")

Found in release 1.0's sign-off
-------------------------------

These faults were found in the sign-off of release 1.0's 7_eco (commit
f87531d, run record "Rebuild from an empty folder") and in the first
release run of the threshold swap (commit 0dfb18c, run record "Threshold
swap on the routed database").

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Setup at SS misses by 6.4 ps on 9 endpoints of 7_eco, worst from the row pass into a transpose entry, where every cell between the registers is already SLVT (run record "Threshold swap on the routed database", The paths). The ECO's repair to +1.8 ps on estimates lost 8.2 ps to routing (run record "Rebuild from an empty folder").
     - high
     - A threshold swap stage after the ECO (flow/swap.tcl, 8_swap) moves data and clock cells between flavours, which keeps every footprint and wire, and made five swaps (Shortite-RTU specification, Repair margins; run record "Threshold swap on the routed database", The stage's run).
     - the release run of commit 6235e38: setup at SS +2.1 ps, hold unchanged, SIGNOFF PASS (run record "Threshold swap on the routed database")
   * - K2
     - flow/signoff.sh compared the sign-off command's last SIGNOFF line with "SIGNOFF PASS" as a whole, but the line goes on with the level and counts ("SIGNOFF PASS rtu: 28 passed; ..."), so the first passing run was recorded as a failed step. No run had passed before, so the comparison had only ever been seen to fail.
     - medium
     - The line must start with "SIGNOFF PASS" followed by a space or its end, from a run that exited with 0. ``--judge LOG`` applies the same function to a saved log.
     - ``bash flow/signoff.sh --judge`` on the passing log (PASS), on release 1.0's SIGNOFF OPEN log, an empty file and a missing one (FAIL each), and the release run of commit 6235e38

Found in ECO 1
--------------

E1 was found by the existing testbench on the first form of ECO 1's patch,
and T1 while the ``reset_order`` run was written (run record "ECO 1"). R1 to
R3 come from a review of the changed plan by a reviewer who had only the
requirements and that plan, and who worked the cases through a two-clock
model of the handshake of their own (about 245,000 random reset and access
sequences at clock ratios from 2.0 to 5.6, with metastable samples).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The first form of the patch held the echo low for two cycles after every APB reset, so the first ID read of the ``regs`` run after power-up ended with ``apb_pslverr`` = 1 (run record "ECO 1", The change). Release 1.1 passes that read with no margin to spare.
     - high
     - The echo instead stays low for at least four cycles after each fall, counted from the fall. A long power-up reset holds it low for longer anyway, so the first access after power-up is not delayed.
     - ``regs``
   * - R1
     - Four-state simulation only, new with ECO 1: an ``apb_rst_n`` pulse at power-up that no rising ``apb_clk`` edge samples holds the APB reset register high for two edges, so ``echo_delay`` never holds three known zeros and the echo and the flag stay unknown. Silicon holds some value and settles.
     - low
     - A power-up rule: both resets asserted together with the clocks running, and ``apb_rst_n`` low across at least three rising ``apb_clk`` edges (Shortite-RTU interface, Resets). Shifting ``reset_echo | reset`` into ``echo_delay`` would also clear it, but would delay the first access after every APB reset.
     - the four-state reset run (scripts/check_reset_x.sh) on ECO 1's RTL, which keeps the rule
   * - R2
     - Present in release 1.1 too: at power-up with the flag, the echo and the request all high by chance, a core reset of 0.7 ns and a long APB reset, the core drops the flag on the leftover echo and carries out the leftover request (an unknown register write) before the APB side has cleared it.
     - medium
     - The same power-up rule. Clearing the request, busy and echo registers asynchronously from the APB reset would remove it without a rule, but the scan flops have no asynchronous clear and the spare cells have no such flop.
     - not covered: the rule is stated, and no testbench run starts from such a state
   * - R3
     - The interface described the hold as two cycles after an APB reset, the specification as four cycles after any fall of the echo.
     - low
     - The interface now states the specification's rule.
     - none (document)
   * - T1
     - Two core resets 0.5 to 2.3 ns apart merge into one in the core's reset synchronizer. A write set up in the second one while the APB side is still leaving its own reset is taken only after the merged reset has been acknowledged, and completes without an error and with its effect, in release 1.1 and ECO 1 alike.
     - low
     - The interface now says that the APB side sees an access at the edge where it takes it, which makes this outcome the stated one. The testbench judges an access by its setup time, so the ``reset_order`` run keeps its second core reset at least 5 ns after the first.
     - not covered: ``reset_order`` keeps out of the case, and no run checks it

Review of the 1.25 GHz grade
----------------------------

G1 to G5 were found when the grade was planned, before the plan was written,
and G6 to G13 come from a review of the written plan (Shortite-RTU
specification, 1.25 GHz grade) by a reviewer who had only the requirements,
the grade's limits, the specification and the interface note, who
recomputed its budgets from the figures in them and, for G11, also read the
synthesis tool's public documentation. The plan now carries each fix, and
where the covering run has not been made yet, the last column names the run
that will cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - Eight stages under a planning figure taken as 800 ps leave the column stages 14 to 87 ps over, because a stage may use only about 685 ps at 800 ps (Shortite-RTU specification, Stage window at 800 ps).
     - high
     - Nine stages, four on the row side and five in the column pass with the cost, each planned between 480 and 685 ps.
     - Placed stage table at 800 ps: nine stages from 553 to 694 ps, none under the floor (run record "Grade RTL and its placement"). Signed-off 8_swap: nine stages from 575 to 703 ps, none under the floor, but three over 685 ps while meeting setup (run record "Grade routes"), so not met as written and listed in the README.
   * - G2
     - A placed setup slack of -40 ps routes to about -57 ps and ends near -35 ps after the timing ECO and the threshold swap, as the release lost 17 ps to routing and won back 22 ps.
     - high
     - Placed setup at SS of at least +20 ps before the tree, with every stage that misses re-cut in the RTL first.
     - placed setup +45.8 ps on ideal clocks at commit ce184d9, and the signed-off 8_swap +7.8 ps (run record "Grade routes")
   * - G3
     - The function checks of three configurations take CI past 20 minutes.
     - medium
     - The grade has its own source set. The releases' bench, coverage and mutant checks run only when a file that they read has changed since release 1.2.
     - a CI dry run of the worst case, with its time in the run record (run record "Grade RTL and its placement", CI dry run)
   * - G4
     - The SRAM power that the IR analysis uses at 1.25 GHz is not stated (2.22 mW scaled from the specification, 3.36 mW from the Liberty).
     - low
     - The specification states that the analysis uses the Liberty's 3.36 mW, which covers the 2.22 mW.
     - the grade's sign-off run at commit 119d1e4: 1.35% VDD and 1.41% VSS with the SRAMs at their Liberty's energy (run record "Grade routes")
   * - G5
     - The grade meets setup at 889 ps too, but its stages are balanced against the floor of 480 ps, so at 889 ps several would fall under 533 ps.
     - low
     - The grade is signed off at 800 ps only and does not replace the release, and the integration notes say so.
     - none (document)
   * - G6
     - The stage into the transpose buffer kept all of the release's last row stage (827 ps at 800 ps) and took the final compression as well, yet was planned at 640 ps. It had to lose at least 142 ps, and its write select had no copies.
     - high
     - The row side was re-cut so that the stage into the transpose buffer holds only the upper 11 bits of the final add and the write select, which got no copies (Shortite-RTU specification, Pipeline of the grade).
     - the grade's placed stage table, with the stage into the transpose buffer within 480 to 685 ps
   * - G7
     - The cost stage kept the release's sum of 8 and 26-bit accumulate (714 ps at 800 ps), 29 ps over the ceiling, and useful skew cannot bring it under (Shortite-RTU specification, Pipeline of the grade).
     - high
     - The sum of 8 is reduced to two vectors in column stage 4, so that the cost stage holds one 3:2 level and the 26-bit add.
     - the grade's placed stage table, and setup at SS on the accumulator loop at sign-off
   * - G8
     - The column figures did not follow from the release's logic. Index copies would have had to save 173 ps of column stage 1, and column stages 3 and 4 re-derived to about 512 ps, 32 ps above the floor.
     - medium
     - The column cuts were re-derived. The multiples' upper bits move into column stage 2, and the five stages average about 636 ps.
     - the grade's placed stage table, with all five column stages within 480 to 685 ps
   * - G9
     - The placement bar of +20 ps of ideal-clock slack still admits a stage of 717 ps, because it does not count skew. Such a stage ends near -22 ps once the tree's 45 ps are lost.
     - medium
     - Every stage of the placed stage table must also be at or under 685 ps before the tree is built.
     - Not met: stages 2 and 5 use 690 and 694 ps (run record "Grade RTL and its placement"). The route met setup in the flow's report regardless (run record "Grade routes").
   * - G10
     - Port registers may lie 40 ps (5% of 800) from their clock's mean arrival. The release's useful skew moved such branches by up to 25 ps, and arrivals drifted 19 ps to the routed database, 44 ps in all.
     - medium
     - The window of 25 ps stays, because the clock scripts are shared with the release, whose stages must keep their inputs. The routed grade is judged against the 40 ps, and a branch that misses is moved by the grade's ECO stage.
     - sign-off's port skew check, passed on the second route's 6_final (35.2 ps at SS against 40 ps, first sign-off run) and on the signed-off 8_swap (34.8 ps) (run record "Grade routes")
   * - G11
     - Register copies loaded from one source under one clock are merged by synthesis into one flop, and the buffer tree that they were to remove comes back.
     - medium
     - A keep attribute did not stop the merge, so the selects are decoded one stage earlier into one-hot copies that differ in their inputs (the column read's copy for every 4 bits of an element) or sit behind clock gates of their own (the blend's low residual bits). Their count was checked in the synthesized netlist while the RTL was written, and no committed check counts them.
     - the grade's placed stage table
   * - G12
     - The plan stated only the SRAM part of the IR drop. Scaled by the clock, with about 800 new flops, the margin left under 2% was not shown.
     - medium
     - The specification gives the grade's estimate (about 1.5% on both rails) and the fallback of wider M7 straps above 1.8%.
     - the grade's sign-off run at commit 119d1e4: 1.35% VDD, 1.41% VSS, under the estimate
   * - G13
     - The interface note gives the cost at L + 15 and ``core_clk`` at 889 ps. The grade loads it at L + 17.
     - low
     - The interface note gives the grade's latency and period as the grade's values. The testbench takes both from the design file's plusargs.
     - the grade's bench runs at ``+latency=17``
