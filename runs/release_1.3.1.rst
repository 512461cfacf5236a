Release 1.3.1
=============

Release 1.3.1 is commit abfacdb.
Its layouts are run q-r13 of the partition, unchanged since release 1.3, and run t-r15 of the top, and its whole sign-off runs are q-signoff-1.3.1 and t-signoff-1.3.1, made from a clean checkout.
The design is not signed off: both levels end SIGNOFF OPEN with the items that signoff/pending lists, and every project check passes.
The RTL of both levels is that of release 1.3 (commit f8861b1, release_1.3.rst), which stays on record with the earlier releases.

Changes since release 1.3
-------------------------

- The partitions' clock trunk at the top is built of SLVT ``BUFx16f`` cells, which brings the partitions about 24 ps earlier; the register branch's rule then takes no delay cell (doc/plan.rst, Clocks and modes).
- The top's ECO stage reads the routed tree at SS and gives every top flop later than 372 ps the SLVT twin of its gated branch's cells, its clock gate and the buffer that feeds the gate (67 cells in t-r15), so the routes stay as they are.
- The top's scan chains walk the flops of each clock gate together (``scan_gate_groups``), since most of release 1.3's hold buffers stood on scan links between gated branches (top_clock_gates.rst, Insertion and hold cells after release 1.3). The partition's chains are stitched as before.

How the release run was made
----------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Checkout
     - Command
     - Result
   * - release layouts
     - clean checkout of abfacdb
     - ``make final THREADS=8``
     - q-r13 and t-r15, 12 minutes; the partition's DEF is the same as release 1.3's and the top's the same as that of run t-m3 (checksums compared)
   * - whole sign-off runs
     - the same
     - ``make signoff-quadrant SIGNOFF_JOBS=7`` and ``make signoff-top SIGNOFF_JOBS=7``, side by side
     - q-signoff-1.3.1 SIGNOFF OPEN (mutants; 27 pass) in 101 minutes, and t-signoff-1.3.1 SIGNOFF OPEN (ir, levels; 27 pass) in 104 minutes
   * - the project's checks
     - the same, after the sign-off runs
     - ``make signoff-checks THREADS=8``
     - all pass, in 16 minutes; ``make handoff`` then built the views of both levels

The clean checkout stood beside the project's own, so the lock check compared the testbench and limits with the lock copy and passed at both levels.
``make signoff`` runs the same steps one after another; they were run side by side to fit the session, as in releases 1.2 and 1.3.

Sign-off verdicts
-----------------

