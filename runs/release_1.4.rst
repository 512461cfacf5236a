Release 1.4
===========

Release 1.4 is commit f94ce57.
Its layouts are run q-r16 of the partition and run t-r18 of the top, and its whole sign-off runs are q-signoff-1.4 and t-signoff-1.4, made from a clean checkout.
The design is not signed off: both levels end SIGNOFF OPEN with the items that signoff/pending lists, and every project check passes.

Changes since release 1.3.1
---------------------------

- The AXI4-Lite slave takes a read and a write that both wait in turn, and takes the ``clk`` domain's reset state from ``rst_n`` through a two-stage synchronizer on ``clk`` without a clear (top_interface_faults.rst).
- The TAP raises a BIST start at the edge that leaves Update-DR, and its request flops clear as soon as ``trst_n`` is low.
- The memories' setup and hold checks take the 10% derate of their typical-only views at both levels, in the constraints and in flat timing.
- The partition is synthesized at high effort, its stack banks hang one buffer lower on the register tree, its clock buffers are legalized before they move beside the via stacks, and its core is fixed at the RTL freeze's 186.624 x 203.04 um.
- The testbench runs ``axi_turns`` after ``interlock`` and ``bist_tap_parked`` after ``bist_tap`` (``+then``), which keeps twelve runs; ``tests/bridge_reset`` and ``make xcheck-synth`` join the landing checks.

