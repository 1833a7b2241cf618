Hand-off views from the routed database
=======================================

Every view, the stage table and the clone report were written by ``make views
FINAL=6_final VIEWS_ONLY=1`` from a copy of the routed database 6_final of
commit eb26ae6's build (the design of record in eco_pass.rst), with RESULTS
and REPORTS pointing at that copy, so that no flow stage ran. The whole target
took 9.5 minutes on two threads.

Constraints
-----------

The committed SDC takes its port budgets from the built tree through the
sign-off command's helper, which an integrator does not have. ``make sdc`` now
writes each mode from the database in a session with both corners loaded and
the tree marked as built, so that every input and output delay is written with
its reference pin (``u_buffer/r_data_side1[166]$_DFF_P_/CLK`` for ``core_clk``
in func). Each file is then read in a fresh session at SS in which any
``source`` stops the read and any warning fails it, and timed against the
committed file with the same parasitics (6_final.spef).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Committed SDC
     - Written SDC
   * - func, SS
     - WNS -38.3 ps, TNS -1065.2 ps, 85 endpoints, hold 21.1 ps
     - the same
   * - shift, SS
     - WNS 7605.6 ps, TNS 0, hold 43.6 ps
     - the same
   * - func, FF (FF.spef of sign-off's extraction, run by hand)
     - WNS 173.3 ps, hold 11.4 ps
     - WNS 173.2 ps, hold 11.4 ps

Both files read back with no warning. The 0.1 ps at FF comes from the
reference pin, which the written file takes as the register nearest the mean
at both corners, while the committed file picks it again at each corner. With
sign-off's SS.spef the written func file gives the same SS figures as above.

Abstract
--------

write_abstract_lef with ``-bloat_occupied_layers`` had blocked every occupied
layer over the whole block, the implant layers, M8 and the M9 supply pins
included. flow/views_lef.tcl now keeps whole-area obstructions on M1 to M7,
puts the twelve M8 supply straps in as drawn and leaves M9 to the pins.
scripts/check_lef.py, run by ``make lef``, reads the written file::

    macro rtu 197.424 x 124.2 um, pins: east 257, north 266, south 152, supply 2, west 257
    obstructions: M1 1, M2 1, M3 1, M4 1, M5 1, M6 1, M7 1, M8 12
    check_lef: PASS

On the abstract as the earlier script wrote it, the same check reports
obstructions on LVTN, LVTP, M9, RVTN, RVTP, SLVTN and SLVTP and a whole-area
M8 obstruction, and fails.

Timing models and GDS
---------------------

Each model was written with its own corner alone and with no driver held in
the session (the script now writes the constraints back and fails on any
``set_driving_cell``). ``cost_valid`` clock-to-output is 522 ps in
rtu_ss.lib and 323 ps in rtu_ff.lib. The GDS holds the four SRAMs as the
empty ``fakeram7_64x256`` cell that the kit gives, and the copy ran without
error.

Stage table
-----------

The stage table used to time the routed database on placement wire estimates.
It now reads the extracted parasitics, reports setup slack with propagated
clocks and derates, and fails only under the 533 ps floor. Used time, before
(the stage_table step of ``make signoff``, eco_pass.rst) and after:

.. list-table::
   :header-rows: 1

   * - Stage
     - Flops
     - Used (ps), wire estimate
     - Used (ps), extracted
     - Setup slack (ps)
   * - 1
     - 205
     - 798
     - 788
     - 3
   * - 2
     - 585
     - 753
     - 781
     - -5
   * - 3
     - 1024
     - 851
     - 861
     - -38
   * - 4
     - 578
     - 777
     - 797
     - -10
   * - 5
     - 264
     - 769
     - 787
     - 6
   * - 6
     - 128
     - 704
     - 721
     - 67
   * - 7
     - 52
     - 733
     - 740
     - 85

The register depth from R to the cost register is 7, and the table ends in
``STAGE TABLE PASSED``. Stages 1 to 5 are over the 775 ps planning figure.
Stage 3 holds the design's worst setup path, from ``u_row/partial[322]`` into
the transpose buffer. With ``STAGE_FLOOR_PS=725`` the same run fails on
stage 6 (own_checks.rst).

Clone report
------------

The clone list of global placement was timed again on 6_final at SS with
the tree as built. It has 878 copies of 161 registers, at most 24 sinks each.
Seven copies have negative slack after, the worst being
``u_blend/residual_data[76]$_DFF_P__clone1`` at -5.1 ps. Lines of
clones.txt, tabs shown as spaces::

    source  copy  sinks slack_before_ps slack_after_ps
    u_blend/residual_data\[0\]$_DFF_P_  u_blend/residual_data\[0\]$_DFF_P_  20  10.6  6.6
    u_blend/residual_data\[0\]$_DFF_P_  u_blend/residual_data\[0\]$_DFF_P__clone1 20  10.6  50.8
    u_blend/residual_data\[76\]$_DFF_P_ u_blend/residual_data\[76\]$_DFF_P__clone1  24  77.4  -5.1
    # 878 copies of 161 registers

Not run
-------

- ``make signoff`` was not run again, so the views and stage_table steps of
  flow/signoff.sh were run only as the make targets that they call.
- No top level read the abstract or the models, so whether a router reaches
  the pins under the whole-area obstructions was not tried.
- The read-back compares summary figures (WNS, TNS, failing endpoints, hold),
  not every path.
