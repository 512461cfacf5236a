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
Every mode closes at the slow (SS, 0.63 V, 100 C) and the fast corner, with 25 ps setup and 8 ps hold uncertainty and 5% on-chip variation, and 10% on the macros' delays and on their setup and hold checks, since their views are typical only; every slack figure that covers the macros' paths is therefore an estimate.

Clock insertion is at most 380 ps to the top's flops and 640 ps to the partitions' flops, with at most 60 ps of skew within a level and 120 ps across levels.
A partition's own tree takes 230 to 300 ps at SS from its clock pin to its flops, and its pin lies up to 360 um of wire from the ``clk`` pin, so a partition's flops cannot see the clock much before 400 ps.
The partition's tree builder holds the sinks of each leaf within 36 um of one another, since a leaf that reached 60 um left two flops 40 um from their buffer at 60.24 ps of clock slew at TT (q-r11), over the sign-off's 60 ps.
A tree that balances the top's flops to the partitions' therefore puts them over the 380 ps cap, so the tree is skewed on purpose, with the top's flops first:

.. list-table::
   :header-rows: 1

   * - Segment
     - Window at SS
   * - ``clk`` pin to each partition's clock pin
     - about 160 ps
   * - partition clock pin to partition flops
     - 230 to 300 ps
   * - ``clk`` pin to partition flops
     - 380 to 440 ps
   * - ``clk`` pin to top flops
     - at most 360 ps
   * - partition flops' mean after the top flops' mean
     - 30 to 80 ps

The ``clk`` pin drives two branches from buffers beside it.
The partition branch is a trunk of three buffers up the spine to the die's middle, where it splits into a south pair (``u_quadrant0``, ``u_quadrant1``) and a north pair (``u_quadrant2``, ``u_quadrant3``), each behind a buffer of its own, so that every partition pin sees the same wire and the same cells.
The trunk's midway repeater stands 12 um beside the spine's middle column, which the branch from the centre back down to the south pair takes, because sharing those tracks left the south pair 24 ps behind the north pair (run t-i4, 13 ps in t-i7).
The router can still take part of that branch onto M3 beside the lookup banks (52 um in t-r14, 17 ps between the pairs), which the estimate does not see.
The trunk's buffers are SLVT ``BUFx16f``, which brings the partitions about 24 ps earlier than LVT, so that the register branch needs one delay cell or none and the top's flops keep room under 380 ps.
The register branch is a tree of its own over the top's flops and the branches behind their clock gates, which the tree builder balances while the partitions' branch is off the clock net.
Its root is held back by a chain of delay cells so that the top's flops land 30 to 80 ps ahead of the partitions' mean rather than as early as their own tree allows.

The chain's length is set by the top's clock stage from the estimate at SS once the tree is built, with no hand setting.
The partition's slow views session writes its own insertion from the clock pin to its flops (earliest, mean and latest) at pin slews of 0 to 60 ps (``cgp_quadrant_clock.txt``), and each partition's flops are placed at the estimated arrival on its clock pin plus that insertion at the pin's slew.
``BUFx12f`` cells are added one at a time while the nearest partition's mean lies more than 62 ps after the top flops' mean or the skew across levels exceeds 115 ps, and a cell that takes the latest top flop past 366 ps is taken out again.
One cell moves the top's flops by about 16 ps, which is wider than the room that the window and the caps leave, so the last cell's size and threshold voltage are chosen as well: each buffer from ``BUFx2`` to ``BUFx24``, LVT and SLVT, is tried in its place and after it, and of the choices that meet every limit the one with the most room to the nearest limit is kept.
The stage fails unless every partition's mean then lies 40 to 78 ps after the top flops' mean, the latest top flop at or below 366 ps and the skew across levels at or below 115 ps.
These limits stand inside the plan's 30 to 80 ps, 380 ps and 120 ps by the estimate's error against the routed levels: over the gated tree (runs t-i4, t-i7 and t-i8, runs/top_clock_gates.rst) the routed latest top flop came 13 to 16 ps after the estimate, the nearest partition's gap 8 to 13 ps short of it, the farthest within 1 ps of it once the trunk's repeater stood aside (t-i7, t-i8), and the skew across levels 3 to 4 ps over it.
The register tree's own root buffer at the pin is an SLVT ``BUFx16f``, and its leaves span at most 36 um, as in the partition.
Its cells are ``BUFx12f``, ``BUFx16f`` and ``BUFx24``, without the partition's weaker ``BUFx12``: on the netlist of the TAP's mend the builder set a ``BUFx12`` at the top of the tree, driving twelve loads over 170 um, and its slow edge made the control's gated branch about 50 ps late at FF, which cost 7,000 ps of hold misses on the global routes and a setup miss past the route stage's gate (t-r19, runs/release_1.5.rst).

The estimate reads the latest top flops, two buffer levels below the gates of the widest groups, 13 to 22 ps early, so the top's ECO stage takes the routed tree in hand.
Every top flop later than 372 ps at SS on the routed parasitics gets the SLVT twin of the cells of its gated branch, of its clock gate and of the buffer that feeds the gate, or of its leaf buffer where it has no gate, for up to three rounds.
A twin has the same pins, so the routes stay as they are, and hold repair follows in the same stage.
The tail's removal lowers the top's mean by up to 7 ps, which the farther pair's window must leave room for (t-m1b: +83.0 ps with the trunk in LVT).
The stage's choice and every trial are in ``reports/register_branch.rpt`` of the top's layout.
The table gives the hand-set chains of the earlier releases and the rule's choices.

.. list-table::
   :header-rows: 1

   * - Partition views
     - Delay cells (run)
     - Top flops at SS
     - Partitions' means after the top's
   * - q-r10
     - 6 (t-r10a)
     - up to 385.1 ps
     - 
   * - q-r10
     - 5 (t-r10, t-r11)
     - 350.5 to 372.1 ps
     - +50.5 to +70.2 ps
   * - q-r11
     - 5 (t-r12a)
     - 331.7 to 353.9 ps
     - +73.8 to +84.0 ps
   * - q-r11
     - 6 (t-r12)
     - 351.5 to 378.6 ps
     - +51.7 to +63.4 ps
   * - q-r12
     - 6 (t-r13a)
     - up to 398.1 ps
     - +29.5 to +43.4 ps
   * - q-r12
     - 5 (t-r13b)
     - 365.2 to 387.6 ps
     - +39.8 to +49.4 ps
   * - q-r12
     - 4 (t-r13)
     - 344.6 to 366.6 ps
     - +58.6 to +70.8 ps
   * - q-r12
     - 4 by the rule (t-k2)
     - 344.6 to 366.6 ps
     - +58.6 to +70.8 ps
   * - q-r13, gated top
     - 1, an SLVT ``BUFx6f`` by the rule (t-r14)
     - 352.5 to 384.1 ps
     - +55.8 to +76.0 ps
   * - q-r13, gated top, SLVT trunk, ECO swap of late branches
     - 0 by the rule (t-m3, t-r15)
     - 338.5 to 371.8 ps
     - +42.7 to +56.9 ps
   * - q-r16, the same top flow
     - 1, an SLVT ``BUFx12f`` by the rule (t-r18)
     - 330.5 to 364.0 ps
     - +38.3 to +60.6 ps
   * - q-r16, the top's tree without ``BUFx12``
     - 0 by the rule (t-r20)
     - 335.4 to 374.5 ps
     - +39.0 to +51.9 ps

