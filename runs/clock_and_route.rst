First clock trees and routing
=============================

Runs q-cts-1 and t-cts-1 built the clock trees on the placed levels of the RTL at commit 24d5b05, with the stages of the commit that adds flow/common/clock.tcl, and q-route-1 and t-route-1 tried to route them.
Only SS was timed, in the func mode, with 5% OCV; hold was repaired at SS with a 20 ps margin, and the fast corner was not loaded.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Insertion at the flops
     - Skew
     - Setup WNS / TNS
     - Hold WNS
     - Result
   * - q-cts-1
     - partition tree
     - 232.7 to 247.1 ps from the partition's clock pin
     - 14.5 ps by the tree, 55 ps by the timer with derates
     - +12.6 ps / 0
     - +24.3 ps
     - built; largest slew at a register 59.9 ps at SS
   * - q-route-1
     - partition global and detailed route
     - 
     - 
     - -17.8 ps / -91.4 ps after repair on global routes
     - +30.9 ps
     - no overflow against the real tracks; detailed route left 2,858 violations
   * - t-cts-1
     - top tree
     - 332.5 to 397.6 ps from the clk pin, with derates
     - 11.2 ps by the tree, 65 ps by the timer
     - +2.4 ps / 0
     - +19.2 ps
     - built; the partitions' clock pins are reached about 200 ps late
   * - t-route-1
     - top global and detailed route (earlier trunk)
     - 
     - 
     - -11.8 ps / -24.1 ps after repair on global routes
     - +21.6 ps
     - detailed route stopped by hand after 9.5 minutes with 9 to 61 violations left

The partition's violations all lie at the pin edges of the eight record banks in R0, where the router reports pins hemmed in by obstructions and supply wires::

  Violations left: 1338 Metal Spacing on M4, 624 Short on M4, 408 Lef58EolKeepOut on M4, 192 Lef58EolKeepOut on M5, 103 Cut Spacing on V5 ...

The mirrored record banks route clean, so the cause is taken to be the supply straps over the pin edge of the R0 banks, and the next floorplan moves the straps or gives those banks the mirrored orientation.
At the top, the four branch buffers to the partitions' clock pins put the pins near 366 to 425 ps, which would place the partition flops near 600 to 660 ps against the 380 to 440 ps window; the top has no timing view of the partition yet, and the estimate routes around its obstruction.
Neither level is routed, so CI runs the flow through the clock tree and not further.

Trees on the stitched layouts
-----------------------------

Runs q-cts-stitched and t-cts-stitched built the same trees on the layouts with stitched scan chains.
Setup at SS fell to -310.8 ps in the partition and -104.7 ps at the top::

  scan_lockup_chain12_exit (negative level-sensitive latch clocked by clk) -> scan_out[12] (output port)   -310.789

The partition's exit latches open on the falling edge, so in the func mode each ``scan_out`` path has half a cycle against a port budget written for a flop, and the stitch stage leaves scan wires of up to 417 um at the top without repair.
The tree stage therefore still starts from the unstitched placement, and the next step is a port budget for ``scan_out`` that follows the latch, and repair after stitching.
