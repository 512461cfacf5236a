Clock gates at the top
======================

Release 1.2 synthesized the top to 49,415 cells, of which 11,466 were enable multiplexers in front of its 12,025 flip-flops (cell_breakdown.rst).
Release 1.3 writes the top's registers through ``cgp_clock_gate`` instances in groups of nine or more, reads the lookup's compare tags from the request's queue entry instead of two copies of them, and builds the top's register tree over the gated branches.
The top now synthesizes to 38,339 cells with 11,257 registers and 201 clock gates.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - RTL (commit)
     - Standard cells
     - Registers
     - Clock gates
     - Bench, equivalence, the mutant check's clean runs
   * - release 1.2 (3077cf7)
     - 49,415
     - 12,025
     - 0
     - pass
   * - every group of nine or more gated (f500987)
     - 37,981
     - 12,025
     - 269
     - bench 17 of 17; equivalence undecided after 20 minutes; 20 of 24 clean runs fail
   * - tags read from the queue entry, port register and result fields back on multiplexers (b4aa203)
     - 38,339
     - 11,257
     - 201
     - bench 17 of 17; equivalent in 22 s; 24 of 24 clean runs pass, and the top's mutant check passes (28 of 30, control 18 of 20)

The mutant check simulates the RTL as Yosys reads it, with no delays.
Four variants of the RTL, each with one unit's gates, located the failures: the lookup's, the control's, the egress's, the hash registers' and the queue entries' gates passed the clean runs, and the run with the result fields' and the request register's gates failed them.
The result fields take the lookup banks' read data, which the bank model changes at the clock edge, and the port register takes the link pins, which the testbench drives at the clock edge.
A register behind a gate is clocked one delta cycle after ``clk`` in that simulation, so it took the next cycle's data.
Both keep the multiplexers of their enables; the equivalence run of the same netlist then decided in 22 s.

The mutant check's new survivor at the top is mutant 8, which inverts the clock of the gate of group entry 17.
The entry then loads half a cycle late, which no run can see, since group entries are written only while the engine is frozen and read only while it runs.
It is listed in signoff/pending as a project row, since the mutants item itself passes.

Layout
------

A tree built on a list of nets leaves the nets behind clock gates unbuilt and unbalanced.
The clock stage therefore takes the partitions' branch off the clock net while the tree builder builds the register tree from the ``clk`` pin with every gated branch, and puts it back afterwards, with the register tree hanging from a buffer of its own at the pin.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, flow
     - Top flops at SS
     - Result
   * - t-g2
     - f500987, two delay cells by hand
     - 353.6 to 381.1 ps
     - shift hold -12.0 ps at FF on scan links between gated branches
   * - t-g2b
     - t-g2 with the scan links' hold repaired in the ECO stage
     - 353.6 to 381.1 ps
     - every mode passes in flat timing; top flops 1.1 ps over 380 ps
   * - t-l1
     - b4aa203, two delay cells by hand
     - 360.4 to 385.5 ps
     - top flops 5.5 ps over 380 ps; top flip-flop setup +4.7 ps
   * - t-i3
     - chain set by the rule, partition of q-r13
     - 355.3 to 402.2 ps
     - tree spread 46.8 ps; top flip-flop setup -5.5 ps
   * - t-i4
     - t-i3 with leaves of at most 36 um
     - 356.6 to 380.8 ps
     - every mode passes; top flops 0.8 ps over 380 ps; the south pair of partitions 24 ps behind the north pair
   * - t-i5, t-i6
     - t-i4 with leaves of at most 24 and 30 um
     - 
     - t-i5's tree alone reaches 372 ps at the estimate and its stage fails; t-i6 needs no delay cell and its trace inputs miss setup by 17.1 ps
   * - t-i7
     - t-i4 with the trunk's repeater 12 um beside the spine's middle
     - 356.3 to 381.4 ps
     - pairs 13 ps apart; top flip-flop setup +26.0 ps; top flops 1.4 ps over 380 ps
   * - t-i8
     - t-i7 with an SLVT root buffer and SLVT choices for the last chain cell
     - 356.3 to 381.3 ps
     - the estimate's latest top flop 365.6 ps, routed 15.7 ps later
   * - t-i9
     - t-i8 with the choice that leaves the most room to the nearest limit
     - 352.5 to 384.1 ps
     - estimate 362.1 ps, routed 22 ps later; pairs 18 ps apart
   * - t-i10
     - t-i9's routed database, with the cells of the clock tree on the way to every top register later than 376 ps (midway between early and late, as the flow reads it) swapped to SLVT in the ECO stage
     - 352.5 to 384.0 ps
     - 57 cells swapped, which flat timing does not see: it reads those registers 18 ps later than the flow does; not kept

The flow's constraints hold ``scan_en`` low, so scan links are untimed in the flow, and between two gated branches they missed hold by up to 12.0 ps at FF in shift (t-g2).
The ECO stage of the top now frees ``scan_en``, puts a delay cell at every scan input or lockup latch whose hold is short, and holds it low again.
A repair over every end with ``scan_en`` free padded functional paths as well, 3,281 hold buffers in one run, so the repair is limited to the scan links.

