Power integrity
===============

The supply of both levels was redesigned after run r6, whose static drop summed over the two levels to more than the 3% limit.
Runs q-power-1 (the partition, commit 445c327) and t-power-2 (the top, commit 260e6cc) carry the new feed and grids, and were taken through routing, the ECO stage and GDS.
Every drop below is at the typical corner (0.7 V), from ``make ir-bist IR_LAYER_SHARES=1`` and ``make ir-workload IR_LAYER_SHARES=1`` unless a sign-off run is named.
The partition is fed at the points where the top's M7 straps cross its M6 supply pins, and the top at its bumps, each bump as 15 points on the M9 straps under its pad.
The r6 rows feed the top as r6 was fed, one array for each rail (scripts/bumps.py of commit 363a8d2).
M8 and M9 take 0.4 ohm a square, as in the sign-off, so the top's r6 figures here are above those first recorded for r6 (1.891% VDD and 2.310% VSS), which took 0.34 and 0.36 ohm a square.
The routed r6 partition reads 1.377% and 0.891% here, where 1.385% and 0.800% were first recorded for r6.

Cause
-----

In r6 each rail had a full 50 um bump array of its own (81 VDD and 72 VSS bumps, the VSS array offset by 12.5 and 25 um), on an M8 and M9 mesh of 1.6 um straps every 25 um, which makes a sheet of 6.25 ohm a square for each rail.
The top's worst VSS drop lay at u_quadrant2's supply node, and M7, M8 and M9 carried 15.2 of its 17.6 mV.
In the partition the worst drop lay at the memory clock buffers, which stand at the ends of rows that the record banks' halos cut short: each drew over its M1 and M2 rails from one side to the nearest M5 strap of its rail, up to 4.32 um away, and the rails and their vias carried 8.5 of its 9.6 mV.

.. code-block:: text

   FAIL cgp_quadrant VDD 1.377% (9.64 mV) at memory_clock_buffer_129702/VDD on M1 (145.21, 33.75), 440017 pins
        cgp_quadrant VDD by layer (mV): M1 2.35, M2 3.14, M3 0.06, M5 0.66, M6 0.05, vias 3.06
   FAIL cgp_top VSS 2.514% (17.59 mV) at u_quadrant2/VSS on M1 (97.63, 322.92), 635364 pins
        cgp_top VSS by layer (mV): M1 0.00, M2 0.00, M3 0.00, M5 0.00, M6 1.48, M7 4.89, M8 5.03, M9 5.30, vias 0.50
   FAIL sum VDD 3.413% (cgp_quadrant 1.377% + cgp_top 2.036%), over 3.00% and not listed in /dev/null
   FAIL sum VSS 3.405% (cgp_quadrant 0.891% + cgp_top 2.514%), over 3.00% and not listed in /dev/null

Fix
---

The top is now fed by one 50 um array with VDD and VSS on alternate sites, 41 VDD and 40 VSS bumps with 16 um pads, on an M8 and M9 mesh of 2.0 um straps every 6.25 um of each rail, laid so that each pad covers three straps of its own rail.
M7 straps stand every 5.4 um of each rail, and M5 every 2.16 um at both levels.
doc/plan.rst (Power) derives the widths and pitches.

The partition's M5 change alone took its drop at 1.25 times the BIST load from 1.38% to 0.66%.
Run t-power-1, the new mesh with M7 every 10.8 um and the spine's M5 every 4.32 um, showed two more limits.
At the workload, with each record bank drawing its simulated power, the partition reached 0.801% VDD at a bank's supply pin, 2.51 mV of it in the M6 pins between M7 crossings.
And once the clock tree was built, the spine's clock buffers gave the top 1.41% VSS at 1.25 times the BIST load, 5.15 mV of it in M1 and M2.
Denser M7 and spine M5 removed both.

Results
-------