Both branches run on the clock layers, and their upper nets get the tree's double-width, double-spacing rule.
The memories' clock pins hang on leaf buffers of the register tree, each stack bank of the partition one buffer lower, since the paths into the stack banks bind at SS and those that they launch have about 35 ps in hand; the port budgets of the partition assume the top's flops 30 to 80 ps ahead of the partition's mean.
The order, insertion and skew are checked on both routed levels together, in every mode at SS and FF (``make check-clock-tree``), and the order window is judged at SS.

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

Stack unit
----------

``cgp_stack_unit`` keeps the shadow call stacks of the 16 cores of a partition.
It takes the head of the input buffer in Q1, pushes and pops frames, computes the duration and exclusive time of every popped frame, and adds the duration into the parent's child total.
The unit has one parameter, ``CACHED_FRAMES`` (1 to 5, planned 4), the number of frames of each core held in flip-flops.

Frames
~~~~~~

A frame has 115 bits and is stored in the low bits of a 128-bit stack bank row, with the upper 13 bits zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - function ID
   * - 17:9
     - call-site ID
   * - 65:18
     - entry stamp
   * - 113:66
     - child total
   * - 114
     - exception flag (1 for a frame pushed by an exception entry)

Each core has a depth (0 to 128), an overflow depth (0 to 65,535) and a cached count (0 to ``CACHED_FRAMES``).
Frame i of core c (frame 0 is the bottom of the stack) lives in stack bank c/2 at row (c mod 2) x 128 + i.

Frame cache
~~~~~~~~~~~

The cache of a core is a shift register.
Slot 0 holds the top frame, slot 1 its parent, and slot k the frame k places below the top, so that Q1 reads the top and parent of the event's core through one 16:1 multiplexer.
A push shifts every slot down by one and writes the new frame into slot 0; a pop shifts every slot up by one.
The cached frames are always the top ``count`` frames of the stack, and the top frame is always cached (count is at least 1 whenever the depth is nonzero).

A push into a full cache spills the bottom slot into the spill buffer of the core's bank.
After a pop, the frame just below the cached frames is refilled from the bank in the background, until the count equals the smaller of the depth and ``CACHED_FRAMES``.

The frame registers of a core are clocked through their own clock gate, enabled in a cycle with a push, pop, fill landing or child total write of that core.

Spill buffer and bank port
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stack bank has a one-frame spill buffer and a single read/write port.
The port serves, in this order:

#. the fill of the parent of a return that waits in Q1,
#. the drain of the spill buffer into the bank,
#. a background refill, even-numbered core first.

A fill whose frame is in the spill buffer is served from the buffer (read bypass) and does not use the port.
A fill issued in one cycle lands in the next: the frame is written into the slot just below the cached frames at the clock edge that ends that cycle, after the push or pop of that edge.
If that push has filled the cache the landing is dropped and the frame stays where it was.
A landing taken from the spill buffer releases the buffer entry at the same edge.
Only one fill of a core is in flight at a time.

A push that must spill proceeds when the buffer is empty, is draining in the same cycle, or is being taken back by a landing of the other core.
Otherwise it waits in Q1.

With ``CACHED_FRAMES`` at 1, the drain also waits while Q3 computes a child total for the buffered frame, so that the bank never receives a frame with an update pending.

Event processing in Q1
~~~~~~~~~~~~~~~~~~~~~~

Q1 decides the event and writes the new depth, overflow depth and frames at the end of the cycle, so that an event of the same core in the next cycle sees them.

.. list-table::
   :header-rows: 1

   * - Event and state
     - Action in Q1
   * - push, overflow depth nonzero or depth 128
     - overflow depth + 1 (saturating), ``overflow_pulse`` in the next cycle
   * - push
     - new frame into slot 0, depth + 1, a spill if the cache was full
   * - pop, overflow depth nonzero
     - overflow depth - 1, nothing else
   * - pop, depth 0
     - ``underflow_pulse`` in the next cycle
   * - pop, depth 1
     - pops the top frame, no parent
   * - pop, parent cached or landing in this cycle
     - pops the top frame, reads the parent's child total
   * - pop, parent neither cached nor landing
     - waits one cycle, the parent's fill goes first at the port

``mismatch_pulse`` is given in the cycle after a pop whose frame flag differs from bit 1 of the event kind.
A pop with a frame goes on to Q2.

Return pipeline
~~~~~~~~~~~~~~~

Q2 subtracts the entry stamp from the event stamp (modulo 2\ :sup:`48`).
Q3 adds the duration to the parent's child total, saturating at 2\ :sup:`48` - 1, and subtracts the popped frame's child total from the duration, clamped at zero.
The sum goes into a write-back register, and in the next cycle it is written into the parent's frame wherever the parent is then: a cache slot, or the spill buffer (including a buffer entry that drains or returns to the cache in that cycle).
The write-back tracks the parent's position below the top of stack through the pushes and pops of the cycles in between, and it is dropped when the parent has been popped meanwhile.

Until it is written, the new child total is forwarded from the write-back register to the three places where a later return can hold a stale copy:

- the Q1 read of the top and parent frames,
- the popped frame and parent child totals as they move from Q2 to Q3,
- the popped frame's child total in Q3.

A parent cannot be owed by the return just ahead, since a push must come between two returns with the same parent, so the parent needs no forwarding in Q3.

.. list-table::
   :header-rows: 1

   * - Output
     - Cycle
   * - ``event_ready``
     - Q1, combinational from the head event and registers
   * - ``update_valid``, ``update_function``, ``update_site``
     - Q3, from registers
   * - ``update_duration``, ``update_exclusive``
     - Q4, registered
   * - ``underflow_pulse``, ``overflow_pulse``, ``mismatch_pulse``
     - Q2, registered
   * - ``stack_idle``
     - combinational from registers: Q2, Q3 and the write-back empty, no spill buffer entry, no fill in flight and no refill outstanding

