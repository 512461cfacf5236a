Runs
====

Each row is one run of the flow at full size in the func mode, with 5% on-chip variation and 25 ps setup uncertainty.
The rows of the first two tables are at the slow corner (SS) alone; the last table's runs load the slow and the fast (FF) corner together.
Clocks are ideal until the tree is built, so hold is not judged at placement, and the rows leave it out.
Cells are standard cells in the placed DEF, without taps and macros; synthesis counts are given where the run synthesized.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Cells
     - Area
     - Record
   * - q-place-1
     - ad41d1a
     - cgp_quadrant
     - placement
     - -88.4
     - -13.65
     - 57,386 synthesized
     - 24,710 um2 of cells, 65%
     - quadrant_placement.rst
   * - q-place-2
     - 1883ff6
     - cgp_quadrant
     - placement
     - +15.1
     - 0
     - 69,150 (19.4% SLVT)
     - 24,765 um2, 65%; die 190.94 x 207.36 um
     - quadrant_placement.rst
   * - q-place-cf3
     - 1883ff6, CACHED_FRAMES 3
     - cgp_quadrant
     - placement
     - +27.6
     - 0
     - 55,440 (47,398 synthesized)
     - 23,163 um2, 65%; die 185.76 x 200.88 um
     - cached_frames.rst
   * - t-place-1
     - 153b823
     - cgp_top
     - placement
     - -288.4
     - -179.2
     - 47,154 synthesized
     - 94% of the die
     - top_placement.rst
   * - t-place-2
     - ff51c88
     - cgp_top
     - placement
     - -143.3
     - -51.9
     - 46,997 synthesized
     - 94%
     - top_placement.rst
   * - t-place-3
     - ad41d1a
     - cgp_top
     - placement
     - -56.3
     - -0.27
     - 49,364 synthesized
     - 94%
     - top_placement.rst
   * - t-place-4
     - 1883ff6
     - cgp_top
     - placement
     - +23.2
     - 0
     - 57,719 (7.4% SLVT)
     - 94%; die 436.32 x 429.84 um
     - top_placement.rst

Later rows use the partition's tree from the partition's clock pin and the top's from the ``clk`` pin; hold is at SS with a 20 ps repair margin.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Record
   * - q-cts-1
     - 24d5b05 RTL, tree stage of this landing
     - cgp_quadrant
     - clock tree
     - +12.6
     - 0
     - +24.3
     - not routed
     - not routed
     - clock_and_route.rst
   * - q-route-1
     - as q-cts-1
     - cgp_quadrant
     - detailed route, not clean
     - -17.8 (global route)
     - -0.09
     - +30.9
     - none against the real tracks
     - 2,858
     - clock_and_route.rst
   * - t-cts-1
     - as q-cts-1
     - cgp_top
     - clock tree
     - +2.4
     - 0
     - +19.2
     - not routed
     - not routed
     - clock_and_route.rst
   * - t-route-1
     - as q-cts-1, earlier trunk
     - cgp_top
     - detailed route, stopped
     - -11.8 (global route)
     - -0.02
     - +21.6
     - none against the real tracks
     - 9 to 61 when stopped
     - clock_and_route.rst
   * - q-cts-stitched, t-cts-stitched
     - as q-cts-1, on the stitched layouts
     - both
     - clock tree
     - -310.8 and -104.7
     - -4.07 and -0.20
     - +9.7 and +13.1
     - not routed
     - not routed
     - clock_and_route.rst

