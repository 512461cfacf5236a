Release 1.2
===========

Release 1.2 is commit 3077cf7.
Its layouts are run q-r12 of the partition and run t-r13 of the top, and its whole sign-off runs are q-signoff-1.2 and t-signoff-1.2, made from a clean checkout.
The design is not signed off: both levels end SIGNOFF OPEN, with the items that signoff/pending lists.
Releases 1.1 (commit ac44595, release_1.1.rst) and 1.0 (commit f6bfa45, release_1.0.rst) stay on record.

Changes since release 1.1
-------------------------

- Every record bank of the partition has M5 straps of both rails every 2.16 um of its own, within its outline, joined to its M4 rails and to the M6 straps (power_integrity.rst, Record bank supply). The sign-off's ir check of the partition falls from 0.636% to 0.390% VDD and passes, and its open item leaves the list.
- The testbench's workload nests every core 8 to 12 frames deep each round, past the four cached frames, so that every one of the 32 stack banks spills and fills, at the same 4,000 events per 1,000 cycles (tb/README.rst).
- The ECO stage gives clock sinks whose slew at SS exceeds 65 ps a buffer of their own among them: two flops of the partition lay about 40 um from their leaf buffer and read 60.24 ps at TT, over the sign-off's 60 ps, in the first whole run (q-signoff-1.2a on q-r11).
- The top's register branch is held back by four delay cells instead of five, set on the views of q-r12 (runs t-r12a to t-r13, doc/plan.rst, Clocks and modes).
- ``make check-scan-shift`` shifts through the final netlists and the chain definitions that ``make handoff`` ships, with a model of every clock gate size (tests/scan/README.rst).
- ``make prove-stack`` proves the properties that hold the partition's five surviving mutants (tb/README.rst, Stack unit proofs), outside the landing checks.
- Flat timing reports the worst setup slack of the top's flip-flops apart from the lockup latches, and the drop analysis can take the memories in the sign-off's power model (``IR_MACRO_POWER``).

How the release run was made
----------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Checkout
     - Command
     - Result
   * - grid try
     - e365658 (flow), a second checkout
     - ``make final-quadrant THREADS=8``, then ``signoff run signoff/cgp_quadrant.toml -j 4 --only power,ir``
     - q-grid-m, ir 0.390% VDD and 0.347% VSS
   * - first release run
     - clean checkout of 8d43f09
     - ``make signoff THREADS=8 SIGNOFF_JOBS=10``
     - q-r11 and t-r12 built; q-signoff-1.2a ended SIGNOFF FAIL on clock-pin slew (60.24 ps at TT on two flops, 86 min), and make stopped before the top's run
   * - partition ECO and top delay chain
     - 3077cf7, the second checkout
     - ``make final-quadrant``, then ``make final-top flat-timing check-clock-tree`` with six, five and four delay cells
     - q-r12; t-r13a and t-r13b over 380 ps, t-r13 passes
   * - release layouts
     - clean checkout of 3077cf7
     - ``make final THREADS=8``
     - q-r12 and t-r13, the same DEF as the second checkout (checksums compared), 561 s
   * - whole sign-off runs
     - the same
     - ``make signoff-quadrant SIGNOFF_JOBS=7`` and ``make signoff-top SIGNOFF_JOBS=7``, side by side
     - q-signoff-1.2 SIGNOFF OPEN (mutants; 27 pass) in 91 min, and t-signoff-1.2 SIGNOFF OPEN (ir, levels; 27 pass) in 97 min
   * - the project's checks
     - the same, beside the sign-off runs
     - the targets of ``make signoff-checks`` but ``ir-workload``, THREADS=2
     - all pass, 1,366 s
   * - drop at the workload
     - the same, after both runs
     - ``make ir-workload THREADS=4``
     - every share and both sums pass, 33 s

``make signoff`` runs the same steps one after another; they were run side by side here to fit the session, so the top's levels check ran before the partition's report existed and reads "no run of its own has judged this GDS" instead of the partition's OPEN verdict. Either way the item is the one that signoff/pending lists.
The landing checks (``make ci``) passed 42 of 42 in 29 minutes on a clean checkout of aee7805, beside the first partition run, and again in 22 minutes on a clean checkout of 04c2609, the release commit with its documents.
``make prove-stack`` passed on 99ae409 (4 min 49 s); the RTL and the stack unit have not changed since.


Sign-off verdicts
-----------------