Without the multiplexers, most of the top's register-to-register paths are direct wires from one gated branch to another, and the branches spread by up to 40 ps at FF.
Hold repair pads them: the top's layout holds about 17,000 delay cells against 2,815 in release 1.2, and the routed top has more cells than before although its synthesized logic is smaller.
The trace input paths carry some of that padding, which costs them setup in flat timing, where the port budgets count from the mean clock arrival of both levels.

The top's tree builder left leaves up to 60 um wide, which spread the top's flops over 46.8 ps at SS (t-i3); with leaves of at most 36 um, as in the partition, the spread is 24.2 ps (t-i4).

The tree's estimate at the clock stage missed the routed latest top flop by 13 to 22 ps over these runs, and the distance between the two pairs of partitions moved between 13 and 24 ps with the routing of the trunk, so the clock stage alone could not hold the top's flops inside 380 ps with the partitions' means inside their window.
Between t-i7 and t-i9 the room for the top flops' mean went from 10.8 ps to none: with the top's latest flop 20.7 ps after its mean and the farther pair's mean at 439.5 ps, no chain puts the latest flop inside 380 ps and that pair inside 80 ps of the top's mean at once.

The release layout t-r14, built from a clean checkout at 8 threads, takes the same chain as t-i9 and gives the same figures: top flops 352.5 to 384.1 ps at SS, partitions' means +55.8 to +76.0 ps after the top's, skew across levels 98.7 ps, and the top's flip-flops +14.8 ps of setup at SS (release_1.3.rst).

Insertion and hold cells after release 1.3
------------------------------------------

Two faults of t-r14 were traced on its routed database.
The latest top flops (384.1 ps) sit behind the clock gates of the widest groups, the queue entries and the group entries, whose gated branches take 77 ps below the gate at SS, and the clock stage's estimate reads them 22 ps early.
The south pair of partitions lags the north pair by 17 ps at their pins because the router took 52 um of the branch from the centre back down to the south pair onto M3 beside the lookup banks, off its global route on M5 to M7, while the north branch stayed on M6 and M7.
Flow timing and flat timing read the same arrival on the routed database (384.07 and 384.1 ps), so the difference recorded for t-i10 was not a difference between the two timers.

The 16,120 hold buffers of t-r14, 15,332 of them delay cells, stand mostly on scan links: 6,090 of its 7,681 chains of delay cells end at a scan input.
The scan input's hold check is timed in every mode, and the stitch ordered the flops by place alone, so most links ran from one gated branch to another and saw the skew between them.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top flops at SS
     - Partitions' means after the top's
     - Result
   * - t-m1
     - t-r14's routed database; the ECO stage swaps to SLVT the gated branch and the gate of every top flop later than 375 ps (100 cells)
     - 350.9 to 379.9 ps
     - 
     - the latest flops are now group entries, whose gates drive their 13 flops directly
   * - t-m1b
     - limit 372 ps, the buffer that feeds the gate included (191 cells)
     - 342.3 to 371.9 ps
     - +62.8 to +83.0 ps
     - the top's mean falls 7 ps with its tail, and the farther pair leaves the window
   * - t-m2
     - t-m1b's ECO step, and the partitions' trunk in SLVT ``BUFx16f`` from the clock stage on; the rule adds one SLVT ``BUFx12f``
     - 342.0 to 371.9 ps
     - +38.3 to +59.6 ps
     - every mode passes in flat timing, skew across levels 85.5 ps; 15,342 delay cells, 62,644 cells
   * - t-m3
     - t-m2 with each chain walking the flops of one clock gate together; the rule adds no cell, and the ECO step swaps 67 cells
     - 338.5 to 371.8 ps
     - +42.7 to +56.9 ps
     - every mode passes in flat timing, skew across levels 85.2 ps, top flip-flop setup +21.3 ps; 5,582 delay cells (6,666 hold buffers), 53,441 cells; 902 chains of delay cells end at a scan input

In t-m3 the stitch groups each chain's flops by the clock gate that drives them, orders the groups by a walk over their centres from the chain's entry to its exit, and walks each group in rows as before.
A chain then crosses from one gated branch to another once per group rather than at most links, and the top's scan wire grows from 38,024 to 51,731 um.
Hold repair puts 1,365 delay cells in at the clock stage (5,920 in t-r14) and 3,552 on the global routes (7,784).
The setting is the top's alone (``scan_gate_groups``): the partition's chains are stitched as before, and the partition rebuilt from the new stitch script gives the same DEF as q-r13.

The same setting on the partition (run q-s1 from 1f39ce1, not adopted) takes its delay cells from 6,798 to 1,779 and its routed cells from 77,420 to 72,415, with the flow's setup at SS at +6.9 ps against +3.5 ps, hold at FF +9.8 ps against +10.3 ps, and scan wire from 21,865 to 29,610 um.
Of q-r13's 4,201 chains of delay cells, 2,905 end at a scan input, and 405 of q-s1's 1,518.
It changes the partition's layout, so it waits for a release with whole sign-off runs of both levels; flat timing, the clock checks and the drop were not run on it.

The release layout t-r15, built from a clean checkout of abfacdb at 8 threads, has the same DEF as t-m3, and every project check passes on it (release_1.3.1.rst).
