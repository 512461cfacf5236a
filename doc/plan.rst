Reindeer-CGP implementation plan
================================

Reindeer-CGP is the call-graph profiling engine of a 64-core server processor.
It takes every call, return and exception of the 64 cores from four 160-bit trace links and keeps, for every function and call site, how often it ran and how many cycles it took, without sampling.
The design is implemented in ASAP7 at 1.2 GHz as a top level, ``cgp_top``, and one hardened partition, ``cgp_quadrant``, which is placed four times (``u_quadrant0`` to ``u_quadrant3``), one for each 16-core quadrant.
doc/interface.rst specifies the behaviour at the top's ports and registers; this document gives the structure that implements it, with its floorplan, clocking and budgets.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Function
   * - top
     - ``cgp_link_ingress`` (four)
     - port register, skid buffer and registered ready, reserved kinds, T1 hash and displacement
   * - top
     - ``cgp_lookup``
     - eight ``fakeram_256x64`` lookup banks, group entries, bank arbitration with same-slot merge, tag compare, table access and initialization
   * - top
     - ``cgp_link_egress`` (four)
     - T4 register at the partition's edge and the credit count of its input buffer
   * - top
     - ``cgp_control``
     - command and access arbiter, registers, freeze and busy, counters, BIST control and the top's March engine
   * - top
     - ``cgp_axil_bridge``
     - AXI4-Lite slave in the ``aclk`` domain and the bridge into ``clk``
   * - top
     - ``cgp_tap``
     - IEEE 1149.1 TAP in the ``tck`` domain and its crossing into ``clk``
   * - partition
     - ``cgp_event_input``
     - Q0 input buffer of eight events and its credits
   * - partition
     - ``cgp_stack_unit``
     - frame cache, stack store over eight ``fakeram_256x128`` banks, spill buffers, depth counters, duration, child-total accumulate and exclusive time
   * - partition
     - ``cgp_record_unit``
     - function and call-site records over sixteen ``fakeregfile_128x64`` banks, read-modify-write with forwarding, clear walk and record reads
   * - both
     - ``cgp_march_engine``
     - March C- over 256 addresses for the macros of one level

Every macro sits behind a wrapper (``cgp_stack_ram``, ``cgp_record_ram``, ``cgp_lookup_ram``) that holds its BIST multiplexer and a sticky compare of its read data.
Clock gates are instances of ``cgp_clock_gate`` and synchronizers of ``cgp_sync`` and ``cgp_reset_sync``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``aclk``
     - ``tck``
     - Held by case analysis
   * - func
     - 0.8333 ns
     - 1.6667 ns
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST select 0
   * - shift
     - 5 ns
     - 5 ns
     - 20 ns
     - ``test_mode`` 1; ``scan_en`` is timed
   * - capture
     - 0.8333 ns
     - 1.6667 ns
     - 20 ns
     - ``test_mode`` 1, ``scan_en`` 0
   * - mbist
     - 0.8333 ns
     - 1.6667 ns
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST select 1

``aclk`` is derived from the same source as ``clk`` at half its rate, and its rising edges coincide with every second rising edge of ``clk``.
The two are timed together, so the bridge between them is a handshake without synchronizers.
``tck`` is asynchronous to both; every crossing to or from it passes a two-stage synchronizer or a request and acknowledge pair.
Every mode closes at the slow (SS, 0.63 V, 100 C) and the fast corner, with 25 ps setup and 8 ps hold uncertainty and 5% on-chip variation, and 10% on the macros, whose views are typical only.

Clock insertion is at most 380 ps to the top's flops and 640 ps to the partitions' flops, with at most 60 ps of skew within a level and 120 ps across levels.
The cross-level skew binds harder than either cap, so the tree is built to these windows:

.. list-table::
   :header-rows: 1

   * - Segment
     - Window
   * - ``clk`` pin to each partition's clock pin
     - about 150 ps
   * - partition clock pin to partition flops
     - 230 to 290 ps
   * - ``clk`` pin to partition flops
     - 380 to 440 ps
   * - ``clk`` pin to top flops
     - 330 to 380 ps

The widest pair across levels is then a top flop at 330 ps and a partition flop at 440 ps, 110 ps apart.
Each partition's clock pin sits at the middle of its spine-facing edge, so its farthest flop is about 290 um of tree away.
Trunks run on double-width upper layers (M7 at the top, M5 and M6 in the partition) at about 0.5 ps per um.

Pipeline
--------

