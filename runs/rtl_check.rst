Sign-off rtl check on the second floorplan
==========================================

The rtl check of the second floorplan's sign-off (commit 26449d9) found 3,428
of 5,511 registers and 3 SRAM inputs different from the RTL, while equiv and
all 24 gate-level bench runs passed on the same netlist. We ran the check
alone (``signoff run signoff/rtu.toml -D final=STAGE --only rtl``) on the
stage databases of that build and on edited copies of its placed database.

Where it starts
---------------

.. code-block:: text

   2_floorplan  FAIL rtl  7 of 8 items passed  (only the pending row, which no longer matches)
   3_place      OPEN rtl  fail registers: 3427 of 5508 registers' next states differ from the RTL
                          note: 742 registers of the final netlist have no partner: scan_lockup,
                          u_blend.residual_data[0]$_DFF_P__clone1, ...
   4_cts        OPEN rtl  fail registers: 3426 of 5508 ...

So placement brings the failure, and placement is where registers are
cloned, the chains stitched, the scan ports buffered and the spares added.

Cause
-----

Each probe is a copy of 3_place edited in a scratch OpenROAD session and
checked alone. A pass means that only the pending row's mismatch is left.

.. list-table::
   :header-rows: 1

   * - Edit of 3_place
     - rtl
   * - all 616 spare cells and their tie nets removed
     - fails, 3,427 registers
   * - the 25 scan port buffers removed
     - fails, 3,427 registers
   * - both of the above
     - fails, 3,427 registers
   * - every chain unstitched (each SI back on its own flop's QN)
     - fails, 3,425 registers
   * - all 717 register copies merged back into their sources
     - passes
   * - only the 11 copies of ``u_queue/read_pointer`` merged back
     - passes
   * - all copies kept, and the 17 pins in a register's own next-state logic that read a copy of that register moved to the original (``read_pointer`` and ``column_index``)
     - passes
   * - the earlier build's routed database (no spares, no port buffers), with the same RTL and tool
     - passes

In this placement the cloning step split the sinks of ``u_queue/read_pointer``
by location so that the counter's next state is computed only from copies:
``read_pointer[0]`` reads ``read_pointer[0]_clone1``, ``read_pointer[1]``
reads ``[0]_clone2`` and ``[1]_clone3``. The check then pairs none of the
copies, and everything that they feed follows. In the earlier build the same
counter read its original flops. The copies are exact (same D, clock and
scan enable), which is why equiv and the gate-level runs pass.

Fix
---

Sinks in the next-state logic of a register's own bank now stay on the
original flop when it is cloned (flow/clone.tcl), so that no state loop
runs through copies alone. This is the rule of the last passing probe
above.

Check with the fix
------------------

Placement was run again with the fixed cloning step (and the supply tie of
the same commits) from the second floorplan's floorplan database, in a
build folder of its own on four threads. It cloned 161 registers into 883
copies, and the rtl check on that placed database passes:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 232 s
           fail pending/*: nothing fails under the pending row rtu:rtl: remove the row
           note: not a full proof: 48 of 18553 compare points rest on 20000 random cycles

The only failure left is the pending row, which no longer matches. No
routed database with the fix exists yet.
