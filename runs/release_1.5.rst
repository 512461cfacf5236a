Release 1.5
===========

Release 1.5 is commit b44a2d6.
Its layouts are run q-r16 of the partition, unchanged since release 1.4, and run t-r20 of the top, and its whole sign-off runs are q-signoff-1.5 and t-signoff-1.5, made from a clean checkout.
The design is not signed off: both levels end SIGNOFF OPEN with the items that signoff/pending lists, and every project check passes.

Changes since release 1.4
-------------------------

- The TAP refuses a BIST start whose Update-DR comes while ``rst_n`` is low, whatever ``tck`` does after it (doc/interface.rst, Resets).
- The testbench runs ``bist_tap_reset`` after ``resets`` (``+then``), which keeps twelve runs.
- The top's clock tree is built without ``BUFx12_ASAP7_75t_L``.

The fault
---------

A start updated while the ``clk`` domain was in reset found both of the TAP's request channels busy, because the ``clk`` side held every acknowledge high in reset.
It waited in ``start_pending`` and was raised at the third rising edge of ``tck`` after the domain had left reset, whenever that edge came.
With ``tck`` stopped after the start, or running slowly, the request reached the arbiter after the table initialization and was granted, and the BIST zeroed the tables that software had loaded since the reset.

The bench run ``bist_tap_reset`` drives this twice: ``rst_n`` falls, a start is updated three ``tck`` cycles later, ``rst_n`` rises 16 ``clk`` cycles after the edge into Run-Test/Idle, and software loads 40 table slots and clears the records; ``tck`` is stopped from that edge in the first case and runs at 100 ns in the second.
On the RTL of release 1.4 (and commit 0a670da) it fails with 9 errors:

.. code-block:: text

   ERROR cycle 44041 TAP start in rst_n, tck stopped: STATUS 00000007 shows a BIST, 3838 cycles after rst_n rose
   ERROR cycle 46623 TAP start in rst_n, tck stopped: BIST_CYCLES 2573, expected 0
   ERROR cycle 47995 TAP start in rst_n, tck stopped: 40 of 40 loaded entries differ, first ENTRY1591 = 0000000000000000, expected 047f4ffdcfa57a6c
   ERROR cycle 47995 TAP start in rst_n, tck stopped: tap bist status 0014, expected refused
   ERROR cycle 50940 TAP start in rst_n, tck at 100 ns: STATUS 00000007 shows a BIST, 376 cycles after rst_n rose
   ERROR cycle 64271 TAP start in rst_n, tck at 100 ns: tap bist status 0011, expected refused

The ``clk`` side's request synchronizers now run through the reset, and there an acknowledge can only fall (commit d89fde1).
A request raised in reset therefore waits at the boundary of the domain, reaches the arbiter as the domain leaves reset and is refused by the table initialization, while a request that was acknowledged before the reset still gives no second start.
A start takes the first free request channel or joins a request that still waits, and no start waits in the TAP for a later edge of ``tck``.
Every bench run passes, ``bist_tap_reset`` included, and the four-state reset check passes in both release orders on the RTL and on the synthesized and routed netlists.

The layout
----------

The mend drew a new netlist of the top (38,379 cells against 38,344), and the first layout of it, run t-r19, stopped at global route with setup at -32.9 ps after repair, past the route stage's 25 ps gate.
The tree builder had put a ``BUFx12_ASAP7_75t_L`` at the top of the tree of ``clk``, 162 um from the root buffer and driving twelve loads over 170 um (71 fF estimated, 96 fF on the global routes).
Its slow edge held the control's gated branch about 50 ps late at FF, so the bridge-to-control paths between ``aclk`` and ``clk`` missed hold by 7,019 ps in all before repair (1,133 ps on t-r18), and hold repair cost the setup that repair had won at the control's ``bist_start`` and at a link's request gate.

.. code-block:: text

   t-r19 global route: setup WNS -65.461 ps, TNS -221.727 ps, hold WNS -64.807 ps, TNS -7018.850 ps
   t-r19 repaired on global routes: setup WNS -32.892 ps, TNS -1124.367 ps, hold WNS 5.574 ps, TNS 0.000 ps
   t-r20 global route: setup WNS -52.957 ps, TNS -134.960 ps, hold WNS -31.073 ps, TNS -1112.569 ps
   t-r20 repaired on global routes: setup WNS 0.000 ps, TNS 0.000 ps, hold WNS 7.779 ps, TNS 0.000 ps
   t-r20 detailed route, extracted: setup WNS 0.000 ps, TNS 0.000 ps, hold WNS 4.773 ps, TNS 0.000 ps