``stack_clear`` empties every stack within one cycle (depth, overflow depth and cached count to zero).
It is only given while the unit is idle.

Throughput
~~~~~~~~~~

The unit takes one event a cycle except in these cases:

- a return whose parent is neither cached nor landing waits one cycle,
- a push that must spill waits while the spill buffer of its bank is held for an accumulate, or lends its frame to a landing that will not take it.

With ``CACHED_FRAMES`` at 1 every return of a stack deeper than one frame waits for its parent, and a call after a return can wait once more for the held drain.
The unit testbench saw no push waiting with ``CACHED_FRAMES`` at 2 and 4 in 200,000 random events.

Model checking
~~~~~~~~~~~~~~

The protocol was checked in Murphi before the RTL was written (``model/murphi``), with two cores sharing one bank, ``CACHED_FRAMES`` at 2 and 1, and a stack of 3 frames (and 4 frames in one run).
A message model checks ownership, data, order and that everything can settle, with any order of messages.
A cycle model of Q1 to Q3 with every table checks the same properties, that no event waits more than one cycle, and that the unit drains within 6 cycles once events stop.

The models led to these rules, each from a counterexample:

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Rule
   * - A core pushes three frames and pops one, and the fill of the spilled frame reads the bank before the spill has reached the buffer.
     - A spill enters the buffer at the edge of its push, and fills are issued from registers, so no fill overtakes a spill.
   * - A frame returned from the spill buffer is spilled again while the buffer still holds the first copy, and the frame has two owners.
     - The buffer entry is released at the edge where its landing is accepted, and stays when the landing is dropped.
   * - A second fill of a core is served from the buffer before the first landing has been decided.
     - One fill of a core is in flight at a time, and no fill is issued for a core whose landing is in progress.
   * - With one cached frame both cores reach depth 3 and no return can proceed, since the cache is never short of frames and no refill starts.
     - A return whose parent is missing requests the fill itself, ahead of every other use of the port.
   * - Both cores wait for fills behind their own spills, the spills wait for the buffer, and the buffer waits behind the fills.
     - Only a fill that uses the port in the cycle holds the drain back, and a push that cannot spill waits in Q1 instead of leaving its frame in flight.
   * - Two calls and a return on one core with one cached frame, when the drain goes ahead of the return's fill: the return waits two cycles.
     - The fill of a waiting return goes first at the port.

In the unit testbench the RTL showed two further faults, both fixed: slot 4 took write-backs meant for slot 0 at ``CACHED_FRAMES`` 5 (a 2-bit cast of the slot number), and with background refills ahead of drains a call could wait behind a refill of the other core, which led to the port order above.

Test cases
~~~~~~~~~~

Each counterexample is a case for the partition and top testbenches:

#. Two calls and a return on one core at ``CACHED_FRAMES`` 1: the parent comes from the spill buffer and the return waits exactly one cycle.
#. Three calls, a return and a second return on core 4, with calls of core 5 in between: the fill of a just-spilled frame returns the spilled frame.
#. A return followed by calls on the same core in the next cycles at ``CACHED_FRAMES`` 1 and 2: the child total lands in the spill buffer and reaches the bank.
#. Returns on one core in consecutive cycles, and return, call, return: the popped frame and the parent get the forwarded child totals.
#. Calls on core 4 that spill in every cycle while core 5 returns: the return's fill goes first, and no call waits at ``CACHED_FRAMES`` 2 or more.
#. Both cores of a bank at the stack limit with one cached frame, then returns on both: no deadlock.
#. A return, then a call on the same core while its refill lands: the landing is dropped and the frame is fetched again.
#. 135 calls and 140 returns on one core: overflow depth, then underflow.
#. A stack clear after traffic leaves every core empty.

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

Size
----

A level's size follows from its registers, which the RTL's widths and depths fix, from the cells that synthesis builds around each register, and from the cells that the layout adds.
The figures below are those of release 1.2 (commit 3077cf7, layouts q-r12 and t-r13), broken down in runs/cell_breakdown.rst, and the top's as changed for release 1.3 at the end.
Cells are standard cells, without macros, taps, end caps and fill.

Registers
~~~~~~~~~

.. list-table:: Top
   :header-rows: 1

   * - Unit
     - Registers
     - Made of
   * - ``cgp_link_ingress`` (each of four)
     - 2,196
     - event queue of 8 entries of 190 bits (stamp, target and return 3 x 48, function and call-site slots 2 x 11, function and call-site IDs 2 x 9, core 4, kind 2) with its done flags and count, 1,532; port register 164; hash register with the base hashes of both keys (2 x 4 x 11), 239; lookup request with the two 48-bit tags, 246; queue indices and flags 15
   * - ``cgp_lookup``
     - 1,906
     - group entries 128 x 13 = 1,664; table access 161; arbitration and results 48; initialization 9; bank wrappers 8 x 3 = 24
   * - ``cgp_link_egress`` (each of four)
     - 77
     - T4 event register 73 and credit count 4
   * - ``cgp_control``
     - 781
     - event counters 4 x 4 x 32 = 512; March engine 21; data of register reads, table writes and BIST 192; control 56
   * - ``cgp_axil_bridge``
     - 135
     - read and write data 3 x 32; address 18; state and write turn 17; reset and running synchronizers 4
   * - ``cgp_tap``
     - 102
     - data register and status word 64; instruction register and state 12; synchronizers 14; handshakes and ``tdo`` 12
   * - top's own logic
     - 10
     - reset distribution
   * - total
     - 12,025
     - 

.. list-table:: Partition
   :header-rows: 1

   * - Unit
     - Registers
     - Made of
   * - ``cgp_event_input``
     - 587
     - queue of 7 events of 72 bits, 504; head register 73; pointers and count 9; credit 1
   * - ``cgp_stack_unit``
     - 9,381
     - frame cache 16 x ``CACHED_FRAMES`` x 115 = 7,360; spill buffers 8 x 124 = 992; fills 8 x 3 = 24; depth, overflow depth and cached count 16 x 27 = 432; Q2, Q3 and write registers 549; bank wrappers 8 x 3 = 24
   * - ``cgp_record_unit``
     - 772
     - Q4 and Q5 registers with the records read (192-bit function, 64-bit call site), 393; forwarding copy of the last write 275; record access 48; clear walk 8; bank wrappers 16 x 3 = 48
   * - ``cgp_march_engine``
     - 21
     - 
   * - partition's own logic
     - 35
     - BIST fail map 24; status and clear 11
   * - total
     - 10,796
     - 

The ingress units' event queues hold half of the top's registers (6,128) and the frame cache two thirds of the partition's (7,360).
Each level of ``CACHED_FRAMES`` adds 16 x 115 = 1,840 registers to a partition.

