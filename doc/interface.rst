Reindeer-CGP interface specification
====================================

Reindeer-CGP counts, for every function and call site of a 64-core processor, how often it ran and how many cycles it took.
It reads a trace of every call, return and exception from four trace links, one for each 16-core quadrant, keeps a shadow call stack for every core, and accumulates records that software reads over AXI4-Lite once the engine is frozen.
This document gives everything that can be seen at the ports and registers of ``cgp_top``.
The reference model in ``model/cgp_model.py`` follows it, and the testbench checks the design against it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
     - Reset
     - Minimum reset length
   * - ``clk``
     - 0.8333 ns (1.2 GHz)
     - main clock
     - ``rst_n``
     - 16 ``clk`` cycles
   * - ``aclk``
     - 1.6667 ns (600 MHz)
     - synchronous to ``clk``, rising edges on every second ``clk`` rising edge
     - ``aresetn``
     - 8 ``aclk`` cycles
   * - ``tck``
     - 20 ns (50 MHz)
     - asynchronous
     - ``trst_n``
     - 2 ``tck`` cycles

All resets are active low, asserted asynchronously and released synchronously inside the design.
The clock of a domain must run while its reset is low for the minimum length to take effect.
A reset shorter than its minimum length leaves the domain in an undefined state.

Reset of ``clk`` alone (``rst_n``)
   The engine, the lookup, the four partitions and the control registers are reset.
   Every ``trace<q>_ready`` falls with ``rst_n``, without waiting for a clock edge, and stays low afterwards, because the engine leaves reset frozen.
   After ``rst_n`` rises the design zeroes all 2,048 lookup entries, which takes 256 ``clk`` cycles with busy set (the table initialization).
   Group entries are reset to zero by ``rst_n`` directly.
   Stacks are empty, counters are zero, and records are undefined until a record clear.
   The AXI4-Lite slave accepts no new address while the ``clk`` domain is in reset.
   An address handshake at the first or second ``aclk`` edge after ``rst_n`` falls still completes, and is answered with SLVERR (also at the third, when ``rst_n`` falls within a setup time of a ``clk`` edge).
   A transaction that it had already accepted is completed with SLVERR, and no register is changed by it, unless the ``clk`` domain answered it by the second ``clk`` edge after ``rst_n`` fell; it then gets that answer.
   The TAP is not reset; a BIST run in progress is abandoned, and the BIST status reads as idle with no result and with its refused and granted flags cleared.
   A BIST start that arrives from the TAP during the table initialization is refused.

Reset of ``aclk`` alone (``aresetn``)
   The AXI4-Lite slave and the ``aclk`` half of the bridge are reset, and every ``s_axil_*ready`` and ``*valid`` output is low while ``aresetn`` is low.
   A transaction that had been accepted and not yet answered gets no response.
   If its command had already reached the ``clk`` domain it takes effect there, otherwise it is lost.
   The engine, the tables and the records are not affected.

Reset of ``tck`` alone (``trst_n``)
   The TAP controller goes to Test-Logic-Reset and its instruction register to IDCODE.
   ``tdo_en`` is low while ``trst_n`` is low.
   ``trst_n`` is synchronized to ``tck``, so the controller stays in Test-Logic-Reset through the first two rising edges of ``tck`` after ``trst_n`` rises, whatever ``tms`` is, and follows ``tms`` from the third.
   A BIST start whose request the ``clk`` domain had not yet taken is lost; a BIST run that had started goes on.

The ``clk`` domain leaves reset at a fixed edge, because ``rst_n`` passes a two-stage synchronizer and one further register before it reaches the logic.
Let edge R be the last rising edge of ``clk`` at which ``rst_n`` is low.
A ``STATUS`` read whose address handshake falls on ``clk`` edge R + 257 or earlier shows the table initialization running (bits 1 and 3 set), and one whose handshake falls on edge R + 258 or later shows it ended.