Each figure is the worst pin's drop as a share of 0.7 V.
The sum adds the two levels' worst drops on a rail, wherever they lie.
Limits at 1.25 times the BIST load are 0.75% (partition), 2.25% (top) and 3% (sum); at the workload's own power they are 0.6%, 1.8% and 2.4%.

.. list-table::
   :header-rows: 1

   * - Load
     - Runs
     - Partition VDD
     - Partition VSS
     - Top VDD
     - Top VSS
     - Sum VDD
     - Sum VSS
   * - BIST, times 1.25
     - q-r6, t-r6
     - 1.377%
     - 0.891%
     - 2.036%
     - 2.514%
     - 3.413%
     - 3.405%
   * - BIST, times 1.25
     - q-power-1, t-power-2, placed (clock tree built)
     - 0.618%
     - 0.604%
     - 0.812%
     - 0.674%
     - 1.430%
     - 1.278%
   * - BIST, times 1.25
     - q-power-1, t-power-2, routed
     - 0.619%
     - 0.604%
     - 0.814%
     - 0.678%
     - 1.433%
     - 1.282%
   * - workload
     - q-r6
     - 2.512%
     - 0.851%
     - not run
     - not run
     - 
     - 
   * - workload
     - q-power-1, t-power-2, placed (clock tree built)
     - 0.521%
     - 0.437%
     - 0.924%
     - 1.094%
     - 1.445%
     - 1.531%
   * - workload
     - q-power-1, t-power-2, routed
     - 0.521%
     - 0.437%
     - 0.924%
     - 1.094%
     - 1.445%
     - 1.531%

The workload runs take each cell's and macro's power from the sign-off's power check of the same routed partition (q-ir-r6, q-ir-power-1) and of the top (t-ir-power-2), with each macro's estimate added as the sign-off adds it.
No sign-off power check of the r6 top was run, so the top's r6 drop at the workload is not known.

The sign-off's own ir check feeds a partition over the whole of its M6 pins, and so reads lower than the runs above:

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Layout
     - VDD
     - VSS
     - Limit
   * - q-ir-r6
     - q-r6
     - 0.962% at memory_clock_buffer_929710
     - 0.644% at clkbuf_leaf_74_clk
     - 0.6%
   * - q-ir-power-1
     - q-power-1
     - 0.371% at memory_clock_buffer_1123943
     - 0.372% at memory_clock_buffer_1023942
     - 0.6%
   * - t-ir-power-2-own
     - t-power-2, bumps as ``[power]`` sources
     - 0.622% at clkbuf_leaf_165_clk
     - 0.541% at u_lookup.g_bank[1].u_ram.u_ram
     - 1.8%
   * - t-ir-power-2
     - t-power-2, bumps as ``[power]`` sources, each partition at 195.17 mW
     - 3.989% at u_quadrant3's supply node
     - 3.940% at u_quadrant0's supply node
     - 1.8%