With BUFx12 left out of the top's tree cells (commit 735939d) the tree has a repeater on its trunk as on t-r18, and the top routes with no router violation; after the ECO stage setup is 0.0 ps and hold +8.5 ps.
Two bounds on the tree's wire between cells (``-distance_between_buffers`` of 80 and 50 um) were tried first on the same placement and stopped the clock stage: they made the top's latest flop 28 and 89 ps later by the estimate, past the cap and the order window that the partitions' fixed insertion leaves.
There are no ECO scripts or metal patches outside the flow.

A mutant the sign-off drew on the mended TAP, the first stage of the second request channel's acknowledge synchronizer inverted, survived the first whole run of the top (t-signoff-1.5a, on 735939d), since with the first free channel taken no bench run used the second.
``bist_tap_reset`` therefore got a third case, two starts whose Update-DR states lie five ``tck`` cycles apart, of which the second, arriving during the BIST, must be refused (commit b44a2d6).
With the mutant put into a scratch copy of the RTL the case fails (``tap bist status 0011, expected done with the second start refused``) and the other cases pass; on the RTL every run passes.

How the release run was made
----------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Checkout
     - Command
     - Result
   * - release layouts
     - clean checkout of 735939d, moved to b44a2d6 (which changes only the bench)
     - ``make final THREADS=8``
     - q-r16 and t-r20, the same DEFs as the project's own checkout and, for the partition, as release 1.4 (checksums compared); nothing was rebuilt at b44a2d6
   * - whole sign-off runs
     - the same
     - ``make signoff-quadrant SIGNOFF_JOBS=7`` and ``make signoff-top SIGNOFF_JOBS=7`` side by side at 735939d, then ``make signoff-top SIGNOFF_JOBS=8`` at b44a2d6
     - q-signoff-1.5 SIGNOFF OPEN (mutants; 27 pass) in 76 minutes; t-signoff-1.5a SIGNOFF OPEN (ir, levels; 27 pass) in 65 minutes; t-signoff-1.5 SIGNOFF OPEN (ir, levels; 27 pass) in 65 minutes
   * - the project's checks
     - the same, at 735939d
     - ``make signoff-checks THREADS=6``
     - all pass (144 PASS lines, no FAIL) in 13 minutes, after both whole runs; ``make handoff`` then built the views of both levels
   * - landing checks
     - clean checkout of b44a2d6, empty ``HOME``
     - ``.ci/run``
     - 44 of 44 passed, in 28 minutes beside the top's second whole run

The partition's whole run and the project's checks were made at 735939d; b44a2d6 changes only the top's bench, which neither reads.
The clean checkout stood beside the project's own, so the lock check compared the testbench and limits with the lock copy and passed at both levels.

Sign-off verdicts
-----------------

q-signoff-1.5:

.. code-block:: text

   PASS  power        3 of 3 items passed, 1334 s
   PASS  slack        72 of 72 items passed, 1424 s
   PASS  ir           2 of 2 items passed, 1643 s
   PASS  drc          3 of 3 items passed, 2169 s
   OPEN  mutants      1 of 2 items passed, 2430 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  clocks       20 of 20 items passed, 4542 s
   SIGNOFF OPEN cgp_quadrant (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals that of q-signoff-1.4 on the same layout: setup +12.0 ps at SS (+139.5 ps at TT and +182.8 ps at FF between registers), hold +28.5, +15.9 and +9.6 ps, ir 0.435% VDD and 0.383% VSS, 195.98 mW, coverage 100.0% and 99.10%, and mutants 25 of 30 and 19 of 20 with the same survivors.

t-signoff-1.5:

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 158 s
   PASS  slack        96 of 96 items passed, 893 s
   PASS  power        5 of 5 items passed, 1002 s
   OPEN  ir           0 of 2 items passed, 1798 s
           fail drop/VDD: 3.846 % (at most 1.8), 26.9 mV at u_quadrant3 (357.853, 326.417)
           fail drop/VSS: 3.9474 % (at most 1.8), 27.6 mV at u_quadrant0 (97.632, 108)
   PASS  clocks       44 of 44 items passed, 2885 s
   PASS  mutants      2 of 2 items passed, 3137 s
   PASS  drc          3 of 3 items passed, 3849 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN cgp_top (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Hold slack is +25.3 ps at SS, +14.6 ps at TT and +8.4 ps at FF; setup reads 0.0 ps where lockup latches borrow, and flat timing gives the top's flip-flops alone +14.8 ps at SS.
The crossings check passes with the TAP's request synchronizers running through the ``clk`` reset.
The mutant check caught 28 of 30 and 18 of 20 (survivors 8, 28, 99 and 108, as in release 1.4), and coverage is 99.81% of lines and 99.44% of branches.
Power is 837.1 mW, of which the top's own cells draw 11.7 mW, and the top's cell area after routing is 7,923 um2.
The ir check, a fault of its model of the partitions' current (signoff/pending), reads what it read in release 1.4; it was tried again and fails as before.
t-signoff-1.5a, on the same layout at 735939d, gave the same figures but caught 27 of 30 mutants (survivor 22 above).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (q-r16, t-r18)
     - Release 1.5 (q-r16, t-r20)
   * - top, registers, synthesized and routed standard cells
     - 11,258; 38,344 and 51,783
     - 11,255; 38,379 and 50,845
   * - whole design, routed standard cells
     - 348,319
     - 347,381
   * - hold at SS and FF, sign-off, top
     - +23.1 and +7.3 ps
     - +25.3 and +8.4 ps
   * - flat timing: the top's flip-flops' setup at SS, hold at FF
     - +20.0 ps, +7.6 ps
     - +14.8 ps, +8.5 ps
   * - top flops' insertion at SS
     - 330.5 to 364.0 ps
     - 335.4 to 374.5 ps
   * - skew in the top, in a partition, across levels, at SS
     - 33.5, 31.6, 96.9 ps
     - 39.1, 31.6, 87.7 ps
   * - partitions' means after the top's, at SS
     - +38.3 to +60.6 ps
     - +39.0 to +51.9 ps
   * - register branch delay cells; late clock cells swapped to SLVT
     - 1; 16
     - 0; 37
   * - SLVT share of the top
     - 7.4%
     - 7.9%
   * - power at the workload, sign-off: top with four partitions (the top's own cells)
     - 836.8 mW (11.5 mW)
     - 837.1 mW (11.7 mW)
   * - ``make ir-bist``, partition, top and sum, VDD and VSS
     - 0.675, 0.880, 1.555%; 0.535, 0.832, 1.367%
     - 0.675, 0.830, 1.504%; 0.535, 0.728, 1.263%
   * - ``make ir-workload``, partition, top and sum, VDD and VSS
     - 0.543, 0.659, 1.202%; 0.545, 0.529, 1.075%
     - 0.543, 0.594, 1.136%; 0.545, 0.453, 0.998%
   * - ``scan_en`` delay chain, SS, TT and FF
     - 836.6, 562.8 and 418.9 ps
     - 835.8, 562.2 and 418.5 ps

Not run or not closed
---------------------

- The partition's mutant bar stays open at 25 of 30, and the top's ir check stays a fault of the check (3.846% VDD and 3.947% VSS); the top's levels check follows the partition.
- ``signoff run --release`` was not run, since neither level passes.
- The drop in the sign-off's memory model at 1.25 times the BIST load (``make ir-bist IR_MACRO_POWER=liberty``) was not run on r20; on r18, with the same partition, the partition read 0.870% VDD and 0.977% VSS against its 0.75% share.
- ``make prove-stack`` was not run again; the stack unit and the partition's RTL have not changed since its run on 2c07d90.
- The hand-off views were built (``make handoff``), and the top's pin table is the same as release 1.4's; the other views were not compared with release 1.4's.
- The TAP's behaviour under ``tck`` much slower than 50 MHz is tested at 100 ns only; the window in which a start after the reset can be refused with a waiting one (doc/interface.rst, Resets) has no run of its own.

