Own checks on bad inputs
========================

Each of the project's own checks was run once on an input made bad on
purpose, in a scratch folder under build/, to show that it fails. None of
these inputs is committed.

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
   * - scripts/check_clock_tree.tcl
     - the tree database of the run in runs/cts_route.rst, at FF, with the port-path bar tightened to 1% of the period or 10 ps (``CLOCK_PORT_PCT=1 CLOCK_PORT_PS=10``)
     - ``core_clk`` register 12.3 ps off the mean against 10 ps, exit 1
   * - scripts/check_clock_tree.tcl
     - the placed database of the same run, which has no clock tree, at FF
     - 5 failures, exit 1. Neither tree is built (217 ``core_clk`` and 13 ``apb_clk`` clock pins on the port nets), a ``core_clk`` port-path register lies 1330 ps off the mean, and clock-pin slew reaches 4496 ps
   * - flow/eco.tcl, its check that no judged figure ends worse
     - a scratch copy of the second pass's 6_final, with the hold margin forced to 0 (``HOLD_SLACK_MARGIN=0`` on the ECO recipe's command line), below the 11.4 ps of FF hold that the input has
     - ``[ERROR FLW-0980] the repairs made the design worse, stopped before routing: hold WNS at FF (ps) 11.4 -> 7.0``, make exits with an error and no 7_eco view is written (runs/eco_rework.rst)

The tree database of that run, read unchanged as a good input, reaches 64.1
to 64.8 ps of slew at the four SRAM clock pins at SS, while no register or
clock gate is over 52.9 ps. The specification holds the clock-pin slew at the
typical corner, where no pin of that database is over 48.5 ps, so the check
judges slew at typical alone and prints it at SS and FF. ``make clock-tree``
runs all three corners.