Run t-ir-power-2-own (``signoff run signoff/cgp_top.toml --only power,ir``) gave the partitions no power: it takes a partition's power from a run of the partition on the same GDS, and q-ir-power-1 read no GDS.
Its 71.5 mW are the top's own cells and lookup banks.
Run t-ir-power-2 is the same check from a configuration outside the repository that adds ``macro_mw.cgp_quadrant = 195.17`` (q-ir-power-1's power) to ``[power]``, as a whole run of both levels would.
It fails, and its figure comes from where a partition's current enters the grid:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.9891 % (at most 1.8), 27.9 mV at u_quadrant3 (358.992, 325.08)
           fail drop/VSS: 3.9396 % (at most 1.8), 27.6 mV at u_quadrant0 (97.632, 108)

The check draws each partition's 279 mA at the middle of its M6 pins, so the current runs along every pin to the partition's centre line, with 5.2 mA in one M6 segment beside u_quadrant2's centre.
The top's own cells read as in the project's analysis away from the partitions (clkbuf_8_2__f_clk 4.4 mV in the check, 6.4 mV here), but the channel between u_quadrant0 and u_quadrant2 reads 12.6 mV (1.80%) in the check and 3.8 mV here.
The project's analysis ties a partition's node to all of its pin shapes, which stands nearer to a partition that draws its current over its whole area through the M7 crossings; neither analysis spreads the current as the partition's cells do.
signoff/pending lists the check's figure under cgp_top:ir, with ``make ir-workload`` standing in.

Layers of the worst drop
------------------------

Each layer's share is the growth of the worst pin's drop when that layer's resistance grows by 10%, divided by 0.1.
Vias are one group.
The shares add up to 96 to 98% of the drop at a cell, and to 90 to 92% at a record bank's supply pin.
The figures are in mV, at 1.25 times the BIST load unless the row names the workload.

.. list-table::
   :header-rows: 1

   * - Level, rail, runs
     - Worst pin
     - M1
     - M2
     - M4
     - M5
     - M6
     - M7
     - M8
     - M9
     - Vias
     - Drop
   * - partition VDD, q-r6
     - memory_clock_buffer_129702
     - 2.35
     - 3.14
     - 
     - 0.66
     - 0.05
     - 
     - 
     - 
     - 3.06
     - 9.64
   * - partition VDD, q-power-1
     - memory_clock_buffer_723939
     - 1.39
     - 1.35
     - 
     - 0.20
     - 0.08
     - 
     - 
     - 
     - 1.16
     - 4.33
   * - partition VSS, q-r6
     - clkbuf_leaf_4__012846_
     - 2.04
     - 2.45
     - 
     - 0.23
     - 0.35
     - 
     - 
     - 
     - 0.93
     - 6.24
   * - partition VSS, q-power-1
     - memory_clock_buffer_623938
     - 1.20
     - 1.19
     - 0.03
     - 0.31
     - 0.08
     - 
     - 
     - 
     - 1.29
     - 4.23
   * - partition VDD, workload, q-r6
     - a record bank's supply pin
     - 
     - 
     - 
     - 7.13
     - 6.00
     - 
     - 
     - 
     - 2.92
     - 17.59
   * - partition VDD, workload, q-power-1
     - a record bank's supply pin
     - 
     - 
     - 
     - 1.80
     - 0.72
     - 
     - 
     - 
     - 0.76
     - 3.65
   * - top VDD, t-r6
     - clkbuf_leaf_120_clk
     - 1.11
     - 0.91
     - 
     - 0.94
     - 1.18
     - 2.12
     - 4.04
     - 2.26
     - 1.29
     - 14.25
   * - top VDD, t-power-2
     - clkbuf_8_2__f_clk
     - 1.28
     - 0.99
     - 
     - 0.13
     - 0.22
     - 0.21
     - 0.99
     - 0.73
     - 0.93
     - 5.70
   * - top VSS, t-r6
     - u_quadrant2's supply node
     - 
     - 
     - 
     - 
     - 1.48
     - 4.89
     - 5.03
     - 5.30
     - 0.50
     - 17.59
   * - top VSS, t-power-2
     - clkbuf_8_4__f_clk
     - 0.84
     - 0.30
     - 
     - 0.20
     - 0.13
     - 0.32
     - 0.97
     - 1.00
     - 0.78
     - 4.75
   * - top VDD, workload, t-power-2
     - u_quadrant2's supply node
     - 
     - 
     - 
     - 
     - 0.39
     - 0.90
     - 1.59
     - 2.84
     - 0.47
     - 6.47
   * - top VSS, workload, t-power-2
     - u_quadrant2's supply node
     - 
     - 
     - 
     - 
     - 0.78
     - 0.98
     - 2.37
     - 2.59
     - 0.55
     - 7.66

M3 takes under 0.07 mV everywhere and is left out.
At 1.25 times the BIST load, M7, M8 and M9 together now take 2.3 mV of the top's worst drop instead of 15.2 mV, and the worst pins are the clock tree's own buffers in the spine.
At the workload the partitions draw 1.8 times as much, and the mesh carries most of the top's drop at a partition's supply node, 5.0 mV of 7.7 mV on VSS, near the 5.9 mV that the plan derives.

Pictures
--------

``make ir-maps`` draws each level's pins at 1.25 times the BIST load, from blue at no drop to red at the level's share (0.75% in the partition, 2.25% at the top); grey has no pin, such as a macro.
At the top each partition draws its current at one node, which a 12 um square marks.

.. list-table::
   :header-rows: 1

   * - 
     - r6
     - power-1 and power-2
   * - partition VDD
     - .. image:: ir_quadrant_vdd_r6.png
          :width: 240
     - .. image:: ir_quadrant_vdd_power.png
          :width: 240
   * - partition VSS
     - .. image:: ir_quadrant_vss_r6.png
          :width: 240
     - .. image:: ir_quadrant_vss_power.png
          :width: 240
   * - top VDD
     - .. image:: ir_top_vdd_r6.png
          :width: 240
     - .. image:: ir_top_vdd_power.png
          :width: 240
   * - top VSS
     - .. image:: ir_top_vss_r6.png
          :width: 240
     - .. image:: ir_top_vss_power.png
          :width: 240

Routing
-------

The denser M5 costs the partition tracks where the straps and their stacked vias down to M2 land.
Routed globally on one placement, first with the old grid and then with the new, the partition's capacity fell by 6.1% on M3, 5.2% on M4 and 12.3% on M5, and its use of M3 rose from 43.5% to 49.5%.

.. list-table::
   :header-rows: 1

   * - Run
     - Gcell edges over the adjusted capacity
     - Overflow
     - Detailed route
     - Router violations
     - Setup, routed (SS)
   * - q-r6
     - 18
     - none
     - 32 s
     - 0
     - +1.2 ps
   * - q-power-1
     - 75
     - none
     - 240 s
     - 0
     - +1.6 ps
   * - t-r6
     - 31
     - none
     - 26 s
     - 0
     - 0.0 ps
   * - t-power-2
     - 50
     - none
     - 145 s
     - 0
     - -0.6 ps (TNS -0.9 ps)

Every gcell edge over the adjusted capacity still has free tracks, by the router's own report.
At the top M7 loses 15% of its capacity to the straps, and a global route of the placed top used 5.3% of what remains.

Partition grid against timing
-----------------------------

With the partition's M5 straps every 2.16 um, merged with the planned ``scan_en`` tree and the DRC fix, the partition's clock-gate enable paths ended 21.2 ps short of setup after the ECO stage (run r7c), where the same flow with straps every 4.32 um had 13 ps to spare.
Four partition grids were then run from the floorplan through the ECO stage on one netlist, at 6 and 8 threads, with the static drop of ``make ir-bist`` at 1.25 times the BIST load:

.. list-table::
   :header-rows: 1

   * - Run
     - M5 straps of each rail
     - Setup after ECO at SS
     - Partition drop, VDD and VSS
     - Sum with the top, VDD and VSS
   * - q-grid-h
     - every 4.32 um
     - +12.8 ps
     - 1.361%, 0.889%
     - 2.101%, 1.571%
   * - q-grid-i
     - every 3.24 um
     - +1.5 ps
     - 0.863%, 0.818%
     - 1.588%, 1.502%
   * - q-grid-j
     - every 4.32 um, 2.16 um in the record bank pair channel
     - +13.9 ps
     - 1.099%, 0.843%
     - 1.824%, 1.527%
   * - q-grid-k
     - every 4.32 um, 2.16 um within 4.32 um of every memory pin edge
     - +0.7 ps
     - 1.036%, 0.615%
     - 1.762%, 1.299%

The worst node stayed at a memory clock buffer in every grid, and extra straps beside the buffers moved it less than the density suggested (q-grid-k), which leaves the partition's vias near the memories' pins, removed for the M4 spacing rule (runs/physical_verification.rst), as a cause that was not investigated.
The flow takes q-grid-j: it keeps the timing and the sum of both levels inside 3% on each rail, and the partition's 0.75% share is missed on VDD, with the split that the layers support derived in doc/plan.rst (Power) and the miss listed in signoff/pending.

The maps of run r8 (``make ir-maps``, red at each level's share) are ir_quadrant_vdd_r8.png, ir_quadrant_vss_r8.png, ir_top_vdd_r8.png and ir_top_vss_r8.png.
In the partition the hot spots stand at the corners of the record bank rows, where the memories' clock buffers sit at the ends of the short rows beside the banks.

Clock buffers at the rails
--------------------------

In every grid above the worst node stayed at a clock buffer at the end of a row that a macro halo cuts short.
The tree builder and the memory clock insertion leave such a buffer at its pin or its cluster's centre, and the strap nearest to it over the halo has no rail under it, so its current runs along up to 3.6 um of M1 and M2 rail to a strap on one side (run q-r8: memory_clock_buffer_722825 2.75 um from the nearest VDD via stack, memory_clock_buffer_2322841 3.62 um from the nearest VSS stack).
The clock stage now moves every clock buffer along its row, by up to 6 um, to the site nearest a via stack of both rails (flow/common/clock.tcl), before timing repair.
A trial on q-r8's placed tree (4_cts.odb, 378 buffers moved, at most 1.2 um of legalization) gave the first row below, and run q-r10 takes the change through routing, the ECO stage and GDS with no other change to the partition's flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Partition VDD
     - Partition VSS
     - Sum VDD
     - Sum VSS
   * - q-r8
     - placed, clock tree built
     - 1.099%
     - 0.843%
     - 
     - 
   * - q-r8, memory clock buffers moved
     - placed, clock tree built
     - 0.642%
     - 0.789%
     - 
     - 
   * - q-r8, every clock buffer moved
     - placed, clock tree built
     - 0.643%
     - 0.530%
     - 
     - 
   * - q-r8, t-r9
     - routed
     - 1.099%
     - 0.843%
     - 1.749%
     - 1.536%
   * - q-r10, t-r10
     - routed
     - 0.724%
     - 0.618%
     - 1.398%
     - 1.316%

All figures are at 1.25 times the BIST load (``make ir-bist``); limits are 0.75% in the partition and 3% summed.
In q-r10 the worst VDD node is still memory_clock_buffer_722825, which timing repair resized and moved one row up after the clock stage, and the worst VSS node is a repair buffer beside a stack bank's halo.
Setup after the ECO stage fell from +13.9 ps to +3.9 ps at SS in the flow's own report, on a port path of ``rst_n``, and hold stayed at +10.4 ps at FF.
The top was rebuilt on the new partition views (t-r10, with one delay cell fewer on its register branch, and t-r11, which also keeps every port buffer, runs/README.rst), and its own drop reads 0.674% VDD and 0.698% VSS on both.
The maps of r11, q-r10 with t-r11 (``make ir-maps``, red at each level's share), are ir_quadrant_vdd_r11.png, ir_quadrant_vss_r11.png, ir_top_vdd_r11.png and ir_top_vss_r11.png; the spots at the record banks' corners of r8 remain, fainter, since the map's red stands at the 0.75% share and the worst pin at 0.724%.

Memory power at the workload
----------------------------

The statement of work gives the power of each SRAM for the drop analysis as an estimate (doc/plan.rst, Power).
Up to release 1.0, ``make ir-workload`` drew each memory at the power that the sign-off's power check simulates from the kit's memory Liberty, with the estimate added, as the sign-off's own ir check counts it.
That Liberty gives one fixed energy for each edge of every pin, whatever the slew, so a record bank drew 8.4 mW at the workload against 2.25 mW at 1.25 times the BIST load, where it runs the March test in every cycle.
The analysis now draws every memory at its estimate at both loads, and the cells keep their simulated power.
Both rows below use the layouts of q-r8 and t-r9 and the power tables of q-signoff-1.0 and t-signoff-1.0; run ir-w-est is ``make ir-workload`` at commit a0da31c.

.. list-table::
   :header-rows: 1

   * - Memory power
     - Run
     - Partition power
     - Partition VDD
     - Partition VSS
     - Top VDD
     - Top VSS
     - Sum VDD
     - Sum VSS
   * - Liberty and estimate
     - release 1.0
     - 195.1 mW
     - 1.809%
     - 0.809%
     - 0.924%
     - 1.094%
     - 2.733%
     - 1.903%
   * - estimate
     - ir-w-est
     - 62.8 mW
     - 0.814%
     - 0.809%
     - 0.637%
     - 0.590%
     - 1.451%
     - 1.400%
   * - estimate
     - r11 (q-r10, t-r11)
     - 62.8 mW
     - 0.499%
     - 0.397%
     - 0.683%
     - 0.595%
     - 1.182%
     - 0.992%

.. code-block:: text

   cgp_quadrant: workload load times 1, typical corner at 0.7 V, 62.8 mW, limit 0.60%
   OPEN cgp_quadrant VDD 0.814% (5.70 mV) at memory_clock_buffer_1422832/VDD on M1 (150.61, 165.51), 438505 pins, listed as ir_workload_cgp_quadrant
   OPEN cgp_quadrant VSS 0.809% (5.67 mV) at clkbuf_4_5__f_clk/VSS on M1 (36.07, 162.00), 438505 pins, listed as ir_workload_cgp_quadrant
   cgp_top: workload load times 1, typical corner at 0.7 V, 295.6 mW, limit 1.80%
   PASS sum VDD 1.451% (cgp_quadrant 0.814% + cgp_top 0.637%), limit 2.40%
   PASS sum VSS 1.400% (cgp_quadrant 0.809% + cgp_top 0.590%), limit 2.40%

The partition's peak moves from a record bank's supply pin to the memory clock buffers and clock leaf buffers, as at the BIST load, and stays over the 0.6% share, within the 0.96% that the layers support (doc/plan.rst, Power).
With the clock buffers beside the rails' via stacks (r11, the power tables of q-signoff-1.1 and t-signoff-1.1), the partition meets its 0.6% share at the workload on both rails.
With memories at their estimates, concurrent BIST at 109.2 mW a partition (times 1.25) is the heavier load inside a partition, and ``make ir-bist`` judges it.
The sign-off's ir check is unchanged and still adds each estimate to the Liberty power: runs q-ir-16d and t-ir-16d, with sign-off version 1.6d, read the same 0.746% VDD and 0.762% VSS in the partition and 3.99% VDD and 3.94% VSS at the top as the release run.

Record bank supply
------------------

After r10 the sign-off's ir check of the partition read 0.636% VDD (4.45 mV) at the supply pin of the record bank ``g_function_group[0].g_bank[1]`` against the 0.6% share, with each memory at its Liberty power and its estimate (run q-signoff-1.1).
That model charges a record bank 8.4 mW at the workload.
A record bank is 8.36 um wide, and the core's M5 straps, every 4.32 um for each rail, crossed that bank once for VDD (x = 139.32 um, 44 vias to its M4 rails and 8 up to M6) and twice for VSS, so the whole VDD current of the bank climbed one strap.
The floorplan now gives every record bank a grid of its own: M5 straps of both rails every 2.16 um within its outline, 0.4 um in from its edges, with vias down to its M4 rails and up to the M6 straps (flow/cgp_quadrant/floorplan.tcl).
The bank above has four VDD straps and three VSS straps, with 176 and 132 vias to its rails and 32 and 24 to M6.
The core's straps stop at the bank's outline, so the straps take no tracks from the rows.

Run q-grid-m took the change from the floorplan through routing and the ECO stage on the netlist of q-r10; q-r11 is the same flow at the commit that adopts it.

.. list-table::
   :header-rows: 1

   * - Partition, SS
     - q-r10
     - q-grid-m
   * - setup after the clock tree
     - +7.6 ps
     - +3.1 ps
   * - setup after repair on the global routes
     - -7.1 ps
     - +1.7 ps
   * - gcell edges over the adjusted capacity (above record banks)
     - 32 (4)
     - 25 (4)
   * - setup after detailed routing, extracted
     - +4.0 ps
     - +9.6 ps
   * - setup and hold after the ECO stage
     - +3.9 ps, +10.4 ps
     - +9.8 ps, +8.4 ps
   * - router violations
     - 0
     - 0
   * - sign-off ir, VDD (``--only power,ir``)
     - 0.636% at a record bank
     - 0.390% at a memory clock buffer
   * - sign-off ir, VSS
     - 0.543%
     - 0.347% at a record bank
   * - ``make ir-bist``, VDD and VSS
     - 0.724%, 0.618%
     - 0.629%, 0.563%

The sign-off figures of q-grid-m are run q-grid-m with the workload of release 1.1 and run q-r11-wl with the workload that nests past the frame cache, which read the same drop (195.2 and 195.6 mW).
The layer breakdown below is the project's analysis at the workload with each memory at its power in the sign-off's table plus its estimate (``IR_MACRO_POWER=table``, ``IR_LAYER_SHARES=1``), fed where the top's M7 straps cross the partition's M6 pins rather than over the whole of each pin as in the sign-off's check, so its drops stand higher than the sign-off's.
The shares leave out the banks' own M4 rails, so they add up to less than the drop.

.. list-table::
   :header-rows: 1

   * - Worst pin (layout)
     - Drop
     - M5
     - M6
     - Vias
   * - VDD, ``g_function_group[1].g_bank[0]`` (q-r10)
     - 12.67 mV
     - 7.00 mV
     - 1.20 mV
     - 2.97 mV
   * - VDD, ``g_function_group[0].g_bank[0]`` (q-grid-m)
     - 4.86 mV
     - 2.33 mV
     - 0.74 mV
     - 1.00 mV
   * - VSS, ``g_function_group[0].g_bank[0]`` (q-r10)
     - 4.63 mV
     - 1.63 mV
     - 1.17 mV
     - 1.37 mV
   * - VSS, ``g_site_bank[1]`` (q-grid-m)
     - 5.47 mV
     - 2.92 mV
     - 0.70 mV
     - 1.03 mV

With that feed the VSS drop rose at the site banks, where a mirrored bank has three VSS straps of its own and the core's VSS straps, which ran through the bank to M6 straps beyond it, now stop at its outline.
The sign-off's check, fed over the whole of each M6 pin, reads the worst VSS drop lower than before (0.347% against 0.543%).
The release layouts q-r12 and t-r13 add one clock repeater in the partition's ECO stage, which leaves these figures unchanged, and their maps at 1.25 times the BIST load (``make ir-maps``, red at each level's share) are ir_quadrant_vdd_r13.png, ir_quadrant_vss_r13.png, ir_top_vdd_r13.png and ir_top_vss_r13.png.

Open and unchecked
------------------

The sign-off's ir check of the top fails at 3.99% once the partitions draw their power (t-ir-power-2), where the project's analysis reads 0.92% VDD and 1.09% VSS; the two differ in where a partition's current enters the top's grid.
The top misses setup by 0.6 ps after the ECO stage (t-power-2), where r6 met it.
Neither DRC nor LVS has run on the new grids: the router's checker passed both levels, but the wide M8 and M9 straps, their via arrays and the denser M5 and M7 await the sign-off's drc check.
The top's analysis takes each partition's current at one node, so the M6 pins of a partition share one voltage at the top, and the partition's own run, fed at the M7 crossings with ideal voltage, carries the spread along them.
Current density, dynamic drop and the slow corner are not analysed.
