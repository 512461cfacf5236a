First full pass to routed layouts
=================================

Runs r2 to r5 took both levels from the RTL frozen at commit 61b5430 through synthesis, placement, scan stitching, clock trees, routing, the ECO stage and the final stage with GDS, at the slow (SS) and fast (FF) corners together, with 5% OCV, 25 ps setup and 8 ps hold uncertainty and a 5 ps hold repair margin.
Runs q-r6 and t-r6, from the flow of commit da94e0f, are the layouts that the README's figures and the last whole sign-off runs of both levels come from; r5 (commit 11df000) had a whole partition run too.
Run q-signoff-1 is an earlier whole sign-off run of the partition, on the routed layout of commit f4f34fa (before the ECO stage existed).

Partition
---------

The first partition route (q-route-1) left 2,858 router violations, all at the pin edges of the eight unmirrored record banks::

  violation type: Metal Spacing | srcs: net:_010832_ net:_010834_ | bbox = (126.5760, 7.2830) - (126.6000, 7.2850) on Layer M5

The pins of those banks sat exactly on M5 tracks (x = 126.588 um is track 2637), and the router dropped the via access of neighbouring pins onto that one track.
The mirrored banks' pins lie 16 nm off a track and routed clean.
The unmirrored banks now stand five sites west of the macro grid, and the partition routes with no violation.

With the fast corner loaded, the first tree left hold at -141 ps on the 16 paths from ``scan_in``, whose shift budget (-250 ps from the mean clock arrival) asks for about 300 ps of delay at FF, which no at-speed setup from the same pin can also meet.
With ``scan_en`` held low in the at-speed modes the chains reach no register state, so setup into every scan input is a false path there, and hold stays checked.
The exit latches moved beside the ``scan_out`` pins, which left the flop before each latch the whole cycle and the latch the low phase.
Extraction alone did not re-time the design, so the earlier figures after routing were still the global-route estimates; the stages now read the written SPEF.

.. list-table::
   :header-rows: 1

   * - Stage of q-r6
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - +19.8
     - 
     - ports buffered
   * - clock tree
     - +8.5
     - +5.1
     - 
   * - global route, repaired
     - -26.9
     - +7.7
     - no overflow
   * - routed and extracted, after the ECO stage
     - +1.2 (SS), +113.6 (FF)
     - +25.9 (SS), +10.5 (FF)
     - 488 cells changed by the ECO, 0 router violations

The final netlist of q-r6 is equivalent to the RTL (31 s, ``make equiv-quadrant-final``).

Sign-off of the partition
-------------------------

Run q-signoff-1 (``signoff run signoff/cgp_quadrant.toml -j 4``) ran every check on the layout of commit f4f34fa.
These lines are from its report:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        14 of 14 items passed
   OPEN  structure    4 of 6 items passed
           fail latch: 16 latches not listed under [[allow]] what = "latch": scan_lockup_chain0_exit, ...
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   OPEN  ir           1 of 2 items passed
           fail drop/VDD: 1.0067 % (at most 0.6), 7.05 mV at memory_clock_buffer_123924 (145.206, 33.75)

The checks placement, grid, crossings, lvs, equiv, macros, power and routing found nothing under their pending rows, which were written before the layout existed, and antenna has no rules on ASAP7.
The latches and the unread ``test_mode`` are now listed under ``[[allow]]`` with their reasons.
The static drop of 1.01% against the partition's 0.6% share stands at the clock buffers of the memories in the channels between the record banks, where the rows are short and reach few M5 straps; it is listed in signoff/pending.
The checks that were still running when this record was written (timing, drc and the mutants among them) are not recorded here.

Whole runs on r5 and r6
-----------------------

Run q-signoff-r5 ran every check on the partition of q-r5 with ``--record``; it was stopped at its last timing audits, so that the top's run had the memory it needed, and recorded nothing.
Run q-signoff-r6 ran on the partition of q-r6, and t-signoff-r6 on the top of t-r6 with q-r6's views.
Both r6 runs ended, with ``--record`` (runs/signoff.csv holds their figures): the partition with SIGNOFF FAIL on electrical (and record, its first), the top with SIGNOFF FAIL, mostly on rows of signoff/pending that were written before its layout existed and found nothing failing. Their verdicts:

.. list-table::
   :header-rows: 1

   * - Check
     - q-signoff-r5
     - q-signoff-r6
     - t-signoff-r6
   * - lock, size, design, coverage, bench, placement, grid, equiv, lvs, rtl, power, parasitics, corners, macros, routing
     - pass
     - pass
     - pass (the top's rows in signoff/pending were written before its layout existed, so these show as stale rows)
   * - structure
     - pass
     - pass
     - 50 unread inputs, the specification's ignored AXI and link bits (now listed)
   * - crossings
     - pass
     - pass
     - aresetn past its synchronizer in shift and capture (the reset entry now names func and mbist)
   * - slack, four modes, SS, TT and FF
     - shift hold -12.5 ps on five scan flops
     - pass
     - pass, with the partition by its views
   * - electrical
     - 16 ``scan_out`` ports without a buffer
     - slew 324.4 ps against 320 ps on 18 SE pins
     - 2 ports whose buffers repair removed
   * - ir, at the workload
     - 0.962% VDD, 0.644% VSS against 0.6%
     - 0.970% VDD, 0.638% VSS against 0.6%
     - pass, fed over the M9 pin shapes; the bumps are configured since
   * - gatesim, drc
     - pass
     - pass
     - gatesim pass; drc 74 markers of M4.S.2 near (128.5, 158.2) um, inside u_quadrant0's outline
   * - mutants
     - 23 of 30 (bar 26)
     - 23 of 30 (bar 26)
     - 25 of 30 (bar 26), control 18 of 20
   * - levels
     - 
     - 
     - the partition's own run does not pass
   * - clocks, sdc, exceptions
     - not reached
     - pass
     - pass
   * - constrained
     - not reached
     - pass
     - the false path into the scan inputs also unbounds the chain links between clk and aclk flops in the at-speed modes

Top
---

The top's first tree, built with a hand-made trunk, hung the partitions' branch buffers on a leaf of its own register tree, so the partitions' clock pins were reached at about 385 ps and their flops near 670 ps.
The tree is now built by the tree builder alone, which takes the partitions' clock pins as sinks with the clock tree path of their timing views.
After the tree, the partitions' pins are reached from 98 ps and the top's flops from about 366 ps, with setup at 0 and hold at +5.0 ps on the estimates at both corners.

On the global routes the clock reaches the spine's flops about 100 ps later than the estimate said (498 to 517 ps), and the incremental route after repair left an overflow of 13,864 that it moved onto detours, so repair made setup worse (-150.6 ps to -276.1 ps)::

  g_link[3].u_ingress.port_site_group[1] -> g_link[3].u_ingress.site_entry[11]   -276.135
    load_slew9101/Y (BUFx2_ASAP7_75t_L)  64.2 fF  417.7 ps slew

2,048 gcells stand over the adjusted capacity, all in the spine and the channels, where the top's 60,000 cells share M2 to M6 and only M7 crosses the partitions.
The first detailed route (t-r2) went from 27,280 violations to 996 in nine passes and was stopped, and t-r3 stopped in global routing (GRT-0232, 148% of the tracks near (247.4, 215.5) um).
The lookup column takes 17 um of the 50 um spine over 345 um of its height, which left the top's logic about 15 um on each side.
With a 70 um spine (t-r4) the global route left 28 gcells over the adjusted capacity and no overflow, repair no longer detoured, and the route ended with two end-of-line markers at one flop pin, which the router's marker pass in the ECO stage now mends.

Flat timing of t-r4 showed shift setup at SS missing by 204 ps on ``scan_en``, which passed the top's chain of ten HB4 cells and then the partition's own; only the top keeps the chain now.
The ECO stage of t-r5 first left hold at -12.0 ps at FF on the trace port register ``g_link[3].u_ingress.port_site_group[1]``, whose clock comes 48 ps after the mean arrival at FF and 48 ps before it at SS; an HB1 at its D pin took hold to +8.4 ps, and setup at SS stands at -0.2 ps.

The whole run of the partition on q-r5 then found its 16 ``scan_out`` ports without a buffer, since stitching gives each port a new net, and shift hold at -12.5 ps on five scan flops with ``scan_en`` budgeted at the mean clock arrival.
In r6 each ``scan_out`` gets a buffer beside its pin, and the partition's shift budget for ``scan_en`` starts 50 ps after its mean arrival, which the top's chain gives.
The partition's global route of q-r6 missed setup by 26.9 ps, past the 25 ps up to which the flow went on to detailed routing; as repair on the detailed routes and the ECO stage had closed misses of 18 ps before, the limit is now 40 ps, and q-r6 ended at +1.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - t-r5
     - t-r6
   * - setup after the ECO stage
     - -0.2 ps SS, 0.0 ps FF
     - 0.0 ps at both (a lockup latch that borrows)
   * - hold after the ECO stage
     - +29.5 ps SS, +8.4 ps FF
     - +24.8 ps SS, +7.6 ps FF
   * - router violations
     - 0
     - 0
   * - clock at the top's flops (flat, SS)
     - 400 to 438 ps, against 380 ps
     - 400 to 425 ps, against 380 ps
   * - skew across levels (flat)
     - 49 ps SS, 29 ps FF
     - 53 ps SS, 41 ps FF
   * - flat setup in func, capture and mbist at SS
     - -15.2 ps on the trace port register
     - 0.0 ps, every mode and corner met
   * - static drop at 1.25 times the BIST load
     - 1.90% VDD, 2.31% VSS against 2.25%
     - 1.89% VDD, 2.31% VSS against 2.25%
