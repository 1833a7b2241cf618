Own checks on bad inputs
========================
Each of the project's own checks was run once on an input made bad on
purpose, in a scratch folder under build/, to show that it fails. None of
these inputs is committed. The checks of the hand-off views and the stage
table as it now stands were run the same way on a copy of the routed
database 6_final of commit eb26ae6's build, in a scratch folder outside the
checkout.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - scripts/check_floorplan.tcl
     - placed database with one SRAM flipped and a ``pass_in`` pin moved to the north edge
     - 9 failures
   * - scripts/check_floorplan.tcl, frozen outline
     - placed database with the die widened by 2.16 um on the east
     - ``FAIL die and core 199.584 124.200 ...`` and the east pins off their edge, 2 failures
   * - scripts/check_fanout.tcl
     - the floorplan database, before cloning
     - 880 failures
   * - scripts/check_fanout.tcl
     - a clone report that lists a synchronizer flop
     - fails
   * - scripts/check_reset_x.sh
     - RTL copy with the reset of the queue level removed
     - ``cand_ready`` unknown from 225.8 ns, exit 1
   * - scripts/check_reset_x.sh
     - iverilog missing, or an RTL compile error
     - exit 1
   * - scripts/check_clock_gating.py
     - RTL copy with the queue level's clock gate removed, and a small netlist with an ungated enabled register
     - ``MISS u_queue.queue_level``, and a miss on the small netlist
   * - scripts/check_clock_gating.py
     - unreadable or missing netlist, yosys missing
     - fails
   * - scripts/check_vt_mix.py
     - crafted DEF with 29% SLVT cells, a truncated DEF, a bad .odb
     - fails (27% passes)
   * - tests/test_model.py
     - model copy with one DST-VII entry changed from -46 to -32
     - 4 test failures
   * - model/gen_cases.py --check
     - a corrupted, a deleted and a stray case file
     - exit 1
   * - scripts/check_scan_shift.sh
     - placed netlist with the SI pin of the last flop of chain 5 tied to 0
     - chain 5 fails, the others pass, exit 1
   * - scripts/check_scan_shift.sh
     - placed netlist with the lockup latch replaced by a wire, run with ``apb_clk`` 2 ns ahead
     - chain 0 measures 466 instead of 467, exit 1
   * - scripts/stage_table.tcl
     - the routed database 6_final of commit eb26ae6's build, with the floor raised to 725 ps (``STAGE_FLOOR_PS=725 make stage-table``) and to 800 ps
     - stage 6 at 721 ps is ``UNDER 725``, ``STAGE TABLE FAILED (1)`` and make stops; six stages under 800 ps, ``STAGE TABLE FAILED (6)``, exit 1
   * - flow/views_sdc_check.tcl
     - the committed rtu_func.sdc read as a stand-alone copy, on the same database
     - ``read_sdc stopped`` at line 38, where it sources the sign-off helper, exit 1
   * - flow/views_sdc_check.tcl
     - a written rtu_func.sdc with the ``core_clk`` reference pin renamed to a register that does not exist
     - STA-0363 and STA-0130 during the read, 2 failures, exit 1
   * - scripts/check_lef.py
     - the abstract as the earlier flow/views_lef.tcl wrote it, and the new abstract with ``cu_valid`` moved to the south edge
     - obstructions on M9 and the implant layers and a whole-area M8 obstruction, 2 failures; ``cu_valid on the south edge, not north``; exit 1 both
   * - flow/views_lib.tcl
     - a copy of the script that reads the SDC with its input drivers
     - ``FAIL 593 input drivers are set in the ss session``, no model written, exit 1
   * - flow/views_clones.tcl
     - a clone list with one copy that the database does not hold
     - ``FAIL clone ... is gone from 6_final.odb``, exit 1
   * - tests/formal/load_mutant.sby (``make prove-load-mutant``)
     - the same check on the sibling mutant that takes bank 1 for the no-beat path, which is committed as the proof's second task (``LOAD_MUTANT_TASK=visible``)
     - the mutant's assertion fails in cycle 6 of the bounded run, exit 2. The proof itself passes by k-induction at depth 4 in 42 s
   * - tests/formal/load_mutant.sby (``make prove-load-mutant``)
     - copy of the proof with the sweep built for LANES = 4, which reads every second cycle
     - the induction step fails on the invariant that a load trails the sweep holding its bank 1 by 63 words, status UNKNOWN, exit 4
   * - tb/rtu_tb.sv, the ``core_reset`` cases of an APB reset followed by a core reset
     - testbench copy with the gap from the APB reset to the second core reset cut from 25 ns to 20 ns, and to 15 ns
     - 2 and 45 of the 72 cases end with a CTRL write that returned ``apb_pslverr`` and still took effect, BENCH FAIL
   * - scripts/check_clock_tree.tcl
     - the tree database of the run in runs/cts_route.rst, at FF, with the port-path bar tightened to 1% of the period or 10 ps (``CLOCK_PORT_PCT=1 CLOCK_PORT_PS=10``)
     - ``core_clk`` register 12.3 ps off the mean against 10 ps, exit 1
   * - scripts/check_clock_tree.tcl
     - the placed database of the same run, which has no clock tree, at FF
     - 5 failures, exit 1. Neither tree is built (217 ``core_clk`` and 13 ``apb_clk`` clock pins on the port nets), a ``core_clk`` port-path register lies 1330 ps off the mean, and clock-pin slew reaches 4496 ps
   * - flow/eco.tcl, its check that no judged figure ends worse
     - a scratch copy of the second pass's 6_final, with the hold margin forced to 0 (``HOLD_SLACK_MARGIN=0`` on the ECO recipe's command line), below the 11.4 ps of FF hold that the input has
     - ``[ERROR FLW-0980] the repairs made the design worse, stopped before routing: hold WNS at FF (ps) 11.4 -> 7.0``, make exits with an error and no 7_eco view is written (runs/eco_rework.rst)
   * - flow/supplies.tcl, connect_supplies (FLW-0963, at the end of placement and in the ECO)
     - the placed database 3_place of the second floorplan's build (commit 93a1217), which has 1,604 open supply pins, read in a scratch session with its global connection rules cleared (``clear_global_connect``)
     - ``[ERROR FLW-0963] 1604 supply pins on no net after global_connect: spare_0_1_inv_1/VDD ...``, exit with an error. With the rules kept, the same database passes (``FLW-0964 Supplies connected, 560 dont_touch cells released for it``)
   * - flow/clock_balance.tcl, port_offsets (FLW-0958, in the useful skew step)
     - the tree database of the committed port path rule's global route trial (run record "Committed flow routed"), read in a scratch session with the procedures taken from the file, and the branch of ``u_col/u_second_gate`` given one port path register whose clock arrival was removed from the measured set
     - ``[ERROR FLW-0958] No clock arrival for the port path register pin u_col/second_sum[38]$_DFF_P_/CLK.``, exit with an error. With the arrival kept, the same call returns the branch's offsets, +6.8 ps late and 3.2 ps early

The tree database of that run, read unchanged as a good input, reaches 64.1
to 64.8 ps of slew at the four SRAM clock pins at SS, while no register or
clock gate is over 52.9 ps. The specification holds the clock-pin slew at the
typical corner, where no pin of that database is over 48.5 ps, so the check
judges slew at typical alone and prints it at SS and FF. ``make clock-tree``
runs all three corners.

Open items
----------

The runs above leave these items open:

- One mutant survives the testbench in the CU load's ready logic (the bank
  index of the no-beat path in ``rtu_load``, stuck at 0). It changes no
  output with LANES = 8: ``make prove-load-mutant`` proves by k-induction
  (depth 4, 42 s at commit 027592a) over the load unit, the candidate queue
  and the sweep, from reset after any power-up state, that its bank index
  gives the same ready value as the design's in every cycle. The ``signoff``
  command does not decide it, so it still counts as a survivor (19 of 20
  control mutants caught). The proof does not cover the LANES = 4 build.
- The 16-bit clip after the row pass can never act for 11-bit residuals, so
  no test exercises it.
- The LANES = 4 build passes the testbench's data runs
  (scripts/check_lanes4.sh), but its stages were only estimated by unit
  synthesis, where the cost stage came to 510 ps, under the floor.