A TAP BIST start whose Update-DR comes while ``rst_n`` is low is refused, whatever ``tck`` does after the Update-DR.
Its request is held at the boundary of the ``clk`` domain and reaches the arbiter as the domain leaves reset, during the table initialization, so the refused flag of the BIST status is set and no BIST runs.
A further start while the request waits joins it and is refused with it.
A start whose request the ``clk`` domain had not yet taken when ``rst_n`` fell is refused in the same way, and one that it had taken but not yet granted or refused is lost.
When the domain leaves reset with a waiting request, a start whose Update-DR comes in the next six ``tck`` cycles can be refused with that request; at a ``tck`` of 50 MHz these cycles lie within the table initialization, which refuses such a start anyway.

After ``rst_n`` or ``aresetn`` ends, the first access may be presented in the next cycle of its clock; after ``trst_n`` the first TAP access begins at the third rising edge of ``tck``.
It is accepted as soon as the logic behind the port is out of reset: an AXI4-Lite access waits (ready low) until the ``clk`` domain is also out of reset, and then gets its normal response.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - 
     - main clock and its reset
   * - ``trace<q>_valid``, q = 0 to 3
     - in
     - 1
     - ``clk``
     - an event is presented on link q
   * - ``trace<q>_data``
     - in
     - 160
     - ``clk``
     - the event word
   * - ``trace<q>_ready``
     - out
     - 1
     - ``clk``
     - link q accepts the event in this cycle
   * - ``aclk``, ``aresetn``
     - in
     - 1
     - 
     - AXI4-Lite clock and reset
   * - ``s_axil_*``
     - 
     - 
     - ``aclk``
     - AXI4-Lite slave, 20-bit address, 32-bit data
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - IEEE 1149.1 test access port
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - ``tck``
     - test data out and its enable, both change on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture, 0 in functional operation and memory BIST
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 64 each
     - ``clk``
     - scan chain ends; ``scan_out`` is low until the chains are stitched

Trace links
-----------

A link transfers one event in each ``clk`` cycle in which ``trace<q>_valid`` and ``trace<q>_ready`` are both high.
``trace<q>_ready`` is a register output and does not depend on ``trace<q>_valid``.
It is low while ``rst_n`` is low, while the engine is frozen or draining, and when the link's own buffers are full.
Link q serves quadrant q: its events go to partition q, whose records, stacks and counters are those with index q in the register map.
Each link keeps its own order from the port to the records, and the four links are independent.

.. list-table:: Event word
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - kind: 0 call, 1 return, 2 exception entry, 3 exception return, 4 to 7 reserved
   * - 6:3
     - core within the quadrant
   * - 15:7
     - reserved, zero
   * - 63:16
     - cycle stamp
   * - 111:64
     - target address (calls and exception entries)
   * - 159:112
     - return address (calls and exception entries)

Reserved kinds are accepted, dropped and counted in the link's ``RESERVED_COUNT`` register.
The reserved bits 15:7 and the address fields of returns are ignored.

Event processing
----------------

Every core q of quadrant n has a shadow call stack of up to 128 frames, a depth and an overflow depth.
A frame holds a function ID, a call-site ID, an entry stamp, a child total and an exception flag.

Call and exception entry (push)
   The target address is looked up as a function key and the return address as a call-site key (see Address lookup).
   If the overflow depth is nonzero or the depth is 128, the event is dropped, the overflow depth is incremented (saturating at 65,535), and ``OVERFLOW_COUNT`` is incremented.
   Otherwise a frame is pushed with the two IDs, the event's stamp as entry stamp, a child total of zero and the exception flag set for kind 2.

Return and exception return (pop)
   If the overflow depth is nonzero it is decremented and the event is dropped.
   Otherwise, if the depth is zero, the event is dropped and ``UNDERFLOW_COUNT`` is incremented.
   Otherwise the top frame is popped.
   ``MISMATCH_COUNT`` is incremented when the frame's exception flag differs from the event's kind (flag 1 popped by a return, or flag 0 popped by an exception return); the event is processed all the same.