q-signoff-1.2:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 720 s
   PASS  electrical   25 of 25 items passed, 1962 s
   PASS  power        3 of 3 items passed, 1974 s
   PASS  slack        72 of 72 items passed, 1974 s
   PASS  ir           2 of 2 items passed, 2852 s
   PASS  gatesim      24 of 24 items passed, 3148 s
   PASS  drc          3 of 3 items passed, 3209 s
   OPEN  mutants      1 of 2 items passed, 3495 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  clocks       20 of 20 items passed, 5443 s
   SIGNOFF OPEN cgp_quadrant (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +14.9 ps at SS, +165.7 ps at TT and +219.3 ps at FF, and hold +27.7, +18.1 and +7.3 ps, in every mode.
The ir check passes at 0.390% VDD (at a memory clock buffer) and 0.347% VSS (at a record bank), and the worst clock-pin slew at TT is 53.5 ps.
The mutant check caught the same 25 of 30 and 19 of 20 as in release 1.1, with the new workload; the open item's text in the run is the one of 8d43f09, and signoff/pending now cites the stack unit proofs.

t-signoff-1.2:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 1285 s
   PASS  slack        84 of 84 items passed, 1302 s
   PASS  gatesim      24 of 24 items passed, 1388 s
   PASS  power        5 of 5 items passed, 1789 s
   PASS  lvs          7 of 7 items passed, 1972 s
   OPEN  ir           0 of 2 items passed, 2670 s
           fail drop/VDD: 3.847 % (at most 1.8), 26.9 mV at u_quadrant3 (357.853, 326.417)
           fail drop/VSS: 3.9486 % (at most 1.8), 27.6 mV at u_quadrant0 (97.632, 108)
   PASS  mutants      2 of 2 items passed, 3553 s
   PASS  clocks       44 of 44 items passed, 4442 s
   PASS  drc          3 of 3 items passed, 5784 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail cgp_quadrant: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF OPEN cgp_top (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Hold slack is +22.7 ps at SS, +10.4 ps at TT and +5.3 ps at FF; setup reads 0.0 ps where lockup latches borrow, and flat timing gives the top's flip-flops alone +23.9 ps at SS and +186.7 ps at FF.
The mutant check caught 29 of 30 and 18 of 20, and coverage is 99.81% of lines and 99.47% of branches.
``signoff run --release`` was not run, since neither level passes.

Power and drop
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - partition power at the workload (sign-off)
     - 195.13 mW
     - 195.61 mW
   * - of which the memories (Liberty power and estimates)
     - 185.08 mW, 94.85%
     - 185.09 mW, 94.62%
   * - top power at the workload with four partitions (sign-off)
     - 851.8 mW
     - 853.5 mW
   * - of which the memories and partitions
     - 823.4 mW, 96.7%
     - 825.4 mW, 96.7%
   * - partition ir, sign-off, VDD and VSS
     - 0.636%, 0.543%
     - 0.390%, 0.347%
   * - top ir, sign-off, VDD and VSS
     - 3.99%, 3.94%
     - 3.85%, 3.95%
   * - ``make ir-workload``, partition, top and sum, VDD
     - 0.499%, 0.683%, 1.182%
     - 0.459%, 0.721%, 1.179%
   * - ``make ir-workload``, partition, top and sum, VSS
     - 0.397%, 0.595%, 0.992%
     - 0.404%, 0.636%, 1.040%
   * - ``make ir-bist``, partition, top and sum, VDD
     - 0.724%, 0.674%, 1.398%
     - 0.629%, 0.856%, 1.486%
   * - ``make ir-bist``, partition, top and sum, VSS
     - 0.618%, 0.698%, 1.316%
     - 0.563%, 0.729%, 1.292%

The new workload moves the memories' power by less than 0.1 mW, because the kit's memory Liberty charges every clock edge whether or not the memory is accessed, and the stack banks' clocks ran in every cycle before as well.
The cells' own power rose by 0.5 mW.
The top's own drop rose at its register tree's clock buffers, which the new delay chain moved, and every share and sum still passes.

Unchecked and open
------------------

- The partition's mutant bar (25 of 30) and the top's levels check, which follows it; the stack unit proofs hold all five survivors (tb/README.rst, Stack unit proofs).
- The top's ir check, a fault of the check's model of the partitions' current (signoff/pending).
- Thin margins: the skew across levels is 118.3 ps against 120 ps, set by the two flops behind the ECO stage's clock repeater, and the top's flops reach 366.6 ps against 380 ps.
- In the sign-off's memory model at 1.25 times the BIST load the partition reads 0.871% VDD and 0.977% VSS against its 0.75% share, with the sum of both levels at 2.172% and 2.519% (doc/plan.rst, Power); no check judges that model at that load.
- The scan_en delay figure of doc/integration.rst (836 ps at SS) is still the measurement of r10.