Cycle k runs from clock edge k-1 to edge k, and an event is accepted at the pins at edge 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Level
     - Work
   * - T0
     - 1
     - top
     - port register and skid buffer
   * - T1
     - 2
     - top
     - group hash, group entry, selected base hash XOR displacement
   * - T2
     - 3
     - top
     - bank arbitration with same-slot merge, SRAM address registered at edge 3
   * - T3
     - 4
     - top
     - SRAM read data, tag compare, ID
   * - T4
     - 5
     - top
     - register at the partition's edge, sent against a credit
   * - Q0
     - 6
     - partition
     - input buffer
   * - Q1
     - 7
     - partition
     - decode, read the top and parent frames, write a pushed frame and the new depth at edge 7
   * - Q2
     - 8
     - partition
     - duration
   * - Q3
     - 9
     - partition
     - child-total accumulate, record read address registered at edge 9
   * - Q4
     - 10
     - partition
     - record read data and forwarding
   * - Q5
     - 11
     - partition
     - record update, written at edge 11

A return whose parent frame is not cached waits one cycle in Q1 for the fill, so its last write is at edge 12.
No stage can be added without breaking the 12-cycle latency.
The stalls are: a lookup that loses bank arbitration waits in T2, which holds its link; T4 waits for a credit; Q1 waits for a parent frame.
Every other hazard is closed by a bypass: the push and depth are written at the end of Q1 for a return of the same core in the next cycle, the child total is forwarded into the accumulate and into the exclusive time, and record updates are forwarded from Q4, Q5 and the write landing at the read edge.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Each partition
     - Top
     - Total
     - Use
     - Size (um)
   * - ``fakeram_256x128``
     - 8
     - 0
     - 32
     - stack banks, cores 2k and 2k+1 in bank k
     - 16.72 x 84.0
   * - ``fakeregfile_128x64``
     - 16
     - 0
     - 64
     - 12 function record banks (four groups of three) and 4 call-site record banks
     - 8.36 x 33.6
   * - ``fakeram_256x64``
     - 0
     - 8
     - 8
     - lookup banks
     - 16.72 x 42.0

Function record f lies in group f mod 4, row f / 4, with bits 64j+63 to 64j in bank j of the group.
Call-site record s lies in bank s mod 4, row s / 4.
Stack frame i of core c lies in bank c / 2, row 128 (c mod 2) + i.
The project's own models of the three macros (tb/macros) replace the kit's, which OR each write into the old word.

Power
-----

The static drop limit is 3% at 1.25 times the heavier of two loads: all links at full rate over all banks, or concurrent BIST.
Drop scales with current, so at the workload's own power the limit is 3% / 1.25 = 2.4%.
It is shared as 0.6% inside a partition and 1.8% from the bumps to the partitions' pins, since the two drops add.
The SRAM power estimates for the analysis are 3.0 mW for ``fakeram_256x128``, 1.8 mW for ``fakeregfile_128x64`` and 2.0 mW for ``fakeram_256x64``.

Partition interface
-------------------

The top drives every partition input from a register and takes every partition output into a register, so each boundary path is one register-to-register transfer across the spine.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - main clock, pin at the middle of the spine-facing edge
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, synchronized and registered twice at the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls; ``scan_en`` is also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - the partition's segments of the 64 chains
   * - ``event_valid``, ``event_kind``, ``event_core``, ``event_stamp``, ``event_function``, ``event_site``
     - in
     - 1, 2, 4, 48, 9, 9
     - one event a cycle from the link's T4 register
   * - ``event_credit``
     - out
     - 1
     - one pulse each time an event leaves the eight-entry input buffer; the top starts with eight credits
   * - ``idle``
     - out
     - 1
     - no event, spill, fill or clear in progress
   * - ``record_clear``, ``stack_clear``
     - in
     - 1
     - command pulses, sent only while frozen and not busy
   * - ``clear_busy``
     - out
     - 1
     - a record clear walk or stack clear is running
   * - ``access_valid``, ``access_site``, ``access_id``, ``access_word``
     - in
     - 1, 1, 9, 3
     - read of one 32-bit word of a record, one at a time
   * - ``access_done``, ``access_data``
     - out
     - 1, 32
     - the word read, three cycles after the request
   * - ``bist_start``
     - in
     - 1
     - start of the partition's March test
   * - ``bist_busy``, ``bist_fail_map``
     - out
     - 1, 24
     - March test running, and the failing macros once it ends
   * - ``underflow_pulse``, ``overflow_pulse``, ``mismatch_pulse``
     - out
     - 1
     - counter increments for the top's registers