Cells per register
~~~~~~~~~~~~~~~~~~

Synthesis builds 4.11 cells a register at the top and 5.31 in the partition.
Most registers load under an enable and take an enable multiplexer.
An array that is read at a run-time index takes a read multiplexer, which in this design has about as many cells as the array has bits: 1,614 to 1,749 in an ingress unit, whose queue holds 1,520 bits, and 9,212 in the stack unit, whose cache and spill buffers hold 8,280.

.. list-table::
   :header-rows: 1

   * - Kind
     - Top, cells a register
     - Partition, cells a register
   * - flip-flops
     - 1.00
     - 1.00
   * - enable multiplexers
     - 0.95
     - 0.86
   * - read multiplexers
     - 0.81
     - 0.88
   * - hash logic
     - 0.19
     - 0.01
   * - compare and arithmetic
     - 0.17
     - 0.05
   * - buffers and inverters
     - 0.33
     - 0.57
   * - other logic
     - 0.66
     - 1.94
   * - total
     - 4.11 (49,415 cells)
     - 5.31 (57,362 cells)

The partition's other logic is mainly the frame cache's data multiplexers, since every slot bit loads from the new frame, either neighbouring slot or the landing frame.
One level of ``CACHED_FRAMES`` costs about 10,000 synthesized cells (runs/cached_frames.rst), 5.4 a register.
The register rules of synthesis (registers kept under their names, with their equal and constant twins) add 4,328 cells to the partition, 8.2% of what it needs without them, and none to the top.

Growth to the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cells
     - Top
     - Partition
   * - synthesized
     - 49,415
     - 57,362
   * - synthesized cells removed by repair and the scan stitch
     - -97
     - -1,311
   * - repair buffers
     - 6,189
     - 12,612
   * - hold buffers
     - 2,563
     - 7,746
   * - scan (lockup latches, ``scan_en`` tree, delay cells)
     - 1,063
     - 621
   * - port buffers
     - 466
     - 170
   * - clock tree and delay chains
     - 252
     - 394
   * - tie cells and ECO cells
     - 13
     - 1,026
   * - routed
     - 59,864 (1.21 times synthesized)
     - 78,620 (1.37 times synthesized)

The partition grows more because its repair and hold buffering are heavier (20,358 cells against 8,752) and its record banks take 1,023 tie cells on their constant pins.
Taps and end caps add 6,256 cells at the top and 6,743 in the partition, and fill completes the rows.

Estimate
~~~~~~~~

A level's routed size is its registers times its cells a register times its growth: 12,025 x 4.11 x 1.21 gives about 59,800 at the top (59,864 routed) and 10,796 x 5.31 x 1.37 about 78,500 in the partition (78,620).
The sign-off's size check takes 60,000 and 130,000 as the planned sizes of the top and the partition, twice the estimates of 30,000 and 65,000, and allows 1.5 times these in the synthesized netlist without buffers and ties, where the two levels hold 49,317 and 57,069 cells.

Top from release 1.3
~~~~~~~~~~~~~~~~~~~~

The top's registers are now written through clock gates in groups of nine or more wherever their data does not change at the clock edge (RTL freeze, below), and the request and tag registers that copied a queue entry's addresses are gone.
Its 11,257 registers take 201 clock gates and 1,979 enable multiplexers, most of them in the port registers, the entries' result fields and the counters' increments, and the synthesized top holds 38,339 cells, 3.41 a register.
The rest is fixed by the architecture: the read multiplexers (10,100 cells) serve the eight 64-entry reads of the group entries in every cycle, the two reads of each event queue and the lookup's reads of the banks and group entries, and the hash trees and compares (4,127) are one set for each link.
The layout of release 1.3 grew the top by 64% to 62,706 cells (t-r14), against 21% in release 1.2, because hold repair added 16,120 buffers where it had added 2,563.
Most of them stood on scan links between gated branches of the tree, which the stitch had ordered by place alone.
With the chains walking each gate's flops together (Scan, below) hold repair adds 6,666 buffers, and the top holds 53,441 cells in all (t-m3 and the release layout t-r15), 39% over its synthesized count.
Release 1.4 adds the bridge's write turn (11,258 registers, 38,344 synthesized cells) and synthesizes the partition at high effort (52,903 cells); the routed levels hold 74,134 cells a partition (q-r16) and 51,783 at the top (t-r18), on the outline of the RTL freeze.
Release 1.5 takes three registers out of the TAP (11,255 registers, 38,379 synthesized cells), and the routed top holds 50,845 cells (t-r20).

.. list-table:: Top, synthesized cells of release 1.3 by unit
   :header-rows: 1

   * - Unit
     - Registers
     - Cells
   * - ``cgp_link_ingress`` (each of four)
     - 2,004
     - 6,495 to 6,538
   * - ``cgp_lookup``
     - 1,906
     - 5,884
   * - ``cgp_link_egress`` (each of four)
     - 77
     - 548 to 550
   * - ``cgp_control``
     - 781
     - 3,441
   * - ``cgp_axil_bridge``
     - 134
     - 358
   * - ``cgp_tap``
     - 102
     - 318
   * - top's own logic
     - 10
     - 84
   * - total
     - 11,257
     - 38,339


Floorplan
---------

The partition's outline follows from 63% utilization of its synthesized netlist, with every flop counted at the size of its scan twin, and a height-to-width ratio of 1.08.
For the RTL at commit 1883ff6 (run q-place-2 in runs/README.rst):

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - standard-cell area, scan flops counted
     - 7,927.0 um2
   * - macro area, 8 x 16.72 x 84.0 + 16 x 8.36 x 33.6
     - 15,730.2 um2
   * - core area, (7,927.0 + 15,730.2) / 0.63
     - 37,551 um2
   * - core
     - 186.62 x 203.04 um
   * - die, with a 2.16 um margin
     - 190.94 x 207.36 um

The eight stack banks stand in two rows of four on the side away from the pins, mirrored in pairs so that each 19 um channel has the pin edges of four banks facing it.
The sixteen record banks stand in back-to-back pairs north and south of the return unit near the pins, and the frame cache fills the middle.
Macros keep a 1.08 um halo and are placed only in R0, MY, MX or R180 on a 0.432 x 2.16 um grid, on which the rows, sites and M4 pin tracks meet.
The record banks in R0 stand five sites (0.27 um) west of that grid, so that their pins lie between M5 tracks as the mirrored banks' pins do; with the pins on a track the router stacked the via access of neighbouring pins on one M5 track and left 2,858 spacing violations.
Every pin is on the east edge in the reference orientation (P2), on M4: event pins at the south end, the clock at the middle, scan pins above it.

