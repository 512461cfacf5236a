Reindeer-CGP integration notes
==============================

Reindeer-CGP is delivered to the chip as one hard macro, ``cgp_top``, of 456.624 x 429.84 um.
It contains four placements of the hardened partition ``cgp_quadrant`` (190.944 x 207.36 um each), eight ``fakeram_256x64`` lookup banks, and the top's own logic, with 104 memory macros in all.
The top routes signals on M1 to M7 and carries its supply on an M8 and M9 mesh, so the chip reaches it only at its pins and routes nothing over it.
The functional and register behaviour at the pins is specified in doc/interface.rst, and the implementation in doc/plan.rst.

Every figure below names the run that made it.
Runs q-r6 and t-r6 are the routed partition and top of the last full pass (runs/README.rst), and their figures come from the run records.
Figures named q-r5 and t-r5 were computed by the scripts named beside them on the layouts of that earlier pass, and must be refreshed from the release run.
The design is not signed off, and the items still open are listed at the end.

Views
-----

``make handoff`` builds every view of both levels from the final layouts into ``build/handoff/cgp_quadrant`` and ``build/handoff/cgp_top``, and ``make handoff-quadrant`` or ``make handoff-top`` builds one level.
The targets depend on the final stage of the layout flow, so a clean checkout runs the whole flow first.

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
A timing view also leaves out the path exceptions that end at inner pins (the setup false path into the scan inputs), so its checks are tighter than the level's own analysis.
The views hold the clock tree delay of each clock port, so the chip's tree must treat the clock ports of ``cgp_top`` as sinks with that latency.
The abstracts and timing views of the memories are the kit's.
Their timing views are typical only, and the constraints derate them by 10%.

Pins
----

Every signal pin of the top lies on the south or the north edge, on M5 and M7 in turn, in the spine between the partitions (x from 194.2 to 262.2 um).
The table is taken from ``cgp_top_pins.txt``, which was read from the final DEF of run t-r5, and the pins are placed at the floorplan.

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
     - ``VDD`` and ``VSS``, 18 vertical M9 straps each, 1.6 um wide at a 25 um pitch, VDD from x = 20.91 um and VSS from x = 8.41 um
     - M9
     - 

The partition's 192 pins all lie on its east edge on M4 in the reference orientation (R0, as ``u_quadrant2``), with its supply on horizontal M6 straps 0.288 um wide at a 4.32 um pitch, VDD and VSS 2.16 um apart (``cgp_quadrant_pins.txt``).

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
The constraints assume a ``BUFx2_ASAP7_75t_L`` driving each input, the clock pins included.

Insertion is counted from the clock pin of ``cgp_top`` to the clock pin of each flop, midway between the early and late arrival, on flat timing of both levels with extracted parasitics (``make flat-timing check-clock-tree``).

.. list-table:: Insertion and skew of ``clk``, run r6 (flat timing)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - top flops
     - 400 to 425 ps
     - 257 to 277 ps
     - 380 ps
   * - partition flops
     - 377 to 419 ps
     - 
     - 640 ps
   * - skew within the top
     - 25 ps
     - 
     - 60 ps
   * - skew within a partition
     - 33 ps
     - 
     - 60 ps
   * - skew across levels
     - 53 ps
     - 41 ps
     - 120 ps

The top's flops are late at SS, because the tree balances them to the partitions' flops (signoff/pending, ``clock_insertion_cgp_top_clk_slow``).
The table below gives the arrival at the registers of each link.
The trace port registers of link q are the ``port_*`` and ``ready_register`` flops of ``g_link[q].u_ingress``, which take ``trace<q>_valid`` and ``trace<q>_data`` and drive ``trace<q>_ready``.
Its T4 registers are the ``event_*`` flops of ``g_link[q].u_egress``, which drive partition q, and its partition input registers are the input buffer of ``u_quadrant<q>``.
The trace ports' budgets count from the mean of the first column.
Run t-r5 gave ``aclk`` 210 to 217 ps and ``tck`` 111 to 119 ps at SS, so ``aclk`` reaches its flops about 200 ps before ``clk`` reaches the top's.

