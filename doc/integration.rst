Reindeer-CGP integration notes
==============================

Reindeer-CGP is delivered to the chip as one hard macro, ``cgp_top``, of 456.624 x 429.84 um.
It contains four placements of the hardened partition ``cgp_quadrant`` (190.944 x 207.36 um each), eight ``fakeram_256x64`` lookup banks, and the top's own logic, with 104 memory macros in all.
The top routes signals on M1 to M7 and carries its supply on an M8 and M9 mesh, so the chip reaches it only at its pins and routes nothing over it.
The functional and register behaviour at the pins is specified in doc/interface.rst, and the implementation in doc/plan.rst.

Every figure below names the run that made it.
The release layouts are run q-r16 of the partition and run t-r20 of the top (runs/README.rst), and r20 names figures that both levels give together, such as flat timing.
The partition was built from commit f94ce57 (release 1.4) and the top from commit 735939d, and a clean checkout of release 1.5 (commit b44a2d6, which changes only the bench) rebuilds both levels to byte-identical DEFs, databases, netlists and SPEFs.
The design is not signed off, and the items still open are listed at the end.

Views
-----

``make handoff`` builds every view of both levels from the final layouts into ``build/handoff/cgp_quadrant`` and ``build/handoff/cgp_top``, and ``make handoff-quadrant`` or ``make handoff-top`` builds one level.
The targets depend on the final stage of the layout flow, so a clean checkout runs the whole flow first.
The views of r20 were built this way from the layouts of r20, and the pin tables, clock arrivals and chain figures below come from their files.