The top places the partition four times around a central spine: P0 south-west (MX), P1 south-east (R180), P2 north-west (R0) and P3 north-east (MY), so every partition's pins face the spine and its event pins the die's centre.
The spine is 70.4 um wide and the channels between the partitions of a column are 9.72 um.
The lookup column takes 17 um of the spine's width over 345 um of its height; with a 50 um spine the top's logic beside it left global routing 48% over the tracks there and the top did not route.
The eight lookup banks stand in one column centred on the die, the ingress at the spine's south end behind the trace pins, and the AXI4-Lite slave, bridge, control, BIST control and TAP at the north end beside their pins.
Trace pins are on the south edge in link order from west to east on M5 and M7, with ``clk`` and ``rst_n`` on the spine's centre line; AXI4-Lite, TAP and scan pins are on the north edge.
The die is 456.62 x 429.84 um, wider than the plan's 425 um square by the partitions' final outline and the wider spine.

The partition routes on M1 to M6 with its supply pins on M6 (M1 and M2 rails, M5 and M6 straps).
The top routes signals on M1 to M7; M7 straps join the partitions' M6 pins, and an M8 and M9 mesh carries the supply from the bumps (Power, below).

RTL freeze
----------

The RTL is frozen at commit 61b5430.
The partition's outline above is final, with a die of 190.944 x 207.36 um (39,594 um2) whose core of 186.624 x 203.04 um the partition's setup fixes (``core_size``), since a netlist of another area would otherwise change it (the high-effort netlist of release 1.4 fills 61.8% of it), and the top's die, set from four partitions, the 70.4 um spine and the 9.72 um channels, is 456.624 x 429.84 um (196,275 um2).
Later RTL changes need a reason from a report, a review finding or a failing test, and are recorded with it.

RTL changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Effect
   * - ``cgp_reset_sync``: the test-mode bypass of the reset written as two kept products, ``test_mode & async_rst_n`` and ``~test_mode & stage2``, joined by an OR
     - The sign-off crossings check of the top (run t-signoff-r8) found ``rst_n`` and ``aresetn`` reaching 670 registers past their synchronizers in func and mbist: synthesis builds a choice before asynchronous reset pins with a cover against pulses, a third product of the pin and ``stage2``, which ``test_mode`` at 0 does not cut in the netlist.
     - Same function (the equivalence runs compare the netlists with this RTL); only the top uses the module, so the partition's netlist and layout are unchanged. ``test_mode`` moves only while the reset pins are low (doc/interface.rst, Scan).
   * - Clock gates at the top: each link's hash and request registers and each queue entry, the egress event register, the 128 group entries and the lookup's three access registers, the control's access, response, BIST cycle and sixteen counter registers, the bridge's address, read data and held response registers and the TAP's held status, each group behind a ``cgp_clock_gate`` with ``scan_en`` as its test enable (201 gates); the group entries, counters, staged word and response open their gate in reset too
     - The top synthesized to 49,415 cells against the estimate of 30,000, and 11,466 of them were enable multiplexers, about one for each of its 12,025 flip-flops, since no register at the top was clock-gated (runs/cell_breakdown.rst).
     - Same function (equivalence and the bench). The port register and the queue entries' result fields keep their multiplexers: their data changes at the clock edge (the link pins, the lookup banks' read data), and in a zero-delay simulation of the netlist, as the mutant check runs it, a gated register there took the next cycle's data (20 of 24 clean bench runs failed, run of commit f500987).
   * - The function and call-site tags for the lookup's compare are read from the request's queue entry at the result, instead of being carried in the request register and again in a tag register
     - The breakdown showed 192 registers a link (768) that only copied addresses the queue entry still holds: an entry keeps its target and return address until it leaves at the head, which is after its lookup's result.
     - Same function and the same 12-cycle latency; the compare's tag now comes through the entry's 8-to-1 read beside the bank's read data. The top synthesizes to 38,339 cells with 11,257 registers (runs/release_1.3.rst).
   * - ``cgp_axil_bridge``: a read and a write that both wait are taken in turn (``write_turn``)
     - The bench run ``axi_turns`` failed: a write waited through 200 back-to-back reads, since a waiting read always won (runs/top_interface_faults.rst).
     - One register more; the write is taken after at most one read.
   * - ``cgp_axil_bridge``: ``clk_running`` from a two-stage ``cgp_sync`` on ``clk`` without a clear, in place of a ``cgp_reset_sync`` on ``aclk`` that ``rst_n`` cleared
     - ``tests/bridge_reset`` failed: ``rst_n`` fell at any point of an ``aclk`` cycle, and the nine ``aclk`` flops that read it could split at one edge (SLVERR for a command still carried out, two responses or none).
     - The slave sees the reset at ``clk`` edges, two edges after the pin; a handshake at the first or second ``aclk`` edge after the fall completes with SLVERR (doc/interface.rst).
   * - ``cgp_tap``: a start raises its request at the edge that leaves Update-DR
     - The bench run ``bist_tap_parked`` failed: with ``tck`` stopped after Update-DR no BIST ran.
     - A start reaches ``clk`` a few ``clk`` cycles after that edge.
   * - ``cgp_tap``: ``start_request`` and ``status_request`` clear asynchronously with the ``tck`` reset
     - ``make xcheck-synth`` failed: with ``rst_n`` released before the first ``tck`` edge, the ``clk`` side read them unknown, and ``trace<q>_ready`` and the slave's outputs stayed unknown in the netlist.
     - No control output is unknown in either release order.
   * - ``cgp_tap``: the start request synchronizers run through the ``clk`` reset, where an acknowledge can only fall; a start takes the first free request channel, or joins a request that still waits; no start waits in the TAP for a later ``tck`` edge
     - The bench run ``bist_tap_reset`` failed: a start updated while ``rst_n`` was low found both channels busy, since every acknowledge was held high in reset, waited in the TAP, and was granted once ``tck`` ran after the table initialization, so the BIST zeroed the tables loaded after the reset.
     - A start updated while ``rst_n`` is low reaches the arbiter as the ``clk`` domain leaves reset and is refused by the table initialization, whatever ``tck`` does (doc/interface.rst); three registers fewer.

Power
-----

The supply enters at one bump array on a 50 um pitch over the top's die, with VDD and VSS on alternate sites, and runs down an M8 and M9 mesh to M7 straps, which join the M6 supply pins of the partitions and the spine's own M5 and M6 straps.
Inside a partition, M6 and M5 straps carry it to the M1 and M2 rails of the rows.

Limit and loads
~~~~~~~~~~~~~~~