q-signoff-1.3.1:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        72 of 72 items passed, 2131 s
   PASS  power        3 of 3 items passed, 2189 s
   PASS  ir           2 of 2 items passed, 2584 s
   PASS  drc          3 of 3 items passed, 3723 s
   OPEN  mutants      1 of 2 items passed, 3996 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  clocks       20 of 20 items passed, 6063 s
   SIGNOFF OPEN cgp_quadrant (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition's layout is that of release 1.3, and its figures repeat: setup +7.4 ps at SS, +110.9 ps at TT and +126.1 ps at FF, hold +27.9, +17.2 and +10.1 ps, the ir check 0.396% VDD and 0.367% VSS, and power 195.56 mW.

t-signoff-1.3.1:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        84 of 84 items passed, 1796 s
   PASS  power        5 of 5 items passed, 1955 s
   OPEN  ir           0 of 2 items passed, 2565 s
           fail drop/VDD: 3.846 % (at most 1.8), 26.9 mV at u_quadrant3 (357.853, 326.417)
           fail drop/VSS: 3.9476 % (at most 1.8), 27.6 mV at u_quadrant0 (97.632, 108)
   PASS  clocks       44 of 44 items passed, 4219 s
   PASS  mutants      2 of 2 items passed, 4236 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail cgp_quadrant: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF OPEN cgp_top (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Hold slack is +27.1 ps at SS, +16.1 ps at TT and +8.2 ps at FF; setup reads 0.0 ps where lockup latches borrow, and flat timing gives the top's flip-flops alone +21.3 ps at SS.
The worst clock-pin slew at TT is 40.9 ps.
The mutant check caught 28 of 30 and 18 of 20 (survivors 8, 28, 99 and 108, as in release 1.3), and coverage is 99.81% of lines and 99.44% of branches.
The top's levels check ran before the partition's report existed, as in the earlier releases.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (q-r12, t-r13)
     - Release 1.3 (q-r13, t-r14)
     - Release 1.3.1 (q-r13, t-r15)
   * - top, synthesized and routed standard cells
     - 49,415 and 59,864
     - 38,339 and 62,706
     - 38,339 and 53,441
   * - top, hold buffers and repair buffers in the layout
     - 2,563 and 6,189
     - 16,120 and 5,733
     - 6,666 and 6,133
   * - top, cell area after routing (sign-off)
     - 
     - 8,652 um2
     - 8,110 um2
   * - whole design, routed standard cells
     - 374,344
     - 372,386
     - 363,121
   * - top, scan wire between cell centres
     - 
     - 38,024 um
     - 51,731 um
   * - setup at SS and FF, sign-off (partition; top)
     - +14.9 and +219.3 ps; 0.0 ps (latches that borrow)
     - +7.4 and +126.1 ps; 0.0 ps (latches that borrow)
     - +7.4 and +126.1 ps; 0.0 ps (latches that borrow)
   * - hold at SS and FF, sign-off (partition; top)
     - +27.7 and +7.3 ps; +22.7 and +5.3 ps
     - +27.9 and +10.1 ps; +25.4 and +9.4 ps
     - +27.9 and +10.1 ps; +27.1 and +8.2 ps
   * - flat timing: the top's flip-flops' setup at SS, hold at FF
     - +23.9 ps, +6.6 ps
     - +14.8 ps, +9.9 ps
     - +21.3 ps, +9.4 ps
   * - top flops' insertion at SS
     - 344.6 to 366.6 ps
     - 352.5 to 384.1 ps (over 380 ps)
     - 338.5 to 371.8 ps
   * - skew in the top, in a partition, across levels, at SS
     - 22.0, 54.1, 118.3 ps
     - 31.6, 28.5, 98.7 ps
     - 33.4, 28.5, 85.2 ps
   * - partitions' means after the top's, at SS
     - +58.6 to +70.8 ps
     - +55.8 to +76.0 ps
     - +42.7 to +56.9 ps
   * - SLVT share, partition and top
     - 14.2% and 6.0%
     - 14.6% and 7.4%
     - 14.6% and 9.0%
   * - power at the workload, sign-off: partition, top with four partitions (the top's own cells)
     - 195.61 mW, 853.5 mW (28.1 mW)
     - 195.56 mW, 837.4 mW (12.0 mW)
     - 195.56 mW, 837.3 mW (11.9 mW)
   * - ``make ir-bist``, partition, top and sum, VDD and VSS
     - 0.629, 0.856, 1.486%; 0.563, 0.729, 1.292%
     - 0.667, 0.846, 1.513%; 0.557, 0.765, 1.322%
     - 0.667, 0.843, 1.510%; 0.557, 0.730, 1.287%
   * - ``make ir-workload``, partition, top and sum, VDD and VSS
     - 0.459, 0.721, 1.179%; 0.404, 0.636, 1.040%
     - 0.508, 0.524, 1.031%; 0.483, 0.439, 0.922%
     - 0.508, 0.448, 0.955%; 0.483, 0.430, 0.913%
   * - ``scan_en`` delay chain, SS, TT and FF
     - 836 and 418 ps at SS and FF (r10)
     - 838.5, 564.1 and 419.8 ps
     - 838.5, 564.1 and 419.8 ps
   * - landing checks (``make ci``)
     - 22 minutes, 42 steps
     - 31 minutes beside both whole sign-off runs, 42 steps
     - 23 minutes beside the project's checks, 42 steps

The hold buffers on the top's scan links fall with the gate-grouped chains, but they are the smallest cells of the kit, so the top's cell area falls by 6% while its cell count falls by 15%.

Not run or not closed
---------------------

- The partition's mutant bar stays open at 25 of 30, and the top's ir check stays a fault of the check (3.846% VDD and 3.948% VSS again); the top's levels check follows the partition.
- ``signoff run --release`` was not run, since neither level passes.
- The drop in the sign-off's memory model at 1.25 times the BIST load (``make ir-bist IR_MACRO_POWER=liberty``) was run on r15: the partition reads 0.871% VDD and 0.977% VSS against its 0.75% share, as on r13, the top 1.310% and 1.552%, and the sums 2.181% and 2.529% stay inside 3%. No check judges that model at BIST, so it is a weakness rather than an open item.
- ``make prove-stack`` was not run again; the stack unit and the partition's RTL have not changed since its run on 2c07d90.
- The hand-off views were built (``make handoff``) but not compared with those of release 1.3.