.. list-table::
   :header-rows: 1

   * - View
     - File in build/handoff/LEVEL
     - Made by
   * - layout
     - ``LEVEL.gds``
     - the final stage, with the partitions' layouts merged into the top's by scripts/gds_merge.py and the memories left as abstracts, since the kit ships no layout for them
   * - abstract
     - ``LEVEL.lef``
     - OpenROAD's ``write_abstract_lef -bloat_occupied_layers``, which makes every layer that the level uses one obstruction over the die with the pin shapes inside it, so a parent routes to the pins and over the level only on higher layers
   * - timing views
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model``, one corner a session, from the func constraints with extracted parasitics and propagated clocks, and with no driving cell on the clock ports (the partition's are the views that the top was built and signed off with)
   * - netlist
     - ``LEVEL.v``
     - the final netlist with scan chains, clock trees and repair cells, without tap and fill cells
   * - parasitics
     - ``LEVEL.spef``, and ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef`` as links to it
     - the final stage, whose one SPEF serves every corner, since the kit has one set of extraction rules
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``, ``LEVEL_mbist.sdc``
     - flow/common/handoff_sdc.tcl, which reads the mode's file in constraints/LEVEL on the routed level as sign-off reads it and writes it out with each port budget's reference register resolved
   * - scan chains
     - ``LEVEL_scan.json`` and ``LEVEL_scan.txt``, and ``cgp_top_scan_flat.json`` and ``.txt`` for the whole design
     - scripts/scan_definitions.py, traced through both final DEFs
   * - pins
     - ``LEVEL_pins.txt``
     - scripts/pin_summary.py on the level's final DEF
   * - clock figures
     - ``cgp_top_clocks.txt``
     - scripts/clock_figures.py on the flops' clock arrivals that flat timing of both levels writes at SS and FF in func (``make flat-timing``)

The timing views are written in func, where ``test_mode`` and ``scan_en`` are held at 0, so these two pins have no arcs in them, and the scan paths across the macro's edge are timed in shift by flat timing of both levels (``make flat-timing``) and not by the views.
A timing view also leaves out the path exceptions that pass through inner pins (the setup false path through the partitions' ``scan_in`` pins), so its checks are tighter than the level's own analysis.
The views hold the clock tree delay of each clock port, so the chip's tree must treat the clock ports of ``cgp_top`` as sinks with that latency.
The abstracts and timing views of the memories are the kit's.
Their timing views are typical only, and the constraints derate their delays and their setup and hold checks by 10%.
The slack of every path that starts or ends at a memory therefore rests on a typical view, and every worst-slack figure in these notes covers such paths, so each is an estimate.

Pins
----

Every signal pin of the top lies on the south or the north edge, on M5 and M7 in turn, in the spine between the partitions (x from 194.2 to 262.2 um).
The pins are placed at the floorplan.
The table is the output of scripts/pin_summary.py on the final DEF of t-r20, which ``make handoff`` writes as ``cgp_top_pins.txt``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, from west to east
     - Layers
     - x (um)
   * - south
     - ``trace0_valid``, ``trace0_ready``, ``trace0_data[0]`` to ``[159]``
     - M5, M7
     - 194.22 to 210.32
   * - south
     - link 1, in the same order
     - M5, M7
     - 210.92 to 227.02
   * - south
     - ``clk``, ``rst_n``, on the spine's centre line
     - M5
     - 228.16, 228.35
   * - south
     - links 2 and 3, in the same order
     - M5, M7
     - 229.36 to 262.16
   * - north
     - ``scan_in[i]`` and ``scan_out[i]`` in pairs, for i = 0 to 15 and then 32 to 47 west of ``test_mode`` (194.22 to 210.32), and for 16 to 31 and then 48 to 63 east of the TAP pins (245.92 to 262.03)
     - ``scan_in`` M5, ``scan_out`` M7
     - 194.22 to 262.03
   * - north
     - ``test_mode``, ``scan_en``
     - M5, M7
     - 210.59, 210.83
   * - north
     - ``aclk``, ``aresetn``, then the AXI4-Lite write address, write data, write response, read address and read data channels, each bus from bit 0
     - M5, M7
     - 211.12 to 244.11
   * - north
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - M5, M7
     - 244.38 to 245.65
   * - die
     - ``VDD`` and ``VSS``, 72 vertical M9 straps each, 2 um wide at a 6.25 um pitch, VDD centred from x = 4.81 um and VSS from x = 7.94 um
     - M9
     - 

The partition's 192 pins all lie on its east edge on M4 in the reference orientation (R0, as ``u_quadrant2``), with its supply on horizontal M6 straps 0.288 um wide at a 4.32 um pitch, VDD and VSS 2.16 um apart (``cgp_quadrant_pins.txt``, q-r16).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
     - Flops
   * - ``clk``
     - 0.8333 ns (1.2 GHz), 5 ns in scan shift
     - main clock
     - top and partitions
   * - ``aclk``
     - 1.6667 ns (600 MHz), 5 ns in scan shift
     - from the source of ``clk``, rising at the pin with every second rising edge of ``clk``
     - AXI4-Lite slave and bridge
   * - ``tck``
     - 20 ns (50 MHz)
     - asynchronous to both
     - TAP

``clk`` and ``aclk`` are timed together with no skew between their pins, and the bridge between them is a handshake without synchronizers, so the chip must deliver them phase aligned at the pins.
In scan shift both run at 5 ns in phase.
Every crossing between ``tck`` and ``clk`` passes a two-stage synchronizer or a request and acknowledge pair, bounded to one ``clk`` period.
A TAP BIST start is passed on at the rising edge of ``tck`` that leaves Update-DR, so ``tck`` may stop in Run-Test/Idle right after it.
The constraints assume a ``BUFx2_ASAP7_75t_L`` driving each input, the clock pins included.

The ``clk`` pin drives two branches from buffers beside it.
The partition branch is a trunk of three SLVT ``BUFx16f_ASAP7_75t_SL`` cells up the spine to the die's middle, where one more such cell drives each of a south pair (``u_quadrant0``, ``u_quadrant1``) and a north pair (``u_quadrant2``, ``u_quadrant3``), so that every partition clock pin sees the same wire and the same cells.
The register branch is a tree of its own over the top's flops and memories, from an SLVT ``BUFx16f_ASAP7_75t_SL`` root buffer.
Its root can be held back by a chain of ``BUFx12f_ASAP7_75t_L`` delay cells, whose length the clock stage sets from the partition's insertion so that the top's flops see the clock 30 to 80 ps before the partitions' mean, and whose last cell may take another size or threshold voltage (doc/plan.rst, Clocks and modes).
On t-r20 the chain has no cell, since the clock stage's estimate puts the partitions' means 49.5 to 56.7 ps after the top's without one.
After routing, the ECO stage swaps to their SLVT twins the gated branch, the clock gate and the gate's feeding buffer of every top flop later than 372 ps at SS, 37 cells on t-r20.
This leaves 147 top flops past 372 ps on t-r20, since their branches have no LVT cell left to swap.
``aclk`` is held back in the same way by ten ``BUFx12f_ASAP7_75t_L`` cells at its root, to keep its flops near the register branch of ``clk``.

Insertion is counted from the clock pin of ``cgp_top`` to the clock pin of each flop, midway between the early and late arrival, on flat timing of both levels with extracted parasitics (``make flat-timing check-clock-tree``).

.. list-table:: Insertion and skew, run r20 (flat timing in func)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - top ``clk`` flops
     - 335.4 to 374.5 ps
     - 216.8 to 250.8 ps
     - 380 ps
   * - partition flops
     - 378.5 to 423.1 ps
     - 254.5 to 290.6 ps
     - 640 ps
   * - ``aclk`` flops
     - 273.3 to 275.9 ps
     - 168.0 to 169.6 ps
     - 380 ps
   * - ``tck`` flops
     - 113.2 to 117.4 ps
     - 70.9 to 74.1 ps
     - 380 ps
   * - skew within the top's ``clk`` flops
     - 39.1 ps
     - 34.0 ps
     - 60 ps
   * - skew within a partition
     - 31.6 ps
     - 24.4 ps
     - 60 ps
   * - skew across levels
     - 87.7 ps
     - 73.9 ps
     - 120 ps
   * - partitions' mean after the top's mean
     - +39.0 to +51.9 ps
     - +35.8 to +47.7 ps
     - +30 to +80 ps, judged at SS

Every item of ``make check-clock-tree`` passes in func, shift, capture and mbist at SS, TT and FF on r20.
The top's latest flop (``g_link[0].u_ingress.g_entry[5].entry_site[5]``) lies at 374.5 ps at SS, 5.5 ps inside the limit.
The top's flops sit behind 201 clock gates, and the register tree spreads them over 39.1 ps at SS.
The south pair of partitions sees the clock about 11 ps after the north pair (means of 406.8 and 404.3 ps against 396.0 and 393.8 ps at SS), and the partitions' means lie 39.0 to 51.9 ps after the top's mean of 354.8 ps (``make check-clock-tree``).
``aclk`` reaches its flops about 80 ps at SS and 58 ps at FF before ``clk`` reaches the top's flops (means of 275.0 and 354.8 ps at SS).

The table below gives the arrival at the registers of each link.
The trace port registers of link q are the ``port_*`` and ``ready_register`` flops of ``g_link[q].u_ingress``, which take ``trace<q>_valid`` and ``trace<q>_data`` and drive ``trace<q>_ready``.
Its T4 registers are the ``event_*`` flops of ``g_link[q].u_egress``, which drive partition q, and its partition input registers are the queue and head registers of ``u_quadrant<q>/u_event_input``.
The trace ports' budgets count from the mean of the first column.

.. list-table:: Clock arrival at the registers of each link, ps, min, mean and max (scripts/clock_figures.py on flat timing in func, r20)
   :header-rows: 1

   * - Link
     - Trace port, SS
     - T4, SS
     - Partition input, SS
     - Trace port, FF
     - T4, FF
     - Partition input, FF
   * - 0
     - 343.4, 349.0, 370.0
     - 352.3, 358.2, 363.0
     - 395.4, 398.2, 413.1
     - 219.1, 223.8, 242.3
     - 225.3, 229.0, 239.6
     - 267.5, 270.1, 278.6
   * - 1
     - 341.8, 349.1, 369.9
     - 351.8, 355.1, 368.1
     - 392.9, 395.7, 410.6
     - 218.8, 224.7, 242.2
     - 227.4, 230.2, 240.6
     - 265.2, 267.8, 276.4
   * - 2
     - 342.7, 350.3, 373.2
     - 351.8, 355.8, 360.9
     - 384.6, 387.4, 402.3
     - 219.2, 224.8, 249.4
     - 224.9, 227.2, 230.1
     - 257.8, 260.4, 269.0
   * - 3
     - 345.0, 348.3, 367.9
     - 335.4, 339.8, 367.1
     - 382.4, 385.2, 400.1
     - 220.5, 223.8, 240.5
     - 219.9, 224.6, 239.9
     - 255.6, 258.3, 266.8

Resets
------

All three resets are active low, asserted asynchronously and released through a two-stage synchronizer in their own domain.
Each domain's clock must run while its reset is low for at least the minimum length, and a shorter reset leaves the domain undefined.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - After release
   * - ``rst_n``
     - ``clk``, the lookup, the four partitions and the control registers
     - 16 ``clk`` cycles
     - The partitions leave reset at the fifth ``clk`` edge after the pin rises, through the synchronizer, one register stage and two more stages across the spine. The lookup table is then zeroed for 256 cycles with busy set, and the engine stays frozen.
   * - ``aresetn``
     - ``aclk``, the AXI4-Lite slave and its half of the bridge
     - 8 ``aclk`` cycles
     - The first access may be presented in the next ``aclk`` cycle, and waits with ready low until the ``clk`` domain is out of reset.
   * - ``trst_n``
     - ``tck``, the TAP
     - 2 ``tck`` cycles
     - The controller leaves Test-Logic-Reset from the third rising edge of ``tck``.

The resets need no order, and each can be applied alone.
The AXI4-Lite slave takes the ``clk`` domain's reset state from ``rst_n`` through a two-stage synchronizer on ``clk`` without a clear, so it sees a fall two ``clk`` edges after the pin, at an edge, and an address handshake at the first or second ``aclk`` edge after the fall still completes with SLVERR (doc/interface.rst, Reset of ``clk`` alone).
The TAP's request flops clear as soon as ``trst_n`` is low, so the ``clk`` side reads them defined even before ``tck`` has run.
At power-up all three are held low with their clocks running for their minimum lengths and released in any order.
Software then loads the tables, clears the records and the stacks, and unfreezes the engine (doc/interface.rst, Commands, freeze and busy), and every ``trace<q>_ready`` is low until then.
In scan shift and capture, ``test_mode`` takes the resets from the pins around their synchronizers, and the tester must move them only while the clocks are stopped.
``test_mode`` itself may change only while ``rst_n``, ``aresetn`` and ``trst_n`` are all low (doc/interface.rst, Scan).
The bypass in each synchronizer is a plain sum of two products with no cover term, so it can pulse the reset if ``test_mode`` moves while the pin and the synchronizer both hold 1.

Supply
------

The top is fed from the chip's bump array, assumed to be one array at a 50 um pitch over the die with VDD and VSS bumps alternating, so each rail has every second site and the top's die holds 41 VDD and 40 VSS bumps.
Each bump lands on the M9 straps of its rail, the M8 and M9 mesh (6.25 um pitch for each rail) carries the supply to M7 straps, and these join each partition's M6 supply pins.
The supply is 0.7 V at TT, at which the currents below are given.

.. list-table:: Current in each rail, mA
   :header-rows: 1

   * - Load
     - Each partition
     - Top logic and lookup banks
     - Whole macro
     - Run
   * - workload, all links at full rate
     - 280.0 (195.98 mW)
     - 78.1 (54.7 mW)
     - 1,195.9 (837.1 mW, each partition at the 195.6 mW that the top's check takes)
     - q-signoff-1.5, t-signoff-1.5 (power check)
   * - concurrent BIST
     - 126.7 (88.7 mW)
     - 77.0 (53.9 mW)
     - 583.6 (408.5 mW)
     - r20 (``make ir-bist``, run at 1.25 times the load and scaled back)

The workload figures are the power checks' own: each memory's simulated power from the kit's Liberty, with the memory estimates of doc/plan.rst (Power) added.
Of each partition's 195.98 mW, the 24 memories draw 185.1 mW (132.3 mW simulated and 52.8 mW of estimates), and both parts are estimates.
The workload nests every core past the frame cache, so every stack bank spills and fills, but the kit's memory Liberty charges every clock edge whether or not the memory is accessed, so the memories' power is the same as with the shallow workload of release 1.1.
``make ir-workload`` takes each memory at its estimate alone, as the statement of work gives it for the drop analysis, which puts a partition at 63.7 mW (q-r16) and the top's own cells and lookup banks at 27.7 mW with the cell power of t-signoff-1.5 on t-r20.
The top's own cells draw 11.7 mW at the workload in t-signoff-1.5.
In both models concurrent BIST is the heavier load, and doc/plan.rst (Power) gives both loads in both.

The static drop is held to 3% of the supply on each rail at 1.25 times the heavier load, shared as 0.75% inside a partition and 2.25% from the bumps to the partitions' pins (0.6% and 1.8% at the load itself), since the two drops add.
``make ir-bist`` and ``make ir-workload`` feed the partition only where the top's M7 straps cross its M6 pins, as in the chip.

.. list-table:: Static drop, % of the supply
   :header-rows: 1

   * - Load and rail
     - Partition
     - Top
     - Sum
     - Run
   * - 1.25 times BIST, VDD
     - 0.675
     - 0.830
     - 1.504
     - r20 (``make ir-bist``)
   * - 1.25 times BIST, VSS
     - 0.535
     - 0.728
     - 1.263
     - r20 (``make ir-bist``)
   * - workload, VDD
     - 0.543
     - 0.594
     - 1.136
     - r20 (``make ir-workload``)
   * - workload, VSS
     - 0.545
     - 0.453
     - 0.998
     - r20 (``make ir-workload``)
   * - workload, VDD, sign-off's check
     - 0.435
     - 
     - 
     - q-signoff-1.5
   * - workload, VSS, sign-off's check
     - 0.383
     - 
     - 
     - q-signoff-1.5

Every share and both sums are met at both loads in the project's analysis on r20.
``make ir-workload`` reads the cell power that the sign-off's power check writes for each level (``build/signoff/LEVEL/power/instances.tsv``), so it runs after both whole sign-off runs.
At 1.25 times the BIST load the partition's peaks lie at memory clock buffers on both rails, since the clock stage moves every clock buffer to within about 1.1 um of a via stack of each rail (doc/plan.rst, Power).
The sign-off's own check of the partition adds each memory's estimate to its Liberty power, 8.4 mW for each record bank, and passes at 0.435% VDD and 0.383% VSS, since every record bank has M5 straps of its own every 2.16 um (doc/plan.rst, Power).

Timing views and constraints
----------------------------

Each mode is closed at SS (0.63 V, 100 C) and FF with 5% on-chip variation and 25 ps setup and 8 ps hold uncertainty, on extracted parasitics with propagated clocks.
The SDC of a mode is the file that sign-off reads for it (signoff/LEVEL.toml, one file a mode), and the hand-off copy is the same constraints written out on the routed level.
Flat timing of both levels passes every mode at all three corners on r20, with setup at 0.0 ps where lockup latches borrow and hold at +25.6 ps SS, +14.8 ps TT and +8.5 ps FF (``make flat-timing``). The top's flip-flops alone have +14.8 ps of setup slack at SS and +173.1 ps at FF in func.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - SDC
   * - func
     - 0
     - 0
     - ``clk`` 0.8333 ns, ``aclk`` 1.6667 ns, ``tck`` 20 ns
     - ``LEVEL_func.sdc``
   * - shift
     - 1
     - timed at the pin
     - ``clk`` and ``aclk`` 5 ns, ``tck`` 20 ns
     - ``LEVEL_shift.sdc``
   * - capture
     - 1
     - 0
     - as func
     - ``LEVEL_capture.sdc``
   * - mbist
     - 0
     - 0, BIST select 1 (its register held by case analysis)
     - as func
     - ``LEVEL_mbist.sdc``

The chip times the macro with ``cgp_top_slow.lib`` and ``cgp_top_fast.lib``, and uses the typical view for power and early floorplanning.
The views carry the arcs of func, so in shift and capture the chip holds ``scan_en``, ``scan_in``, ``scan_out`` and the resets to the budgets below, which the macro's own analysis of each mode meets.
A port budget counts from the mean clock arrival at the registers behind the port, which the written SDC gives as a ``-reference_pin`` at the register nearest that mean at both corners.

.. list-table:: Port budgets of ``cgp_top``
   :header-rows: 1

   * - Ports
     - Input delay, max and min
     - Output delay, max and min
     - Counted from
   * - ``trace*``
     - 330 ps, 0
     - 330 ps, 0
     - mean ``clk`` arrival at the link registers
   * - ``s_axil_*``
     - 750 ps, 0
     - 750 ps, 0
     - mean ``aclk`` arrival
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - 8 ns (40% of ``tck``), 0
     - 8 ns, 0
     - ``tck`` at the pin
   * - ``scan_en``, ``scan_in``, ``scan_out`` in shift
     - 2 ns (40% of 5 ns), 0
     - 2 ns, 0
     - ``clk`` at the pin
   * - ``scan_en``, ``scan_in``, ``scan_out`` in func, capture and mbist
     - 333.3 ps, 0
     - 333.3 ps, 0
     - mean ``clk`` arrival
   * - ``rst_n``, ``aresetn``, ``trst_n``
     - at most 833.3 ps in func and mbist, 2 ns in shift and capture, no hold check
     - 
     - the pin
   * - ``aresetn`` to the ``s_axil_*`` outputs
     - at most 1.6667 ns, since the bridge gates its ready and valid outputs with its reset
     - 
     - the pin

Inputs are driven by a ``BUFx2_ASAP7_75t_L`` and every output carries 10 fF.
Besides the budgets, the top's files for func, capture and mbist drop the setup check through the partitions' ``scan_in`` pins, where no register takes the chain with ``scan_en`` low, and bound the chain links from ``clk`` lockup latches into ``aclk`` flops to one ``clk`` period.
Every mode also bounds the ``tck`` crossings and the reset pins without a hold check, and doc/plan.rst (Timing exceptions) lists each exception with its reason.
The partition's own budgets are derived in doc/plan.rst (Partition port budgets) and held by its own sign-off run.

Scan
----

The design has 64 chains, which shift at 200 MHz (5 ns on ``clk`` and ``aclk``) with ``test_mode`` at 1 and ``scan_en`` at 1, and capture at speed with ``test_mode`` at 1 and ``scan_en`` at 0.
Chain i enters at ``scan_in[i]``, runs through chain i mod 16 of partition i/16, leaves the partition through its exit latch, and runs through a segment of top flops that ends beside the north pins at ``scan_out[i]``.
``cgp_top_scan_flat.txt`` lists the order of every chain by instance, and ``LEVEL_scan.txt`` each level's own part.

.. list-table:: Chains of run r20 (scripts/scan_definitions.py on both final DEFs)
   :header-rows: 1

   * - Figure
     - Value
   * - chains
     - 64, each from ``scan_in[i]`` to ``scan_out[i]``
   * - length
     - 848 to 850 scan flops (674 or 675 in the partition and 174 or 175 at the top), the longest 0.12% over the mean
   * - scan flops
     - 54,336, which are 10,796 in each partition and 11,152 at the top (11,058 on ``clk`` and 94 on ``aclk``)
   * - lockup latches
     - 129, which are 64 partition exit latches, 64 top entry latches and one where chain 47 returns from ``aclk`` flops to ``clk`` flops
   * - inverting chains
     - 38 of 64, since the scan flops shift through QN, and the JSON gives each chain's polarity

Every partition exit latch opens in the low phase of ``clk`` and feeds the top's entry latch of the same phase.
Chain 47 passes from its entry latch into all 94 ``aclk`` scan flops and back to ``clk`` flops through a latch on ``aclk``, and both clocks rise together in shift.
``test_mode`` is static for the whole test.
``scan_en`` is taken from the pin through a chain of ten ``HB4xp67_ASAP7_75t_L`` delay cells beside it (``scan_enable_delay*``), so that it changes after the clock has reached every scan flop of both levels.
The ten cells add 835.8 ps at SS, 562.2 ps at TT and 418.5 ps at FF on the latest ``scan_en`` path of flat timing in shift (r20), which flat timing reports in each shift session.
Each ``scan_in`` passes five such cells beside its pin (``scan_input_delay*``, 320 in all) for the same reason.
The tester can therefore drive ``scan_en`` and ``scan_in`` up to 2 ns after the rising edge of ``clk`` at the pin, and must strobe ``scan_out`` no earlier than 2 ns before the next rising edge.
The budgets that these ports leave at the partition's pins are derived in doc/plan.rst (Partition port budgets).

``scan_en`` reaches the SE pins and clock gate test enables of each level through a planned buffer tree, with leaves of at most 24 pins by region and branches of four (doc/plan.rst, Scan), and at the top the tree's root stands behind the delay cells.

.. list-table:: ``scan_en`` trees of runs q-r16 and t-r20
   :header-rows: 1

   * - Level
     - Pins driven
     - Root
     - Branches
     - Leaves
   * - ``cgp_quadrant``
     - 10,812
     - ``BUFx16f_ASAP7_75t_L``
     - 153 ``BUFx12f_ASAP7_75t_L``
     - 451 ``BUFx6f_ASAP7_75t_L``
   * - ``cgp_top``, the partitions' ``scan_en`` pins among them
     - 11,357
     - ``BUFx16f_ASAP7_75t_L`` and two repeaters
     - 160 ``BUFx12f_ASAP7_75t_L``
     - 474 ``BUFx6f_ASAP7_75t_L``

The worst slew at the partition's SE pins was 133 ps at SS in the sign-off's extraction of an earlier layout with the same tree (run q-sec-2); it was not read again on q-r16, whose sign-off slew check passes (q-signoff-1.5).
The TAP's flops are not on any chain.

BIST and TAP
------------

A BIST start runs March C- on all 104 macros at once, each partition by its own engine and the lookup banks by the top's.
It is started over AXI4-Lite (``COMMAND`` = 5) or from the TAP, and only while the engine is frozen and not busy.
The run took 2,573 ``clk`` cycles, 2.14 us at 1.2 GHz, in the BIST runs of the testbench on the routed netlists of r20 (``make netlist-bist``), against a limit of 10,000.
A stuck bit planted in one macro of each type is reported in ``BIST_RESULT`` and in exactly the planted bits of the fail maps, after a start over AXI4-Lite and again from the TAP (the testbench's ``+test=bist_fault`` run on the RTL, tb/README.rst).
At its end every macro holds zeros, so the tables, records and stacks must be loaded or cleared again.

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which is IDCODE after reset.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0b0001
     - 32 bits, 0x1C6F0001, with version 1, part 0xC6F0 and the manufacturer field zero, which the chip's integration must set
   * - BIST_START
     - 0b1000
     - 1 bit, Update-DR with 1 requests a start
   * - BIST_STATUS
     - 0b1001
     - 16 bits, with bit 0 done, bit 1 fail, bit 2 running, bit 3 last TAP start refused, bit 4 last TAP start granted and bits 9:5 as ``BIST_RESULT``
   * - BYPASS
     - 0b1111 and every other code
     - 1 bit

``tdo`` and ``tdo_en`` change on the falling edge of ``tck``, and ``tdo_en`` is high in Shift-IR and Shift-DR.
The fail map is read over AXI4-Lite after the run.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Bits and the macro that each names
   * - ``BIST_RESULT``
     - 0x00010
     - bit n partition n failed (n = 0 to 3), bit 4 a lookup bank failed
   * - ``BIST_MAP<n>``
     - 0x00014 + 4n
     - for ``u_quadrant<n>``, bit b (0 to 7) ``u_stack_unit.g_bank[b].u_ram.u_ram``, bit 8 + 3g + k ``u_record_unit.g_function_group[g].g_bank[k].u_bank.u_ram`` and bit 20 + s ``u_record_unit.g_site_bank[s].u_bank.u_ram``
   * - ``BIST_MAP_TOP``
     - 0x00024
     - bit b (0 to 7) ``u_lookup.g_bank[b].u_ram.u_ram``
   * - ``BIST_CYCLES``
     - 0x0000C
     - ``clk`` cycles of the last run, 16 bits, saturating
   * - ``STATUS``
     - 0x00004
     - bit 1 busy, bit 4 BIST done, bit 5 BIST fail

Open items
----------

These items of signoff/pending stand against the views above, each with the run that found it.

- The sign-off's ir check of the top reads 3.85% VDD (26.9 mV) at ``u_quadrant3`` and 3.95% VSS at ``u_quadrant0`` against 1.8% with each partition drawing 195.6 mW (t-signoff-1.5). The check draws each partition's current at the midpoint of each of its M6 pin straps (up to 5.1 mA in one M6 segment at x = 97.6 um), where the partition draws it along the straps over all its rows, so the item is held open against the check. ``make ir-workload``, which ties each partition to all of its pin shapes, reads 0.594% VDD and 0.453% VSS at the top (r20).
- The partition's mutant bar is open at 25 of 30 against 26 (q-signoff-1.5), and properties of the stack unit proven unbounded with ``CACHED_FRAMES`` at 4 hold all five survivors (tb/README.rst, Stack unit proofs). This changes no view.
- The top's levels check needs a passing whole sign-off run of the partition on the same GDS, which cannot come while the partition's mutant item is open.

Two items of t-signoff-r8 are closed on t-r9 (run t9b-check, runs/top_reset_and_ports.rst).
The raw ``rst_n`` and ``aresetn`` no longer reach the registers past their synchronizers in func and mbist, because the bypass of ``cgp_reset_sync`` is now built from two kept products, and ``test_mode`` at 0 cuts the one that carries the pin.
The top's route stage now buffers every input that meets logic at its pin and repairs the nets under case analysis with 10% of each slew limit in hand, which clears the four unbuffered inputs and the slew behind ``test_mode``.