How the release run was made
----------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Checkout
     - Command
     - Result
   * - release layouts
     - clean checkout of f94ce57
     - ``make final THREADS=8``
     - q-r16 and t-r18, the same DEFs as the project's own checkout (checksums compared)
   * - whole sign-off runs
     - the same
     - ``make signoff-quadrant SIGNOFF_JOBS=7`` and ``make signoff-top SIGNOFF_JOBS=7``, side by side
     - q-signoff-1.4 SIGNOFF OPEN (mutants; 27 pass) in 63 minutes, and t-signoff-1.4 SIGNOFF OPEN (ir, levels; 27 pass) in 59 minutes
   * - the project's checks
     - the same
     - ``make signoff-checks THREADS=6``
     - all pass (144 PASS lines, no FAIL) in 9 minutes, after both whole runs; ``make handoff`` then built the views of both levels
   * - landing checks
     - clean checkout of fa9cb5b (f94ce57 with the run records and the floorplan check's rule for a fixed core), empty ``HOME``
     - ``.ci/run``
     - 44 of 44 passed, in 18 minutes

A first rehearsal of the landing checks, on de5ab0d, failed ``check-floorplan``: its rule asked the netlist to fill 63% of a core that followed it, and q-r16's netlist fills 61.8% of the freeze's core. Commit fa9cb5b checks a fixed core against the setting and the netlist against the target as a ceiling; it passes on q-r16 and fails on q-d2's placed DEF, whose core followed the netlist.

The clean checkout stood beside the project's own, so the lock check compared the testbench and limits with the lock copy and passed at both levels.

Earlier attempts in the same checkout, on the way to f94ce57:

- q-signoff-1.4a on q-r14 (e8ec419, the checkout moved to c9bb572 during the run; the two differ in the top's bench list, the bench's ``+then`` option, which the partition's runs do not use, and documents): SIGNOFF OPEN with the mutant bar, setup +10.6 ps at SS.
- t-signoff-1.4a on t-r16: the design check failed, since the bench listed fourteen runs against twelve; the run was stopped.
- t-signoff-1.4b on t-r16 with twelve runs (c9bb572): SIGNOFF OPEN (ir 3.436% VDD and 4.002% VSS, levels); mutants 28 of 30.
- On q-r14 and t-r16 ``make ir-bist`` failed at 0.846% VDD in the partition, which the clock stage's change mends (q-r15, t-r17); runs q-signoff-1.4b and t-signoff-1.4c on them were stopped once the partition's outline was seen to have shrunk with the high-effort netlist, and a first t-signoff-1.4 on t-r18 was ended by the machine's memory limit while a drop analysis ran beside both whole runs.

Sign-off verdicts
-----------------

q-signoff-1.4:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 1250 s
   PASS  power        3 of 3 items passed, 1222 s
   PASS  ir           2 of 2 items passed, 1726 s
   PASS  drc          3 of 3 items passed, 1844 s
   OPEN  mutants      1 of 2 items passed, 2078 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  clocks       20 of 20 items passed, 3777 s
   SIGNOFF OPEN cgp_quadrant (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +12.0 ps at SS, +139.5 ps at TT and +182.8 ps at FF, hold +28.5, +15.9 and +9.6 ps; the sign-off notes that paths touching the memories are estimates, since their views are typical only.
The worst setup path at SS runs from the ``bist_start`` pin into the partition's march engine, and the worst hold path at FF into a record bank's write address.
The ir check reads 0.435% VDD and 0.383% VSS, power is 195.98 mW, and coverage 100.0% of lines and 99.10% of branches.
The mutant check caught 25 of 30 and 19 of 20 in control logic, with the survivors of release 1.3.1 (10, 14, 23, 25 and 30).

t-signoff-1.4:

.. code-block:: text

   PASS  slack        96 of 96 items passed, 787 s
   PASS  power        5 of 5 items passed, 750 s
   OPEN  ir           0 of 2 items passed, 1134 s
           fail drop/VDD: 3.8459 % (at most 1.8), 26.9 mV at u_quadrant3 (357.853, 326.417)
           fail drop/VSS: 3.9474 % (at most 1.8), 27.6 mV at u_quadrant0 (97.632, 108)
   PASS  crossings    13 of 13 items passed, 134 s
   PASS  clocks       44 of 44 items passed, 2183 s
   PASS  mutants      2 of 2 items passed, 2793 s
   PASS  drc          3 of 3 items passed, 3302 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail cgp_quadrant: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF OPEN cgp_top (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Hold slack is +23.1 ps at SS, +13.9 ps at TT and +7.3 ps at FF; setup reads 0.0 ps where lockup latches borrow, and flat timing gives the top's flip-flops alone +20.0 ps at SS.
The crossings check passes with the bridge's new synchronizer under the reset scheme.
The mutant check caught 28 of 30 and 18 of 20 (survivors 8, 28, 99 and 108, as in release 1.3.1), and coverage is 99.81% of lines and 99.45% of branches.
Power is 836.8 mW, of which the top's own cells draw 11.5 mW, and the top's cell area after routing is 7,998 um2.
The ir check, a fault of its model of the partitions' current (signoff/pending), reads what it read on the same outline in release 1.3.1.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1 (q-r13, t-r15)
     - Release 1.4 (q-r16, t-r18)
   * - partition, synthesized and routed standard cells
     - 57,362 and 77,420
     - 52,903 and 74,134
   * - top, synthesized and routed standard cells
     - 38,339 and 53,441
     - 38,344 and 51,783
   * - whole design, routed standard cells
     - 363,121
     - 348,319
   * - setup at SS and FF, sign-off (partition; top)
     - +7.4 and +126.1 ps; 0.0 ps (latches that borrow)
     - +12.0 and +182.8 ps, with the memories' checks derated; 0.0 ps (latches that borrow)
   * - hold at SS and FF, sign-off (partition; top)
     - +27.9 and +10.1 ps; +27.1 and +8.2 ps
     - +28.5 and +9.6 ps; +23.1 and +7.3 ps
   * - flat timing: the top's flip-flops' setup at SS, hold at FF
     - +21.3 ps, +9.4 ps
     - +20.0 ps, +7.6 ps
   * - top flops' insertion at SS
     - 338.5 to 371.8 ps
     - 330.5 to 364.0 ps
   * - skew in the top, in a partition, across levels, at SS
     - 33.4, 28.5, 85.2 ps
     - 33.5, 31.6, 96.9 ps
   * - partitions' means after the top's, at SS
     - +42.7 to +56.9 ps
     - +38.3 to +60.6 ps
   * - SLVT share, partition and top
     - 14.6% and 9.0%
     - 10.1% and 7.4%
   * - power at the workload, sign-off: partition, top with four partitions (the top's own cells)
     - 195.56 mW, 837.3 mW (11.9 mW)
     - 195.98 mW, 836.8 mW (11.5 mW)
   * - sign-off ir check, partition, VDD and VSS
     - 0.396%, 0.367%
     - 0.435%, 0.383%
   * - ``make ir-bist``, partition, top and sum, VDD and VSS
     - 0.667, 0.843, 1.510%; 0.557, 0.730, 1.287%
     - 0.675, 0.880, 1.555%; 0.535, 0.832, 1.367%
   * - ``make ir-workload``, partition, top and sum, VDD and VSS
     - 0.508, 0.448, 0.955%; 0.483, 0.430, 0.913%
     - 0.543, 0.659, 1.202%; 0.545, 0.529, 1.075%
   * - ``scan_en`` delay chain, SS, TT and FF
     - 838.5, 564.1 and 419.8 ps
     - 836.6, 562.8 and 418.9 ps

Not run or not closed
---------------------

- The partition's mutant bar stays open at 25 of 30, and the top's ir check stays a fault of the check (3.846% VDD and 3.947% VSS); the top's levels check follows the partition.
- ``signoff run --release`` was not run, since neither level passes.
- The drop in the sign-off's memory model at 1.25 times the BIST load (``make ir-bist IR_MACRO_POWER=liberty``) was run on r18: the partition reads 0.870% VDD and 0.977% VSS against its 0.75% share, as on r15, the top 1.309% and 1.551%, and the sums 2.179% and 2.528% stay inside 3%. No check judges that model at BIST, so it is a weakness rather than an open item.
- ``make prove-stack`` was not run again; the stack unit and the partition's RTL have not changed since its run on 2c07d90.
- The hand-off views were built (``make handoff``) but not compared with those of release 1.3.1.
