Release 1.3
===========

Release 1.3 is commit f8861b1.
Its layouts are run q-r13 of the partition and run t-r14 of the top, and its whole sign-off runs are q-signoff-1.3 and t-signoff-1.3, made from a clean checkout.
The design is not signed off: both levels end SIGNOFF OPEN with the items that signoff/pending lists, and the project's clock check finds the top's latest flop 4.1 ps over its 380 ps limit.
Release 1.2 (commit 3077cf7, release_1.2.rst) and the earlier releases stay on record.

Changes since release 1.2
-------------------------

- The top's registers are written through 201 clock gates in groups of nine or more, in place of an enable multiplexer in front of each flop, and the lookup's compare reads its tags from the request's queue entry instead of two copies of them (top_clock_gates.rst, doc/plan.rst, RTL freeze). The port registers and the queue entries' result fields keep their multiplexers, since their data changes at the clock edge and a gated register there took the next cycle's data in the zero-delay simulation of the mutant check.
- The top's clock tree is built from the ``clk`` pin over every gated branch while the partitions' trunk is off the net, with leaves of at most 36 um, an SLVT root buffer and the trunk's repeater beside the spine's middle column.
- The register branch's delay chain is set by a rule in the top's clock stage from the partition's own insertion, which its views session now writes, with the last cell's size and threshold voltage chosen as well (doc/plan.rst, Clocks and modes). t-r14 takes one SLVT ``BUFx6f``.
- The partition's tree builder holds each leaf within 36 um, so no flop hangs far from its leaf buffer, and the ECO stage's clock repeater is gone; the partition's skew falls from 54.1 to 28.5 ps.
- The top's ECO stage repairs the hold of scan links with ``scan_en`` free.
- Flat timing gives the ``scan_en`` delay chain's time in shift, and ``make cell-breakdown`` sorts each level's cells by unit and kind (cell_breakdown.rst).
- ``make prove-stack`` proves survivor 25 of the partition in the write order of the mutant check's simulator and keeps the other order as an open run with its trace (tb/README.rst, Stack unit proofs).

How the release run was made
----------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Checkout
     - Command
     - Result
   * - release layouts
     - clean checkout of 84cd3f2
     - ``make final THREADS=8``
     - q-r13 and t-r14, 13 minutes; the partition's DEF is the same as that of the integration checkout (checksums compared), and t-r14's flat timing equals t-i9's
   * - whole sign-off runs
     - the same, with f8861b1's signoff/pending
     - ``make signoff-quadrant SIGNOFF_JOBS=7`` and ``make signoff-top SIGNOFF_JOBS=7``, side by side
     - q-signoff-1.3 SIGNOFF OPEN (mutants; 26 pass) in 105 minutes, and t-signoff-1.3 SIGNOFF OPEN (ir, levels; 26 pass) in 107 minutes; the lock check is N/A in both, since the clean checkout stood where no lock copy is, and ``signoff lock`` passes in the project's own checkout
   * - the project's checks
     - the same, beside the sign-off runs
     - the targets of ``make signoff-checks``, THREADS=2
     - all pass but the top's clock insertion at SS (384.1 ps, listed in signoff/pending by f8861b1); ``make ir-workload`` was run again after the top's power check had written its table

The whole run of the top first stopped at once, because a project row of signoff/pending began with the configuration's name (commit f8861b1 renames it); it was started again 12 minutes after the partition's.
``make signoff`` runs the same steps one after another; they were run side by side to fit the session, as in release 1.2.

Sign-off verdicts
-----------------

