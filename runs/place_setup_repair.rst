Placement without and with setup repair
=======================================

The first full placement of the 889 ps design missed setup by far more than
the 45 ps that the flow allows at this stage.

.. code-block:: text

   detailed place report_wns
   wns max -237.21
   detailed place report_tns
   tns max -34504.43

Cause
-----

The stock place stage runs only ``repair_design`` after global placement. It
fixes slew, capacitance and fanout, and leaves setup to the clock tree stage.
The register cloning that runs after global placement (160 registers, 876
copies) adds load to each source's driver, and nothing resized those drivers
again before detailed placement. The worst paths were the R register into the
blend (side select fanning out to 240 muxes) and the row pass's final add into
the transpose buffer.

Fix
---

flow/place_repair.tcl now runs ``repair_timing -setup`` after resizing, with
the clones in place, before detailed placement.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Area
   * - without setup repair
     - -237.2
     - -34504
     - 13365 um2, 56%
   * - with setup repair
     - -52.5
     - -3085
     - 13449 um2, 56%

Both runs used the RTL of the working tree at about commit 3f4df8f and were
judged at SS with 5% OCV, the locked uncertainties and ideal clocks. Hold was
not judged (no clock tree yet).