For a popped frame with function ID f and call-site ID s:

- duration d = (stamp - entry stamp) mod 2\ :sup:`48`;
- exclusive time x = d - child total, or 0 if the child total is larger;
- if a frame is left below, its child total becomes min(child total + d, 2\ :sup:`48` - 1);
- function record f: count + 1, inclusive + d, exclusive + x, minimum and maximum duration updated with min(d, 2\ :sup:`32` - 1);
- call-site record s: count + 1, cycles + d.

Every record field saturates at its largest value.
The minimum and maximum durations of a record whose count was zero both become the new duration.
Events of different cores and quadrants do not interact, so their records may be updated in any order, and the final records depend only on each link's event order.
A record can be updated by events in consecutive cycles, and every update sees all earlier ones.

Records
-------

.. list-table:: Function record, 192 bits, 512 per quadrant
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - count
   * - 79:32
     - inclusive cycles
   * - 127:80
     - exclusive cycles
   * - 159:128
     - minimum duration
   * - 191:160
     - maximum duration

.. list-table:: Call-site record, 64 bits, 512 per quadrant
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - count
   * - 63:24
     - cycles

Record 0 of each kind is the overflow record, which collects every event whose key missed in the lookup table.
Records are read only while the engine is frozen and not busy, and are zeroed by the record clear command.

Address lookup
--------------

Each call and exception entry looks up two keys of 49 bits: {0, target address} gives the function ID, and {1, return address} gives the call-site ID.
The table has 2,048 entries in eight banks of 256.
An entry's slot is an 11-bit number; slot bits 2:0 select the bank and bits 10:3 the row.

.. list-table:: Table entry, 64 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - address (the tag)
   * - 56:48
     - ID
   * - 57
     - kind (0 function, 1 call site)
   * - 58
     - valid
   * - 63:59
     - zero

Every hash bit is the parity of the key ANDed with a fixed 49-bit mask.
The group hash g(key) has 6 bits, and there are four base hashes b0 to b3 of 11 bits each.
The masks are listed in ``rtl/common/cgp_hash_pkg.sv``, which ``model/cgp_hash.py`` generates from splitmix64 with seed 0x43475048415348.

Each kind has 64 group entries of 13 bits: displacement in bits 10:0 and selector in bits 12:11.
For a key of kind k in group g = g(key), with group entry (selector s, displacement d) at index 64k + g, the slot is b\ :sub:`s`\ (key) XOR d.
The lookup reads exactly that slot.
It hits when the entry is valid and its kind and address equal the key's, and gives the entry's ID; otherwise it gives ID 0.

Loader
   Software computes the table with the loader in ``model/cgp_model.py``.
   It takes up to 511 distinct (address, ID) pairs of each kind, with IDs from 1 to 511.
   It places groups in order of decreasing size, and groups of equal size in order of their index 64k + g.
   For each group it takes the first selector, then the first displacement, that puts every key of the group into its own free slot.
   When no choice places a whole group, it takes the group's keys in the order given and leaves out each key that no choice can place together with the keys kept before it.
   A key left out is reported, and looks up as a miss.
   It writes every slot and every group entry, including invalid ones, so that no earlier content survives.

Lookup arbitration
   A bank serves one slot in each cycle.
   All requests for the same slot in one cycle, from any links and either kind, are served by one read.
   Requests for different slots of one bank are served one slot a cycle by round-robin over the links, starting after the link that was served last in that bank; the others wait.
   A call therefore costs one extra cycle for every slot of its bank that is served before its own.
   A link whose call has both keys in one bank is served one slot a turn, the function key first, unless another link's request for the same slot serves its call-site key earlier.
   The outcome of a lookup does not depend on the order of service.

Pipeline and timing
-------------------

An event accepted at clock edge 0 with no waiting has its last record written at edge 11, or at edge 12 for a return whose parent frame must be fetched from the stack memory.
Bank waits and back-pressure add cycles.
Every link accepts one event in each cycle when no two lookups of a cycle fall on different slots of one bank, and no return has to fetch its parent frame.

