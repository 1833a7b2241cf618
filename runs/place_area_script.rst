Synthesis script for the transform trees
========================================

The stage table of the placed design shows six of the seven stages from the R
register to the cost register above the 775 ps ceiling that the budget leaves
for skew. A unit-level trial had suggested that ORFS's area script
(``ABC_AREA = 1``) maps the carry-save trees of the row and column passes
better than the speed script, so the full flow was run through placement with
it, with nothing else changed.

.. list-table::
   :header-rows: 1

   * - Synthesis script
     - Synthesized cells
     - Placed cells
     - SLVT
     - WNS (ps)
     - TNS (ps)
     - Stages over 775 ps
   * - speed (kept)
     - 47,424
     - 52,045
     - 22.8%
     - -6.9
     - -80
     - 6 of 7
   * - area
     - 61,170
     - 68,076
     - 37.5%
     - 0.0
     - 0
     - 6 of 7

Both runs placed the RTL at commit e5bcd84 with the same floorplan. The figures
come from each run's 3_detailed_place.rpt, scripts/check_vt_mix.py and
scripts/stage_table.tcl.

The speed script stays. The area script closes placement timing, but it
adds 29% of cells against the estimate of 50,000 and raises SLVT to 37.5%,
over the specification's 28%, so it would trade a placement miss of 7 ps for
a Vt-mix miss that recovery would have to undo on 6,000 cells. The stage
ceiling is missed in both runs for the same reason: repair stops at zero
slack, so every repaired stage ends up using the period less the uncertainty
and the derates. The ceiling needs a setup margin in repair, not another
mapping, and that is the next step at the clock tree stage.