.. list-table:: Clock arrival at the registers of each link, ps, min, mean and max (scripts/clock_figures.py, runs q-r5 and t-r5)
   :header-rows: 1

   * - Link
     - Trace port, SS
     - T4, SS
     - Partition input, SS
     - Trace port, FF
     - T4, FF
     - Partition input, FF
   * - 0
     - 415.5, 422.4, 437.3
     - 406.4, 416.0, 426.1
     - 390.3, 393.5, 424.6
     - 261.4, 267.9, 280.6
     - 253.3, 261.6, 272.2
     - 257.0, 259.9, 273.4
   * - 1
     - 415.9, 418.5, 427.8
     - 402.3, 412.7, 425.9
     - 389.1, 392.4, 423.5
     - 262.0, 264.5, 273.4
     - 249.3, 259.2, 271.4
     - 255.8, 258.7, 272.1
   * - 2
     - 403.7, 426.2, 437.6
     - 403.1, 411.3, 424.7
     - 393.2, 396.4, 427.5
     - 249.9, 270.0, 280.0
     - 249.9, 256.4, 270.4
     - 259.4, 262.3, 275.8
   * - 3
     - 414.8, 418.7, 430.4
     - 402.0, 413.1, 425.9
     - 392.4, 395.7, 426.8
     - 261.0, 264.1, 274.4
     - 248.9, 259.4, 271.3
     - 258.7, 261.6, 275.0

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
At power-up all three are held low with their clocks running for their minimum lengths and released in any order.
Software then loads the tables, clears the records and the stacks, and unfreezes the engine (doc/interface.rst, Commands, freeze and busy), and every ``trace<q>_ready`` is low until then.
In scan shift and capture, ``test_mode`` takes the resets from the pins around their synchronizers, and the tester must move them only while the clocks are stopped.

Supply
------

The top is fed from the chip's bump array, assumed to be one array at a 50 um pitch over the die with VDD and VSS bumps alternating, so each rail has every second site.
Each bump lands on the M9 straps of its rail, the M8 and M9 mesh (25 um pitch) carries the supply to M7 straps, and these join each partition's M6 supply pins.
The supply is 0.7 V at TT, at which the currents below are given.

.. list-table:: Current in each rail, mA
   :header-rows: 1

   * - Load
     - Each partition
     - Top logic and lookup banks
     - Whole macro
     - Run
   * - workload, all links at full rate
     - 278.7 (195.08 mW)
     - 101.5 (71.06 mW)
     - 1,216.3 (851.4 mW)
     - q-signoff-r6, t-signoff-r6 (power check)
   * - concurrent BIST
     - 125.2 (87.7 mW)
     - 69.5 (48.6 mW)
     - 570.5 (399.4 mW)
     - q-r5, t-r5 (``make ir-bist``, run at 1.25 times the load and scaled back)

The static drop is held to 3% of the supply on each rail at 1.25 times the heavier load, shared as 0.75% inside a partition and 2.25% from the bumps to the partitions' pins (0.6% and 1.8% at the load itself), since the two drops add.
In the partition the drop at the BIST load is the larger, 1.11% VDD at the load itself against 0.97% at the workload (r6), although the BIST draws less current, because sign-off feeds the partition over all of its M6 supply pins while ``make ir-bist`` feeds it only where the top's M7 straps cross them, as in the chip.

.. list-table:: Static drop, % of the supply
   :header-rows: 1

   * - Load and rail
     - Partition
     - Top
     - Sum
     - Run
   * - 1.25 times BIST, VDD
     - 1.385
     - 1.891
     - 3.276
     - r6 (``make ir-bist``)
   * - 1.25 times BIST, VSS
     - 0.800
     - 2.310
     - 3.110
     - r6 (``make ir-bist``)
   * - workload, VDD
     - 0.970
     - 
     - 
     - q-signoff-r6
   * - workload, VSS
     - 0.638
     - 
     - 
     - q-signoff-r6

The r6 drops at the top were computed with a separate 50 um array for each rail, the VSS array offset by (12.5, 25) um from the VDD array (scripts/bumps.py and signoff/cgp_top.toml), which has twice the bumps of the array assumed here.
They must be refreshed with the alternating array, and both sums stand above 3%.
The partition's peak lies at the memory clock buffers in the short rows between its record banks.