Registers
---------

Addresses are byte addresses of 32-bit registers.
Every access is a full word: ``s_axil_wstrb`` and the protection inputs are ignored, and bits 1:0 of the address are ignored.
Responses are OKAY (0), SLVERR (2) for a refused access and DECERR (3) for an unmapped address.
The response follows the address handshake by 4 ``aclk`` cycles, or by 5 for a granted table or record read, ``GROUP`` write or ``ENTRY`` high-word write.
When a read and a write both wait, the slave takes them in turn.
A read answered with SLVERR or DECERR returns zero data.
Software must not rely on the values of reserved bits.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00000
     - ``IDENT``
     - read
     - 0x43475031
   * - 0x00004
     - ``STATUS``
     - read
     - bit 0 frozen, bit 1 busy, bit 2 freeze requested, bit 3 table initialization running, bit 4 BIST done, bit 5 BIST fail
   * - 0x00008
     - ``COMMAND``
     - write
     - 1 freeze, 2 unfreeze, 3 record clear, 4 stack clear, 5 BIST start; other values do nothing; reads as zero
   * - 0x0000C
     - ``BIST_CYCLES``
     - read
     - ``clk`` cycles from the grant of the last BIST start to its end, 16 bits, saturating
   * - 0x00010
     - ``BIST_RESULT``
     - read
     - bit n fail in partition n (n = 0 to 3), bit 4 fail in the lookup banks
   * - 0x00014 + 4n
     - ``BIST_MAP<n>``
     - read
     - partition n: bits 7:0 stack banks, 19:8 function record banks, 23:20 call-site record banks
   * - 0x00024
     - ``BIST_MAP_TOP``
     - read
     - bits 7:0 lookup banks
   * - 0x00040 + 4q
     - ``RESERVED_COUNT<q>``
     - read
     - link q events of a reserved kind
   * - 0x00050 + 4n
     - ``UNDERFLOW_COUNT<n>``
     - read
     - partition n pops of an empty stack
   * - 0x00060 + 4n
     - ``OVERFLOW_COUNT<n>``
     - read
     - partition n pushes dropped beyond 128 frames
   * - 0x00070 + 4n
     - ``MISMATCH_COUNT<n>``
     - read
     - partition n pops whose frame kind differed
   * - 0x01000 + 4i
     - ``GROUP<i>``, i = 0 to 127
     - read, write when frozen
     - group entry of kind i/64, group i mod 64
   * - 0x04000 + 8e
     - ``ENTRY<e>`` low word
     - read, write when frozen
     - bits 31:0 of table slot e, e = 0 to 2047
   * - 0x04004 + 8e
     - ``ENTRY<e>`` high word
     - read, write when frozen
     - bits 63:32 of slot e
   * - 0x80000 + 0x20000n + 32f + 4w
     - ``FUNC<n,f>``
     - read when frozen
     - word w (0 to 5) of function record f of partition n
   * - 0x90000 + 0x20000n + 8s + 4w
     - ``SITE<n,s>``
     - read when frozen
     - word w (0 or 1) of call-site record s of partition n

Every address not listed, including words 6 and 7 of a ``FUNC`` slot and the space between the record windows, is unmapped.
Counters are 32 bits, saturate, can be read at any time, and are zeroed by ``rst_n`` and by the record clear.
A read while the engine runs may miss events still in the pipeline; every event that a link accepted is counted once frozen is set.
A BIST run leaves the counters and the group entries as they were.
Writes to read-only registers are ignored and answered OKAY; a write to a record is answered like a read of it, OKAY when frozen and not busy and SLVERR otherwise.
A write to an ``ENTRY`` low word is held in a staging register; the write to the high word writes the whole entry, with the staged low word, in one cycle.
``rst_n`` zeroes it and ``aresetn`` leaves it.
``GROUP``, ``ENTRY`` and record accesses are refused with SLVERR unless the engine is frozen and not busy.