q-signoff-1.3:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 647 s
   PASS  power        3 of 3 items passed, 1758 s
   PASS  slack        72 of 72 items passed, 2064 s
   PASS  ir           2 of 2 items passed, 3168 s
   PASS  gatesim      24 of 24 items passed, 3542 s
   PASS  drc          3 of 3 items passed, 3543 s
   OPEN  mutants      1 of 2 items passed, 3860 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  clocks       20 of 20 items passed, 6283 s
   SIGNOFF OPEN cgp_quadrant (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup slack is +7.4 ps at SS, +110.9 ps at TT and +126.1 ps at FF, and hold +27.9, +17.2 and +10.1 ps, in every mode; the worst clock-pin slew at TT is 34.7 ps and the ir check reads 0.396%.

t-signoff-1.3:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 1443 s
   PASS  gatesim      24 of 24 items passed, 1448 s
   PASS  slack        84 of 84 items passed, 1466 s
   PASS  power        5 of 5 items passed, 1549 s
   PASS  lvs          7 of 7 items passed, 2048 s
   OPEN  ir           0 of 2 items passed, 2680 s
           fail drop/VDD: 3.846 % (at most 1.8), 26.9 mV at u_quadrant3 (357.853, 326.417)
           fail drop/VSS: 3.9476 % (at most 1.8), 27.6 mV at u_quadrant0 (97.632, 108)
   PASS  mutants      2 of 2 items passed, 4289 s
   PASS  clocks       44 of 44 items passed, 4528 s
   PASS  drc          3 of 3 items passed, 6392 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail cgp_quadrant: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF OPEN cgp_top (not signed off): 26 passed; open: ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

Hold slack is +25.4 ps at SS, +16.4 ps at TT and +9.4 ps at FF; setup reads 0.0 ps where lockup latches borrow, and flat timing gives the top's flip-flops alone +14.8 ps at SS.
The mutant check caught 28 of 30 and 18 of 20 (survivors 8, 28, 99 and 108), and coverage is 99.81% of lines and 99.44% of branches.
The top's levels check ran before the partition's report existed, as in release 1.2, and the item is the one that signoff/pending lists.

Before and after
----------------

.. list-table:: Synthesized standard cells of the top by unit
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Release 1.3
   * - ``cgp_link_ingress`` (four)
     - 8,466 to 8,596 each, 34,196
     - 6,495 to 6,538 each, 26,057
   * - ``cgp_lookup``
     - 7,646
     - 5,884
   * - ``cgp_link_egress`` (four)
     - 609 to 616 each, 2,448
     - 548 to 550 each, 2,197
   * - ``cgp_control``
     - 4,268
     - 3,441
   * - ``cgp_axil_bridge``
     - 439
     - 358
   * - ``cgp_tap``
     - 335
     - 318
   * - top's own logic
     - 83
     - 84
   * - total (registers)
     - 49,415 (12,025)
     - 38,339 (11,257)

.. list-table:: Both levels
   :header-rows: 1

   * - Figure
     - Release 1.2 (q-r12, t-r13)
     - Release 1.3 (q-r13, t-r14)
   * - top, synthesized and routed standard cells
     - 49,415 and 59,864
     - 38,339 and 62,706
   * - top, hold buffers and repair buffers in the layout
     - 2,563 and 6,189
     - 16,120 and 5,733
   * - top, placed area of macros, blocks and cells after routing
     - 172,919 um2
     - 172,829 um2
   * - partition, synthesized and routed standard cells
     - 57,362 and 78,620
     - 57,362 and 77,420
   * - whole design, routed standard cells
     - 374,344
     - 372,386
   * - setup at SS and FF, sign-off (partition; top)
     - +14.9 and +219.3 ps; 0.0 ps (latches that borrow)
     - +7.4 and +126.1 ps; 0.0 ps (latches that borrow)
   * - hold at SS and FF, sign-off (partition; top)
     - +27.7 and +7.3 ps; +22.7 and +5.3 ps
     - +27.9 and +10.1 ps; +25.4 and +9.4 ps
   * - flat timing: the top's flip-flops' setup at SS, hold at FF
     - +23.9 ps, +6.6 ps
     - +14.8 ps, +9.9 ps
   * - top flops' insertion at SS
     - 344.6 to 366.6 ps
     - 352.5 to 384.1 ps
   * - skew in the top, in a partition, across levels, at SS
     - 22.0, 54.1, 118.3 ps
     - 31.6, 28.5, 98.7 ps
   * - partitions' means after the top's, at SS
     - +58.6 to +70.8 ps
     - +55.8 to +76.0 ps
   * - power at the workload, sign-off: partition, top with four partitions
     - 195.61 mW, 853.5 mW
     - 195.56 mW, 837.4 mW (the top's own cells 12.0 mW against 28.1 mW)
   * - ``make ir-bist``, partition, top and sum, VDD and VSS
     - 0.629, 0.856, 1.486%; 0.563, 0.729, 1.292%
     - 0.667, 0.846, 1.513%; 0.557, 0.765, 1.322%
   * - ``make ir-workload``, partition, top and sum, VDD and VSS
     - 0.459, 0.721, 1.179%; 0.404, 0.636, 1.040%
     - 0.508, 0.524, 1.031%; 0.483, 0.439, 0.922%
   * - ``scan_en`` delay chain, SS, TT and FF
     - 836 and 418 ps at SS and FF (r10)
     - 838.5, 564.1 and 419.8 ps
   * - landing checks (``make ci``)
     - 22 minutes, 42 steps
     - 31 minutes beside both whole sign-off runs, 42 steps

The top's synthesized cells fall by 11,076 and its registers by 768, but its routed cells rise by 2,842: without the enable multiplexers most register-to-register paths are direct wires between gated branches of the clock tree, whose spread at FF reaches 40 ps, and hold repair pads them with 13,557 delay cells more than before.
The top's placed cell area after routing is therefore only 90 um2 below release 1.2's.

Not run or not closed
---------------------

- The top's clock insertion is open: 384.1 ps at SS against 380 ps (signoff/pending, top_clock_gates.rst).
- The top's ir check stays a fault of the check, tried again: 3.846% VDD and 3.948% VSS, the same as in release 1.2.
- ``signoff run --release`` was not run, since neither level passes.
- The drop in the sign-off's memory model at 1.25 times the BIST load (``IR_MACRO_POWER=liberty``) and ``make prove-stack`` were not run on this release; the stack unit and the partition's RTL have not changed since the proofs' run on 2c07d90.
- The hand-off views were built (``make handoff``) but not compared with those of release 1.2.
- Synthesis without the register rules was measured (cell_breakdown.rst) but not adopted: it saves nothing at the top, and the partition's 4,328 cells were not placed or routed in this release.