The runs below load SS and FF together, repair hold at both with a 5 ps margin, and read extracted parasitics after routing.
Figures after routing are those of the final stage, after the ECO stage; setup and hold are the worst over both corners unless a corner is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Area
     - Record
   * - q-r2
     - f4f34fa
     - cgp_quadrant
     - GDS and views
     - +6.8 SS
     - 0
     - +4.9 FF
     - none
     - 0
     - 25,585 um2, 68%
     - first_full_pass.rst
   * - t-r2
     - fcffe4b
     - cgp_top
     - detailed route, stopped
     - -276.1 (global route)
     - -59.4
     - -28.0
     - 13,864 after repair
     - 996 when stopped
     - 50 um spine
     - first_full_pass.rst
   * - t-r3
     - cf5a273
     - cgp_top
     - global route, failed
     - -241.0 (global route)
     - -11.2
     - -78.4
     - congestion too high (GRT-0232)
     - not routed
     - 50 um spine
     - first_full_pass.rst
   * - q-r3
     - d46c631
     - cgp_quadrant
     - GDS and views
     - +1.1 SS
     - 0
     - +10.5 FF
     - none
     - 0
     - 68%
     - first_full_pass.rst
   * - t-r4
     - c67d3f9, with the partition of q-r3
     - cgp_top
     - GDS
     - 0.0 SS (a latch that borrows)
     - 0
     - +7.2 FF
     - none
     - 0
     - 70 um spine, die 456.62 x 429.84 um
     - first_full_pass.rst
   * - q-r5
     - 11df000
     - cgp_quadrant
     - GDS and views
     - +13.3 SS, +113.6 FF
     - 0
     - +30.7 SS, +10.4 FF
     - none
     - 0
     - 25,579 um2, 68%; die 190.944 x 207.36 um
     - first_full_pass.rst
   * - t-r5
     - 11df000
     - cgp_top
     - GDS
     - -0.2 SS, 0.0 FF
     - -0.0002
     - +29.5 SS, +8.4 FF
     - none
     - 0
     - die 456.624 x 429.84 um
     - first_full_pass.rst
   * - q-r6
     - da94e0f
     - cgp_quadrant
     - GDS and views
     - +1.2 SS, +113.6 FF
     - 0
     - +25.9 SS, +10.5 FF
     - none
     - 0
     - 25,818 um2, 68%; die 190.944 x 207.36 um
     - first_full_pass.rst
   * - t-r6
     - da94e0f
     - cgp_top
     - GDS
     - 0.0 at both (a lockup latch that borrows)
     - 0
     - +24.8 SS, +7.6 FF
     - none
     - 0
     - die 456.624 x 429.84 um
     - first_full_pass.rst
   * - q-power-1
     - 445c327
     - cgp_quadrant
     - GDS and views
     - +1.6 SS, +106.8 FF
     - 0
     - +30.6 SS, +10.5 FF
     - none
     - 0
     - 25,633 um2, 68%; M5 straps every 2.16 um
     - power_integrity.rst
   * - t-power-1
     - 445c327
     - cgp_top
     - GDS
     - 0.0 at both
     - 0
     - +22.0 SS, +6.7 FF
     - none
     - 0
     - one bump array, M8 and M9 mesh at 6.25 um, M7 every 10.8 um
     - power_integrity.rst
   * - t-power-2
     - 260e6cc
     - cgp_top
     - GDS
     - -0.6 SS, 0.0 FF
     - -0.001
     - +27.1 SS, +5.6 FF
     - none
     - 0
     - M7 every 5.4 um, the spine's M5 every 2.16 um
     - power_integrity.rst
   * - q-r7c
     - 4dbfa7e, with the routing limit at 45 ps
     - cgp_quadrant
     - GDS and views
     - -21.2 SS
     - not recorded
     - +10.6
     - none
     - 0, after one reroute of the nets at 23 markers
     - M5 straps every 2.16 um with the planned scan_en tree
     - power_integrity.rst
   * - q-grid-j
     - 4dbfa7e, with the partition grid of cb3b448
     - cgp_quadrant
     - ECO
     - +13.9 SS
     - 0
     - +10.4
     - none
     - 0
     - M5 every 4.32 um, 2.16 um in the record bank pair channel
     - power_integrity.rst
   * - q-r8
     - cb3b448
     - cgp_quadrant
     - GDS and views
     - +13.9 SS, +111.3 FF
     - 0
     - +28.3 SS, +10.4 FF
     - none
     - 0
     - 25,641 um2, 68%
     - README.rst
   * - t-r8
     - cb3b448
     - cgp_top
     - GDS
     - 0.0 at both (latches that borrow)
     - 0
     - +29.9 SS, +6.2 FF
     - none
     - 0
     - two-branch clock tree, aclk chain of ten buffers
     - clock_tree_skew.rst
   * - t-r9
     - e2b4553
     - cgp_top
     - GDS
     - 0.0 at both (latches that borrow)
     - 0
     - +10.9 FF
     - none
     - 0
     - reset bypass as two kept products, a buffer on every input that meets logic, case-analysis nets repaired
     - top_reset_and_ports.rst
   * - q-r10
     - 3807aee
     - cgp_quadrant
     - GDS and views
     - +3.9 SS, +110.0 FF
     - 0
     - +26.4 SS, +10.4 FF
     - none
     - 0
     - 25,757 um2, 68%; clock buffers moved beside the rails' via stacks
     - power_integrity.rst
   * - t-r10a
     - 3807aee
     - cgp_top
     - GDS
     - 0.0 at both (latches that borrow)
     - 0
     - +23.0 SS, +6.7 FF
     - none
     - 0
     - the flow of t-r9 on the views of q-r10; top flops up to 385.1 ps at SS, over the 380 ps limit
     - power_integrity.rst
   * - t-r10
     - 6942153
     - cgp_top
     - GDS
     - 0.0 at both (latches that borrow)
     - 0
     - +28.1 SS, +6.7 FF
     - none
     - 0
     - five delay cells on the register branch; top flops 351.9 to 369.5 ps at SS; trace3_data[111] meets logic without a buffer
     - power_integrity.rst
   * - t-r11
     - ac44595
     - cgp_top
     - GDS
     - 0.0 at both (latches that borrow)
     - 0
     - +24.2 SS, +9.3 FF
     - none
     - 0
     - every input's lone buffer kept through repair
     - release_1.1.rst
   * - q-grid-m
     - e365658
     - cgp_quadrant
     - GDS and views
     - +9.8 SS, +104.9 FF
     - 0
     - +28.0 SS, +8.4 FF
     - none
     - 0
     - M5 straps every 2.16 um over each record bank
     - power_integrity.rst
   * - t-r12a
     - e365658
     - cgp_top
     - GDS
     - 0.0 at both (latches that borrow)
     - 0
     - +6.6 FF
     - none
     - 0
     - five delay cells on the views of q-grid-m; partitions' means up to 84.0 ps after the top's at SS, over the 80 ps window
     - power_integrity.rst
   * - q-r11
     - 8d43f09
     - cgp_quadrant
     - GDS and views
     - +9.8 SS, +104.9 FF
     - 0
     - +28.0 SS, +8.4 FF
     - none
     - 0
     - the flow of q-grid-m; its whole run q-signoff-1.2a failed clock-pin slew at TT (60.24 ps on two flops)
     - release_1.2.rst
   * - t-r12
     - 8d43f09
     - cgp_top
     - GDS
     - 0.0 at both (latches that borrow)
     - 0
     - +27.1 SS, +8.4 FF
     - none
     - 0
     - six delay cells on the register branch; top flops 351.5 to 378.6 ps at SS
     - release_1.2.rst
   * - q-r12
     - 3077cf7
     - cgp_quadrant
     - GDS and views
     - +9.8 SS
     - 0
     - +8.4 FF
     - none
     - 0
     - one clock repeater among two far sinks of a leaf in the ECO stage; worst clock-pin slew 52.3 ps at TT
     - release_1.2.rst
   * - t-r13a, t-r13b
     - 3077cf7 with six and five delay cells
     - cgp_top
     - GDS
     - 0.0 at both (latches that borrow)
     - 0
     - +5.7 FF, +8.2 FF
     - none
     - 0
     - top flops up to 398.1 and 387.6 ps at SS, over the 380 ps limit
     - plan.rst (Clocks and modes)
   * - t-r13
     - 3077cf7
     - cgp_top
     - GDS
     - 0.0 at both (latches that borrow)
     - 0
     - +8.2 FF
     - none
     - 0
     - four delay cells on the register branch; top flops 344.6 to 366.6 ps at SS
     - release_1.2.rst
   * - q-c1, q-c2, q-c3
     - 2c07d90 with leaves of at most 30 and 36 um
     - cgp_quadrant
     - clock tree (q-c1), GDS and views
     - -2.6 SS after the tree (q-c1); +3.5 SS (q-c3)
     - 0
     - +10.3 FF
     - none
     - 0
     - 36 um: partition skew 28.5 ps against 54.1 ps, latest flop 440.2 ps against 462.8 ps, no clock repeater in the ECO stage
     - plan.rst (Clocks and modes)
   * - t-k1 to t-k6
     - 4c6b709 (the chain set by the flow's rule)
     - cgp_top
     - clock tree, and GDS for t-k1, t-k2 and t-k6
     - 0.0 at both (latches that borrow)
     - 0
     - +6.6 FF (t-k2)
     - none
     - 0
     - on q-r12's views the rule picks four cells, as t-r13 did by hand; on q-c3's it picks five
     - plan.rst (Clocks and modes)
   * - t-g2, t-g2b, t-l1, t-i3 to t-i10
     - f500987 to 84cd3f2 (the top's clock gates)
     - cgp_top
     - GDS
     - 0.0 at both (latches that borrow)
     - 0
     - +8.4 to +10.2 FF
     - none
     - 0
     - the gated register tree, its chain, leaves and trunk; top flops 352 to 402 ps at SS
     - top_clock_gates.rst
   * - q-r13
     - f8861b1
     - cgp_quadrant
     - GDS and views
     - +3.5 SS
     - 0
     - +10.3 FF
     - none
     - 0
     - leaves of at most 36 um, no ECO clock repeater; partition skew 28.5 ps, latest flop 451.1 ps at SS in flat timing
     - release_1.3.rst
   * - t-r14
     - f8861b1
     - cgp_top
     - GDS
     - 0.0 at both (latches that borrow)
     - 0
     - +10.5 FF
     - none
     - 0
     - 201 clock gates; one SLVT BUFx6f on the register branch by the rule; top flops 352.5 to 384.1 ps at SS (4.1 ps over, open)
     - release_1.3.rst
   * - t-m1, t-m1b
     - 5f23dd4 with the ECO stage's SLVT swap of late gated branches, on t-r14's routed database
     - cgp_top
     - GDS
     - 0.0 at both (latches that borrow)
     - 0
     - +10.5 FF (t-m1b)
     - none
     - 0
     - latest top flop 379.9 ps (t-m1) and 371.9 ps (t-m1b) at SS; the top's mean falls with its tail, partitions +83.0 ps after it (t-m1b)
     - top_clock_gates.rst
   * - t-m2
     - f5e3641
     - cgp_top
     - GDS
     - 0.0 at both (latches that borrow)
     - 0
     - +10.3 FF
     - none
     - 0
     - SLVT trunk to the partitions; top flops 342.0 to 371.9 ps at SS, partitions +38.3 to +59.6 ps after them; 15,342 delay cells
     - top_clock_gates.rst
   * - t-m3, t-r15
     - fa25e5f (t-m3), abfacdb from a clean checkout (t-r15, the same DEF)
     - cgp_top
     - GDS
     - 0.0 at both (latches that borrow)
     - 0
     - +9.3 FF
     - none
     - 0
     - scan chains walk each clock gate's flops together; 5,582 delay cells, 53,441 cells; top flops 338.5 to 371.8 ps at SS, partitions +42.7 to +56.9 ps after them
     - top_clock_gates.rst, release_1.3.1.rst
   * - q-s1
     - 1f39ce1 with the partition's chains walking each clock gate's flops together
     - cgp_quadrant
     - GDS and views
     - +6.9 SS
     - 0
     - +9.8 FF
     - none
     - 0
     - 1,779 delay cells against 6,798 and 72,415 cells against 77,420; not adopted, since it needs whole sign-off runs of both levels
     - top_clock_gates.rst
   * - q-d0
     - eee1fd0
     - cgp_quadrant
     - GDS and views
     - +3.5 SS
     - 0
     - +10.3 FF
     - none
     - 0
     - q-r13 rebuilt on this machine, with the same figures
     - top_interface_faults.rst
   * - q-d1
     - eee1fd0 with the memories' setup and hold checks derated by 10%
     - cgp_quadrant
     - global route (stopped)
     - -112.3 SS after repair
     - 
     - 
     - none
     - 
     - a new synthesis draw at medium effort, 55,647 cells, -58.1 ps placed
     - top_interface_faults.rst
   * - q-d2
     - the same, synthesis at high effort
     - cgp_quadrant
     - GDS and views
     - -7.8 SS
     - -0.016
     - +10.5 FF
     - none
     - 0
     - 52,903 synthesized cells; stack bank enables from the input queue's head bind
     - top_interface_faults.rst
   * - q-r14
     - 22ee421; e8ec419 and c9bb572 from a clean checkout (the same DEF)
     - cgp_quadrant
     - GDS and views
     - +4.3 SS
     - 0
     - +10.5 FF
     - none
     - 0
     - each stack bank's clock one buffer lower; 73,138 cells; drop at 1.25 times the BIST load 0.846% VDD, over the 0.75% share
     - top_interface_faults.rst
   * - t-r16
     - b9e56b2 RTL, 22ee421; e8ec419 and c9bb572 from a clean checkout (the same DEF)
     - cgp_top
     - GDS
     - 0.0 at both (latches that borrow)
     - 0
     - +8.8 FF
     - none
     - 0
     - the mended slave and TAP; 50,761 cells, 92 late clock cells swapped to SLVT; top flops 341.0 to 372.0 ps at SS, partitions +46.4 to +59.7 ps after them
     - top_interface_faults.rst
   * - q-d3
     - c9bb572 with the clock stage's charge for a shared via stack, not legalizing first
     - cgp_quadrant
     - GDS and views
     - +1.6 SS
     - 0
     - +10.6 FF
     - none
     - 0
     - both buffers stayed where they were; drop at 1.25 times the BIST load 0.846% VDD again
     - top_interface_faults.rst
   * - q-r15
     - 6798f7e
     - cgp_quadrant
     - GDS and views
     - +4.6 SS
     - 0
     - +10.6 FF
     - none
     - 0
     - clock buffers legalized before their move to the via stacks, and a shared stack costs more; 73,379 cells; drop at 1.25 times the BIST load 0.717% VDD; die 190.08 x 205.2 um, smaller than the freeze's outline
     - top_interface_faults.rst
   * - t-r17
     - 6798f7e
     - cgp_top
     - GDS
     - 0.0 at both (latches that borrow)
     - 0
     - +9.0 FF
     - none
     - 0
     - on q-r15's views; 51,093 cells, 57 late clock cells swapped to SLVT; top flops 344.3 to 369.0 ps at SS, partitions +43.3 to +61.4 ps after them
     - top_interface_faults.rst
   * - q-r16
     - f94ce57
     - cgp_quadrant
     - GDS and views
     - +1.1 SS
     - 0
     - +10.4 FF
     - none
     - 0
     - the core fixed at the freeze's 186.624 x 203.04 um; 74,134 cells, 10.1% SLVT; drop at 1.25 times the BIST load 0.675% VDD
     - top_interface_faults.rst, release_1.4.rst
   * - t-r18
     - f94ce57
     - cgp_top
     - GDS
     - 0.0 at both (latches that borrow)
     - 0
     - +7.6 FF
     - none
     - 0
     - on q-r16's views; 51,783 cells, one register branch delay cell, 16 late clock cells swapped to SLVT; top flops 330.5 to 364.0 ps at SS, partitions +38.3 to +60.6 ps after them
     - top_interface_faults.rst, release_1.4.rst
   * - t-r19
     - d89fde1
     - cgp_top
     - global route (stopped)
     - -32.9 SS after repair
     - -1.12
     - +5.6 FF
     - none
     - 
     - the TAP's mend drew a new top netlist (38,379 cells); the tree builder put a BUFx12 at the top of the tree of clk, driving twelve loads over 170 um, and the control's gated branch came about 50 ps late at FF on the global routes: 7,019 ps of hold misses before repair, and the setup gate of 25 ps missed after it
     - release_1.5.rst
   * - t-r20
     - 735939d
     - cgp_top
     - GDS
     - 0.0 at both (latches that borrow)
     - 0
     - +8.5 FF
     - none
     - 0
     - BUFx12 out of the top's tree cells; on q-r16's views; 50,845 cells, no register branch delay cell, 37 late clock cells swapped to SLVT; top flops 335.4 to 374.5 ps at SS, partitions +39.0 to +51.9 ps after them
     - release_1.5.rst

The layout pictures of the routed levels are layout_top_routed.png and layout_quadrant_routed.png, from runs t-r20 and q-r16 (``make pictures-final``), and layout_top_place.png and layout_quadrant_place.png are their placements (``make pictures``).

signoff.csv holds the figures of the whole sign-off runs of release 1.5, written by ``signoff run --record`` (runs q-signoff-1.5 and t-signoff-1.5 on the layouts of q-r16 and t-r20, release_1.5.rst); release_1.4.rst, release_1.3.1.rst, release_1.3.rst, release_1.2.rst, release_1.1.rst and release_1.0.rst give those of the earlier releases.
The whole runs of r8, q-signoff-r8 and t-signoff-r8, were stopped before they ended and wrote no figures.