Timing views and constraints
----------------------------

Each mode is closed at SS (0.63 V, 100 C) and FF with 5% on-chip variation and 25 ps setup and 8 ps hold uncertainty, on extracted parasitics with propagated clocks.
The SDC of a mode is the file that sign-off reads for it (signoff/LEVEL.toml, one file a mode), and the hand-off copy is the same constraints written out on the routed level.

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
The partition's own budgets are derived in doc/plan.rst (Partition port budgets) and held by its own sign-off run.

Scan
----

The design has 64 chains, which shift at 200 MHz (5 ns on ``clk`` and ``aclk``) with ``test_mode`` at 1 and ``scan_en`` at 1, and capture at speed with ``test_mode`` at 1 and ``scan_en`` at 0.
Chain i enters at ``scan_in[i]``, runs through chain i mod 16 of partition i/16, leaves the partition through its exit latch, and runs through a segment of top flops that ends beside the north pins at ``scan_out[i]``.
``cgp_top_scan_flat.txt`` lists the order of every chain by instance, and ``LEVEL_scan.txt`` each level's own part.

.. list-table:: Chains of run r6 (``make scan-chains``), the same in t-r5 (``make handoff``)
   :header-rows: 1

   * - Figure
     - Value
   * - chains
     - 64, each from ``scan_in[i]`` to ``scan_out[i]``
   * - length
     - 860 to 862 scan flops (674 or 675 in the partition and 186 or 187 at the top)
   * - lockup latches
     - 129, which are 64 partition exit latches, 64 top entry latches and one where chain 62 changes from ``clk`` to ``aclk``
   * - inverting chains
     - 43 of 64 in t-r5, since the scan flops shift through QN, and the JSON gives each chain's polarity

Every partition exit latch opens in the low phase of ``clk`` and feeds the top's entry latch of the same phase, and the domain latch of chain 62 hands the chain from ``clk`` to ``aclk``, which rise together in shift.
``test_mode`` is static for the whole test.
``scan_en`` is taken from the pin through a chain of ten ``HB4xp67_ASAP7_75t_L`` delay cells beside it (``scan_enable_delay*``), about 300 ps at FF and 800 ps at SS by the estimate of doc/plan.rst, so that it changes after the clock has reached every scan flop of both levels.
The tester can therefore drive ``scan_en`` and ``scan_in`` up to 2 ns after the rising edge of ``clk`` at the pin, and must strobe ``scan_out`` no earlier than 2 ns before the next rising edge.
The TAP's flops are not on any chain.

BIST and TAP
------------

A BIST start runs March C- on all 104 macros at once, each partition by its own engine and the lookup banks by the top's.
It is started over AXI4-Lite (``COMMAND`` = 5) or from the TAP, and only while the engine is frozen and not busy.
The run took 2,573 ``clk`` cycles, 2.14 us at 1.2 GHz, in the BIST runs of the testbench on the routed netlists of r6 (``make netlist-bist``), against a limit of 10,000.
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

- The top's clock insertion at SS is 425 ps against 380 ps (r6 flat timing).
- The static drop at 1.25 times the BIST load is 1.385% VDD and 0.800% VSS in the partition against 0.75%, and 2.310% VSS at the top against 2.25% (r6). The partition's drop at the workload is 0.970% VDD and 0.638% VSS against 0.6% (q-signoff-r6).
- The slew at 18 scan-enable pins of the partition is 324 ps against 320 ps (q-signoff-r6).
- Two top ports, ``trace1_data[114]`` and ``trace3_valid``, lost their buffers in repair (t-signoff-r6).
- The top's GDS has 74 M4 spacing markers inside ``u_quadrant0``'s outline (t-signoff-r6).
- In func, capture and mbist the false path into the scan inputs also takes the bound off the chain links between ``clk`` and ``aclk`` flops (t-signoff-r6).
- The top's unread inputs and its reset crossings in shift and capture are listed with their reasons and not yet judged by a run.
- The mutant bar is open at both levels, which changes no view.

The clock arrival at the link registers and the BIST currents above come from q-r5 and t-r5, and the drop with the alternating bump array has not been computed, so these wait for the release run.
