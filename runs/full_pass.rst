First full pass to GDS
======================

The RTL of commit 12f72e2 with the flow of commit 810885f was built from an
empty build folder with ``make eco`` on this machine (15 cores, 47 GB):
placement on 8 threads, every stage after it on 10. Figures are from the
flow's log and from ``signoff run signoff/rtu.toml -D final=6_final``, which
judges the finished database ahead of the ECO stage. The same commit's
clean-checkout CI run (``bash .ci/run`` with an empty HOME) passed 9 of 9
steps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 142
     - 47,305 cells (sign-off's count)
   * - floorplan
     - 94
     - 53% starting utilization, 904 endcaps, 1240 taps
   * - placement
     - 534
     - 51,980 cells, 56% utilization; setup -2.7 ps at SS with ideal clocks
   * - clock tree
     - 851
     - after repair: SS setup -33.7 ps (TNS -292 ps), hold +13.2 ps; FF hold -1.9 ps
   * - global route
     - 1019
     - no overflow; SS setup -52.1 ps (TNS -1966 ps), hold +15.4 ps; FF hold +14.3 ps
   * - detailed route
     - 6387
     - 64 iterations; 2 M4 spacing violations remain
   * - finish
     - 284
     - 60% utilization; SS setup -38.3 ps (TNS -1051 ps), hold +21.1 ps; FF setup +190.7 ps, hold +8.2 ps
   * - ECO
     - failed
     - setup repair stops on the routed database

The clock tree stage still carried ``-balance_levels``, which this OpenROAD
reports as obsolete (CTS-0132) and ignores; it has since been dropped from
flow/cts.mk with the stage's stamp kept. Hold repair after the tree used the
HB4xp67 delay cells, freed only for that step.

Clock tree at the finished database, from the ECO's timing before repair:

.. code-block:: text

   eco before core_clk slow: 5538 registers, latency mean 351.2 ps, min 330.8 ps, max 384.9 ps, spread 54.1 ps
   eco before core_clk fast: 5538 registers, latency mean 217.5 ps, min 201.7 ps, max 247.9 ps, spread 46.3 ps
   eco before apb_clk slow: 63 registers, latency mean 189.7 ps, min 179.6 ps, max 196.7 ps, spread 17.1 ps
   eco before apb_clk fast: 63 registers, latency mean 111.2 ps, min 105.4 ps, max 116.3 ps, spread 10.9 ps

ECO
---

flow/eco.tcl found 85 setup endpoints missing and stopped in its first
``repair_timing -setup``:

.. code-block:: text

   [INFO RSZ-0094] Found 85 endpoints with setup violations.
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_row/_12742_/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_row/partial\[322\]$_DFF_P_/QN' and net 'net8189' at grid (98895, 117705): found route to 1 pins, expected 2

So no 7_eco views exist, and the sign-off below is of 6_final. The
incremental global route that the ECO opens does not cover every pin of the
routed nets; a repair that sizes cells without rebuffering, or that estimates
from placement, is the next thing to try. It has not been run.

Sign-off
--------

``signoff run signoff/rtu.toml -D final=6_final`` ran every check in func and
shift at SS and FF in about 10 minutes. Its last lines:

.. code-block:: text

   OPEN  electrical   8 of 13 items passed
           fail slew/func/SS: 29 pins over; worst u_pass/pass_out_data[180]$_DFF_P_/D 0.3471 ns (at most 0.32)
           fail slew/func/FF: 47 pins over; worst u_regs/_1465_/A 0.3326 ns (at most 0.32)
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_en, scan_out[1], scan_out[4], scan_out[5]
   OPEN  slack        38 of 39 items passed
           fail setup/func/SS: -0.038306 ns (at least 0), u_row/partial[322]$_DFF_P_/QN to u_transpose/places[6].entries[4].value[15]$_DFF_P_/D; 85 of 18025 endpoints miss, by 1.065 ns in all
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.9876 % (at most 2), 20.9 mV at input170 (101.061, 121.77)
           fail drop/VSS: 3.5997 % (at most 2), 25.2 mV at clkbuf_leaf_11_u_col/second_clock (127.656, 5.94)
   OPEN  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M4: 2 ... u_buffer/macro_rdata[720] at 34.312 76.344 um, ... u_buffer/macro_rdata[240] at 163.112 76.344 um
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 62.799 ps (at most 60), u_pass/pass_out_valid$_DFF_P_/CLK; 1 of 5601 pins over
   figures: bench_candidate_cycles=128 bench_latency_cycles=15 synth_cells=47305 die_area_um2=24520 core_area_um2=23830 cell_area_um2=7892.1 wire_length_um=5.25e+05 power_mw=51.666 period_ns=0.889 setup_slack_ns=-0.038306 hold_slack_ns=0.011408 timed_endpoints=30999 exceptions=21 excepted_endpoints=11590 max_delays_ns=0.889

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
equiv, rtl, structure, crossings, placement, macros, grid, antenna, power,
drc, lvs, corners, parasitics, sdc, constrained, exceptions, size and goals.
The DRC deck ran on 52 of the die's 260 windows, as the command samples them,
and left 29,651 markers in 18 rules that stock blocks break too unjudged. The
SRAMs are black boxes taken as their LEF pins, so the power (51.7 mW from the
workload) and the IR drop rest on the fakeram views and are estimates. Each
miss stands in signoff/pending with its figure.