Commands, freeze and busy
-------------------------

Every command, load and record access from AXI4-Lite, and every BIST start from the TAP, passes one arbiter in the ``clk`` domain.
It grants at most one request a cycle and checks each against the state left by the previous grant.
When AXI4-Lite and the TAP present a request in the same cycle, the AXI4-Lite request is taken first.
A TAP BIST start waits while an AXI4-Lite access to a table or a record is in progress.

.. list-table::
   :header-rows: 1

   * - Command
     - Accepted when
     - Effect
   * - freeze
     - always
     - ready is low from the second cycle after the grant, before the write response; frozen rises once drained; a freeze while frozen leaves frozen set
   * - unfreeze
     - not busy
     - frozen and freeze requested fall, and the links accept events again
   * - record clear
     - frozen, not busy
     - busy for 131 cycles while every record row and the counters are zeroed
   * - stack clear
     - frozen, not busy
     - busy for 11 cycles; every stack of every core is emptied and its overflow depth zeroed
   * - BIST start
     - frozen, not busy
     - busy until every March test ends (see Memory BIST)

A refused command is answered with SLVERR over AXI4-Lite; a refused TAP start raises the refused flag of the TAP's BIST status.
The frozen bit rises when the top's pipelines have been empty and every partition has reported no event, spill or fill in progress for 4 consecutive cycles.
The worst case from a granted freeze to frozen is 160 ``clk`` cycles, with all buffers full of calls that fall on one bank.

The engine leaves ``rst_n`` frozen, with freeze requested, and busy with the table initialization.
The normal order is: load every group entry and table slot, run a record clear and a stack clear, then unfreeze.
A table load that gives IDs to other functions needs a stack clear, since open frames keep the IDs they were pushed with.

Memory BIST
-----------

A BIST start runs March C- on all 104 macros at once: the 24 of each partition, each partition by its own engine, and the 8 lookup banks by the top's engine.
The elements are (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), (r0), with solid data backgrounds over each macro's full depth.
A run takes 2,573 ``clk`` cycles from its grant to its end, whether it was started over AXI4-Lite or from the TAP, and ``BIST_CYCLES`` then reads 2573.
At its end every macro holds zeros, so every table entry is invalid and every record is zero, and every stack has been emptied as by the stack clear.
The result stays readable until the next granted BIST start or ``rst_n``.

Test access port
----------------

The TAP follows IEEE 1149.1 for its state machine, instruction register, BYPASS and IDCODE.
The instruction register has 4 bits, captures 0b0001, and is IDCODE after reset.
TDO and ``tdo_en`` change on the falling edge of ``tck``; ``tdo_en`` is high in Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0b0001
     - 32 bits, 0x1C6F0001: version 1, part 0xC6F0, manufacturer field zero for the chip's integration to set
   * - BIST_START
     - 0b1000
     - 1 bit; Update-DR with 1 requests a BIST start, which reaches the ``clk`` domain without a further edge of ``tck``
   * - BIST_STATUS
     - 0b1001
     - 16 bits captured in Capture-DR: bit 0 done, bit 1 fail, bit 2 BIST running, bit 3 last TAP start refused, bit 4 last TAP start granted, bits 9:5 as ``BIST_RESULT``; the word is the last that the TAP fetched from the ``clk`` domain while ``tck`` ran, so a capture can show the status of up to 8 ``tck`` cycles before it, and the first capture after ``tck`` has stopped the status from before the stop
   * - BYPASS
     - 0b1111 and every other code
     - 1 bit, captures 0

Scan
----

``test_mode`` is 1 in scan shift and capture, and holds every reset synchronizer's output at its pin.
It moves only while ``rst_n``, ``aresetn`` and ``trst_n`` are low: the bypass in each synchronizer is a plain sum of two products, which may pulse if ``test_mode`` moves while the pin and the synchronizer both hold 1.
``scan_en`` selects shift in every scan flop and enables every clock gate.
The 64 chains and their order are listed with the hand-off views.