The static drop limit is 3% of the supply on each rail at 1.25 times the heavier of two loads: all links at full rate over all banks (the workload), or concurrent BIST.
Drop scales with current, so at the workload's own power the limit is 3% / 1.25 = 2.4%.
It is shared as 0.6% inside a partition and 1.8% from the bumps to the partitions' pins, and since the two drops add, the sum of both levels' worst drops on a rail is held to the whole limit as well.
At 1.25 times a load the shares are 0.75% and 2.25%, and the sum is 3%.
The SRAM power estimates for the analysis are 3.0 mW for ``fakeram_256x128``, 1.8 mW for ``fakeregfile_128x64`` and 2.0 mW for ``fakeram_256x64``.
``make ir-bist`` and ``make ir-workload`` draw each memory at its estimate alone, at either load.
The sign-off's power and ir checks add the estimate to the power of the kit's memory Liberty, which charges 1.345 pJ on every edge of a clock pin whether or not the memory is accessed, so a memory draws nearly the same power at both loads in that model (132.3 mW of Liberty power in a partition at the workload, 132.7 mW at the BIST activity).
The workload runs every link at full rate with every core's stack nesting past the frame cache, so that every stack bank spills and fills (tb/README.rst).

.. list-table::
   :header-rows: 1

   * - Load, at its own power
     - Sign-off's model, partition
     - Sign-off's model, top with four partitions
     - Estimates alone, partition
     - Estimates alone, top with four partitions
   * - workload
     - 195.6 mW
     - 853.5 mW
     - 63.3 mW
     - 297.3 mW
   * - concurrent BIST
     - 220.2 mW
     - 956.2 mW
     - 87.5 mW
     - 398.3 mW

The workload figures of the sign-off's model are the sign-off's power checks of release 1.2 (q-signoff-1.2 and t-signoff-1.2), and those of the estimates are ``make ir-workload`` on the same layouts.
The BIST figures are ``make ir-bist`` on q-r12 and t-r13, divided by 1.25, with ``IR_MACRO_POWER=liberty`` for the sign-off's model; every net toggles at 0.1 a cycle and every clock runs at its full rate, against the 0.07 and 0.03 of the partition's and the top's signal bits that the RTL BIST run toggles.
Concurrent BIST is the heavier load in both models, by 13% in the sign-off's and by 38% in the estimates, because the memories draw the same power in the sign-off's model and the logic toggles more in BIST than in the workload (34.7 mW against 10.5 mW in a partition).
The workload's shares, 0.6% and 1.8% at its own power, therefore stand for 3% at 1.25 times the workload and not at 1.25 times BIST, in either model.
Both loads are judged: the sign-off's ir check and ``make ir-workload`` at the workload's own power against 0.6%, 1.8% and 2.4%, and ``make ir-bist`` at 1.25 times the BIST load against 0.75%, 2.25% and 3%.

.. list-table::
   :header-rows: 1

   * - At 1.25 times BIST (q-r12 and t-r13)
     - Partition, VDD and VSS
     - Top, VDD and VSS
     - Sum, VDD and VSS
   * - estimates alone (``make ir-bist``)
     - 0.629%, 0.563%
     - 0.856%, 0.729%
     - 1.486%, 1.292%
   * - sign-off's model (``IR_MACRO_POWER=liberty``)
     - 0.871%, 0.977%
     - 1.301%, 1.543%
     - 2.172%, 2.519%

In the sign-off's model the sum of both levels stays inside 3% at 1.25 times the heavier load, while the partition's own drop exceeds its 0.75% share there, at record bank supply pins, within the 1.2% that the layers support (below).

Bumps
~~~~~

The array is centred on the die, with a VDD bump at the centre.
The top's die holds 9 columns of sites (x from 28.312 to 428.312 um) and 9 rows (y from 14.92 to 414.92 um), so 41 bumps carry VDD and 40 carry VSS.
A bump's nearest neighbours are of the other rail, 50 um away, and the nearest of its own rail stand 70.7 um away on the diagonals.
Each pad is 16 um square and lands on the M9 straps of its own rail that pass under it, three at every site.
The analyses feed a bump at points every 4 um along each of those straps over the pad's length, 15 points a bump, since M9 is too thin for one point to stand for the pad.
``scripts/bumps.py`` derives the points from the top's DEF, for the ``[power]`` sources of signoff/cgp_top.toml and for the project's own analysis, and fails where a pad has no strap of its rail under it.

Top grid
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each rail (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - row
     - rails of the spine's rows
   * - M5
     - vertical
     - 0.12
     - 4.32, and 2.16 in the record bank pair channel and over each record bank
     - straps over the whole core, to the memories' M4 rails too
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - straps, the partition's supply pins

The rails carry each cell's current to the nearest M5 strap of its rail, at 28 ohm per um of row (M1 and M2 in parallel), so the distance along the rail decides most of the drop.
Each memory's clock buffer (BUFx12) is inserted beside the memory's clock pin, at the end of a row that a bank's halo cuts short, where it draws from one side only.
With straps every 4.32 um such a buffer can stand up to 4.32 um from the nearest strap of its rail.
Straps every 2.16 um over the whole core halve that reach and bring the drop at 1.25 times the BIST load to about 0.62% on each rail (runs/power_integrity.rst), but they take 12% of M5's tracks and about 6% of M3's and M4's, and the partition then ended 21 ps short of setup after the ECO stage, against 14 ps to spare at 4.32 um.
The grid therefore keeps straps every 4.32 um and adds straps at the grid's midpoints only in the 8.64 um channel between the record bank pairs.
The clock buffers are moved to the supply instead: after the tree is built, each clock buffer moves along its row, by up to 6 um, to the site nearest a via stack of both rails, which brings it within about 1.1 um of a stack of each.

.. list-table::
   :header-rows: 1

   * - Partition grid (run)
     - Setup after the ECO stage at SS
     - Drop at 1.25 times the BIST load, VDD and VSS
   * - M5 every 4.32 um (q-grid-h)
     - +12.8 ps
     - 1.361%, 0.889%
   * - M5 every 3.24 um (q-grid-i)
     - +1.5 ps
     - 0.863%, 0.818%
   * - M5 every 4.32 um, 2.16 um in the pair channel (q-grid-j)
     - +13.9 ps
     - 1.099%, 0.843%
   * - M5 every 4.32 um, 2.16 um within 4.32 um of every memory pin edge (q-grid-k)
     - +0.7 ps
     - 1.036%, 0.615%
   * - M5 every 2.16 um (r7c)
     - -21.2 ps
     - not run on this layout; 0.62% and 0.60% on the grid of runs/power_integrity.rst
   * - q-grid-j with the clock buffers moved to the via stacks (q-r10)
     - +3.9 ps
     - 0.724%, 0.618%
   * - q-r10 with M5 straps every 2.16 um over each record bank (q-r11, and q-r12 with one clock repeater)
     - +9.8 ps
     - 0.629%, 0.563%

A record bank is 8.36 um wide, so the core's straps cross it once or twice a rail, and in the sign-off's model, where a bank draws 8.4 mW, its whole current climbed one M5 strap to M6.
Each record bank therefore has M5 straps of both rails every 2.16 um of its own, 0.4 um in from its edges and within its outline, joined to its M4 rails below and the M6 straps above.
They take no tracks from the rows, and the gcell edges over the adjusted capacity above the banks stayed at four.
The sign-off's ir check of the partition at the workload fell from 0.636% to 0.390% VDD and from 0.543% to 0.347% VSS (runs q-signoff-1.1 and q-grid-m), and the partition now meets its shares at both loads with the estimates.
The layers support a split of 1.2% in the partition and 1.8% from the bumps to the partition's pins at 1.25 times the heavier load, which is 0.96% and 1.44% at the workload, and the top's own drop leaves the top most of its share.
The sign-off's ir check of the top draws each partition's current at the middle of its M6 pins and reads far more there, which signoff/pending lists.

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
     - no event, spill, fill or clear in progress; every record read returns its final value once idle has been high for 4 consecutive cycles, the rule by which the top raises frozen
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

Partition port budgets
----------------------

The partition's port delays count from the mean clock arrival at its own registers (``at_mean_arrival clk``).
Maximum delays are derived at the slow corner (SS) and minimum delays at the fast corner (FF), each from that corner's clock arrival, with 5% derates.
The budgets are set once, as named numbers at the head of ``constraints/cgp_quadrant/ports.sdc``, and ``signoff/cgp_quadrant.toml`` repeats them.
When the clock trees change, the arrivals below are measured again by flat timing (``make flat-timing``, the ``.lat`` files) and the budgets re-derived from them.

.. list-table:: Clock arrival from the top's ``clk`` pin, in ps
   :header-rows: 1

   * - Registers
     - SS
     - FF
   * - partition flops, mean (run r6, flat)
     - 403
     - 264
   * - top flops, as planned (SS window above, FF at 0.65 of SS as measured in r6)
     - 330 to 380
     - 215 to 247
   * - top flops, run r6 (flat, early to late)
     - 371 to 470
     - 230 to 300

The top drives every partition input from a register and takes every partition output into a register, placed beside the partition's pins across the spine (at most 50 um of wire).

.. list-table:: Input from a top register
   :header-rows: 1

   * - Term
     - Setup (max, SS)
     - Hold (min, FF)
   * - launching clock against the partition's mean
     - -30 ps (top flop at 380 ps, mean 410 ps)
     - -49 ps (top flop at 215 ps, mean 264 ps)
   * - clock to output of the top register
     - 70 ps
     - 15 ps
   * - wire and buffer across the spine
     - 50 ps
     - 5 ps
   * - derate
     - 6 ps
     - 0 ps
   * - arrival at the partition pin
     - 96 ps
     - -29 ps
   * - budget (``input_max``, ``input_min``)
     - 250 ps
     - -35 ps
   * - left inside the partition, pin to first register, at 833.3 ps less 25 ps uncertainty, 20 ps setup and 30 ps skew to its earliest register
     - 508 ps
     - hold delay for 35 ps plus the skew to its latest register

.. list-table:: Output into a top register
   :header-rows: 1

   * - Term
     - Setup (max, SS)
     - Hold (min, FF)
   * - capturing clock against the partition's mean
     - -80 ps (top flop at 330 ps)
     - -17 ps (top flop at 247 ps)
   * - setup or hold of the top register
     - 25 ps
     - 10 ps
   * - wire and buffer across the spine
     - 50 ps
     - 5 ps
   * - time the top needs after the pin, before the next edge at the partition's mean
     - 155 ps
     - data may change 12 ps before the partition's mean edge
   * - budget (``output_max``, ``output_min``)
     - 200 ps
     - 0 ps
   * - left inside the partition, from a registered output launched at most 30 ps after the mean, at 833.3 ps less 25 ps uncertainty
     - 578 ps
     - 12 ps beyond the top's need

In run r6 the top's flops see the clock up to 36 ps after the partition's mean at FF, so its outputs need hold delay at the top until the top's tree is built to the planned window.

The tester drives ``scan_en`` and ``scan_in`` at the top's pins, 40% of the 5 ns shift period after the clock edge at most and at the edge at the earliest, ahead of the clock's insertion into the registers of both levels.
The top therefore holds both back by HB4 delay cells beside their pins: ten on ``scan_en`` and five on each ``scan_in``.
One HB4 cell adds about 30 ps at FF and 80 ps at SS, with the derates.

.. list-table:: Scan ports, shift at 5 ns
   :header-rows: 1

   * - Term
     - ``scan_in`` max (SS)
     - ``scan_in`` min (FF)
     - ``scan_en`` max (SS)
     - ``scan_en`` min (FF)
   * - tester at the top's pin
     - 2000 ps
     - 0 ps
     - 2000 ps
     - 0 ps
   * - top delay cells and route to the partition pins
     - 380 ps of route (run r6, flat) and 420 ps for five cells
     - 12 ps of route (run r6, flat) and 142 ps for five cells
     - 1532 ps for ten cells and the route (run r6, flat)
     - 431 ps for ten cells and the route (run r6, flat)
   * - less the partition's mean arrival
     - -403 ps
     - -264 ps
     - -403 ps
     - -264 ps
   * - arrival against the mean
     - 2397 ps
     - -110 ps
     - 3129 ps
     - 167 ps
   * - arrival against the mean, run t-scan-1 (flat, five cells on each ``scan_in``)
     - 2361 ps
     - -96 ps
     - 2858 ps
     - 253 ps
   * - budget
     - 2500 ps (``scan_in_max_share``, 50% of the period)
     - -115 ps (``scan_in_min``)
     - 3150 ps (``scan_en_shift_max``)
     - 150 ps (``scan_en_shift_min``)

``scan_en`` at 3150 ps leaves the partition's own ``scan_en`` tree about 1800 ps before its flops' setup in the 5 ns cycle, after 25 ps of uncertainty.
Flat timing of both levels in shift (``make flat-timing``) checks the sum of the two levels' paths.
``scan_out`` leaves each partition chain through an exit latch that opens on the falling edge, into the top's lockup latch of the same phase, so its budget is 25% of the period in every mode (``scan_out_max_share``) and 0 ps at the earliest, which leaves hold half a period.
In func, capture and mbist ``scan_en`` is held low by case analysis, and ``scan_in`` keeps 50% of the period at most and ``scan_in_min`` at the earliest.

.. list-table:: Static and clock ports
   :header-rows: 1

   * - Port
     - Treatment
   * - ``clk``
     - clock, driven by BUFx2_ASAP7_75t_L like every input (``drive.sdc``, left out for the partition's views by ``set port_drivers 0``)
   * - ``test_mode``
     - case analysis in every mode (0 in func and mbist, 1 in shift and capture)
   * - ``rst_n``
     - registered twice at the top, so it has the budget of a functional input

Scan
----

Scan flops replace the plain flops after the floorplan (``flow/common/scan_swap.tcl``), and the chains are stitched by location after placement (``flow/common/scan_stitch.tcl``): 16 chains in each partition and 64 at the top, each top chain continuing one partition chain.
At the top each chain walks the flops behind one clock gate together, and the gates' groups in the order of a walk over their centres, because a link from one gated branch to another sees the skew between them and needs delay cells for hold at its scan input, whose check is timed in every mode.
Walked by place alone, 6,090 of the top's 7,681 chains of delay cells ended at a scan input (t-r14).
Where a chain passes from a ``clk`` flop to an ``aclk`` flop or back, a lockup latch on the clock of the flop before it opens in that clock's low phase.
In shift both clocks run in phase at 5 ns, and every link is timed as an ordinary path.
At speed the ``aclk`` tree is about 250 ps shorter than the ``clk`` tree, so a link from ``clk`` into ``aclk`` cannot meet the half cycle that its latch leaves, and it carries nothing there with ``scan_en`` low. It is bounded to one ``clk`` period instead (``scan_link_bound``), and its hold check stays.
Each partition chain ends in an exit latch beside its ``scan_out`` pin, and each top chain starts with an entry latch beside the partition's ``scan_out`` pin.

``scan_en`` loads every scan flop and clock gate of its level, 10,812 pins in a partition.
The stitch stage takes out the buffers that placement put on it and builds a tree of its own, which repair then leaves alone:

.. list-table::
   :header-rows: 1

   * - Level of the tree
     - Cell
     - Fanout
     - Placed at
   * - root
     - BUFx16f_ASAP7_75t_L
     - 1
     - the ``scan_en`` pin, behind the top's delay cells
   * - branches
     - BUFx12f_ASAP7_75t_L
     - 4 at most
     - the centroid of the leaves below it
   * - leaves
     - BUFx6f_ASAP7_75t_L
     - 24 at most
     - the centroid of a region of equal pin count

The regions are found by halving the pins along the longer side until each holds 24 pins or fewer, and the branches group the leaves in the same way by fours, so no net of the tree spans more than about a quarter of the region above it and the wire's resistance stays small against the drive.
The tree is built the same way at the top, where the partitions' ``scan_en`` pins are among its loads.

Timing exceptions
-----------------

Every exception of both levels is listed here.
A false or multicycle path inside one clock needs a proof or a testbench assertion, and one between clocks a bound.
Neither level has a false path to the scan flops' SI pins: the chain links are timed at speed in every mode, within a clock as ordinary paths and from ``clk`` into ``aclk`` against a bound.

.. list-table::
   :header-rows: 1

   * - Level and modes
     - Exception
     - Covers
     - Reason
     - Proof or check
   * - both, every mode
     - case analysis on ``test_mode`` (0 in func and mbist, 1 in shift and capture)
     - the clock gates' test enables and, at the top, the reset synchronizers' bypass
     - sets the mode
     - the tester holds the pin for the whole mode
   * - both, func, capture and mbist
     - case analysis on ``scan_en`` at 0
     - every scan flop's SE and clock gate's test enable
     - the chains shift only in shift mode
     - the tester holds the pin low
   * - both, mbist
     - case analysis on the outputs of every ``bist_select`` register
     - the BIST multiplexers of the stack, record and lookup banks
     - the march engine holds the banks on their test ports from start to done, so their functional inputs are timed in func
     - ``cgp_march_engine`` sets ``bist_select`` at start and clears it when done; the BIST bench run (``+test=bist_axi``) covers the run
   * - top, func, capture and mbist
     - ``set_false_path -setup -through u_quadrant*/scan_in[*]``
     - the 64 paths from the top's ``scan_in`` pins, through their delay cells, to the partitions' ``scan_in`` pins and on to the first flop of each partition chain
     - with ``scan_en`` at 0 no register takes ``scan_in``; hold stays checked
     - equivalence of the partition's netlist with ``scan_en`` and ``test_mode`` at 0 against the RTL, which has no chains (``make equiv-quadrant-final``)
   * - top, func, capture and mbist
     - ``set_max_delay -ignore_clock_latency`` of 833.3 ps from the lockup latches to ``aclk``
     - the chain links from a ``clk`` lockup latch (a partition's entry latch or a domain-change latch) into the SI pin of an ``aclk`` flop
     - the ``aclk`` tree is about 250 ps shorter than the ``clk`` tree, so the half cycle after the latch is not met at speed, where the link carries nothing with ``scan_en`` at 0; hold stays checked
     - a bound between clocks, so none is needed; shift mode times the same links at 5 ns
   * - top, every mode
     - ``set_max_delay -ignore_clock_latency`` of 833.3 ps and ``set_false_path -hold``, both ways between ``tck`` and ``clk``
     - the TAP's start and status handshakes and the status word
     - ``tck`` is asynchronous, and each crossing is a request and acknowledge pair through ``cgp_sync`` with the status word held while ``tck`` copies it
     - sign-off's crossings check (synchronizer and qualified schemes)
   * - top, every mode
     - ``set_max_delay -ignore_clock_latency`` from ``rst_n``, ``aresetn`` and ``trst_n`` (833.3 ps in func and mbist, 2000 ps in shift and capture) and ``set_false_path -hold`` from them
     - the reset synchronizers' asynchronous clears, the first stage of the bridge's ``clk_running`` synchronizer (from ``rst_n``) and, with ``test_mode`` at 1, the registers behind the bypass
     - the resets are asserted asynchronously and released through ``cgp_reset_sync``, and the bridge takes ``rst_n`` through a plain two-stage synchronizer; in shift and capture the tester moves them only while the clocks are stopped
     - sign-off's crossings check, reset scheme in func and mbist (passes since t-r9, and in run t-signoff-1.4 with the bridge's synchronizer)
   * - top, every mode
     - ``set_max_delay -ignore_clock_latency`` of one ``aclk`` period from ``aresetn`` to the ``s_axil_*`` outputs
     - the ready and valid outputs gated by the bridge's ``aclk`` reset
     - they fall with ``aresetn``, which the master takes as asynchronous
     - none needed, since the paths keep a bound
