Release 1.0
===========

Release 1.0 is commit f6bfa45.
Its layouts are run q-r8 of the partition and run t-r9 of the top, rebuilt from clean checkouts, and its whole sign-off runs are q-signoff-1.0 and t-signoff-1.0.
The design is not signed off: both levels end SIGNOFF OPEN, with the items that signoff/pending lists.

How the release run was made
----------------------------

The run used two clean checkouts that shared one build folder, which started empty.

.. list-table::
   :header-rows: 1

   * - Step
     - Checkout
     - Command
     - Result
   * - partition layout
     - 9b0e5b7
     - ``make final-quadrant THREADS=8``
     - q-r8 again: the same DEF, netlist, SPEF and views as run r8, byte for byte
   * - partition sign-off
     - 9b0e5b7
     - ``make signoff-quadrant SIGNOFF_JOBS=8``
     - q-signoff-1.0, SIGNOFF OPEN (ir, mutants), 2 h 48 min
   * - top layout
     - 938bc39
     - ``make final-top THREADS=8``
     - t-r9 again, the same DEF, netlist and SPEF as the run of runs/top_reset_and_ports.rst
   * - the project's checks
     - 938bc39
     - ``make signoff-checks THREADS=4``
     - all pass but ``ir-workload`` (below)
   * - hand-off views
     - 938bc39
     - ``make handoff THREADS=4``
     - every view of both levels in ``build/handoff``
   * - top sign-off
     - f6bfa45
     - ``make -o final signoff-top SIGNOFF_JOBS=14``
     - t-signoff-1.0, SIGNOFF OPEN (ir, levels)

The partition's RTL, constraints, bench and sign-off configuration are the same at all three commits, and the flow of each builds the same partition layout.
Between 938bc39 and f6bfa45 the flow moved the layout tool's own commands into hooks (tools/README.rst), and the top's sign-off configuration took the partition's power from its own whole run.
The flow of f6bfa45 rebuilds both levels to the same final DEF, netlist, SPEF and partition views (checksums compared), but the GDS merge stamps the time into each GDS, and the top's levels check finds the partition's own run by the checksum of its GDS.
The last step therefore kept the build (``-o final``) rather than stream the GDS files again.

A first whole run of the top at 938bc39 (t-signoff-1.0a) ended SIGNOFF OPEN with the same two items.
Its ir check took each partition at 142.3 mW, the sum of the partition's instance table, which leaves out the memories' estimates that the sign-off adds to each memory, and its levels check ran before the partition's run had ended.
t-signoff-1.0 replaces it, and runs/signoff.csv holds its figures.

The partition's lock check found no locked copies beside that checkout and printed N/A; the top's compared them and passed.
``signoff run --release`` was not run, since neither level passes.

Sign-off verdicts
-----------------

q-signoff-1.0:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 3433 s
   OPEN  ir           0 of 2 items passed, 3312 s
           fail drop/VDD: 0.74571 % (at most 0.6), 5.22 mV at memory_clock_buffer_322821 (171.126, 33.75)
           fail drop/VSS: 0.76214 % (at most 0.6), 5.33 mV at clkbuf_leaf_58_clk (88.938, 181.44)
   OPEN  mutants      1 of 2 items passed, 3572 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 2880 s
   PASS  drc          3 of 3 items passed, 3439 s
   SIGNOFF OPEN cgp_quadrant (not signed off): 25 passed; open: mutants, ir; not applicable: lock, frozen, antenna, rebuilt

t-signoff-1.0:

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 326 s
   PASS  gatesim      24 of 24 items passed, 632 s
   PASS  electrical   25 of 25 items passed, 1103 s
   PASS  slack        84 of 84 items passed, 1120 s
   PASS  mutants      2 of 2 items passed, 1357 s
   OPEN  ir           0 of 2 items passed, 2048 s
           fail drop/VDD: 3.9879 % (at most 1.8), 27.9 mV at u_quadrant3 (358.992, 325.08)
           fail drop/VSS: 3.9386 % (at most 1.8), 27.6 mV at u_quadrant0 (97.632, 108)
   PASS  constrained  33 of 33 items passed, 2778 s
   PASS  drc          3 of 3 items passed, 3554 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail cgp_quadrant: build/signoff/cgp_quadrant/report.json says OPEN, but changed since: rtl/common/cgp_reset_sync.sv
   SIGNOFF OPEN cgp_top (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's ir check takes each partition's 195.1 mW in at the midpoint of each of its M6 pin straps, which is not where a partition draws its current, so the item is held against the check (a 'tool:' row in signoff/pending), and ``make ir-workload`` and ``make ir-bist`` stand in.
The levels check reads the partition's own run, which is OPEN, and also names the reset synchronizer as changed since that run; only the top uses it, so a partition run at f6bfa45 would judge the same netlist, but none was made.

The project's checks
--------------------

From ``make signoff-checks`` at 938bc39 on the release layouts:

.. code-block:: text

   chains 64, flops 55101, lockup latches 130
   scan shift: 64 chains, longest 862, 1740 edges, 56323 bits checked, 0 mismatches
   Verdict: EQUIVALENT (exit 0) ... cgp_quadrant
   Verdict: EQUIVALENT (exit 0) ... cgp_top
   xcheck: IDCODE 1c6f0001
   xcheck: 12 outputs checked on 3482 samples to cycle 1741, 0 unknown
   PASS cgp_top: routed setup WNS +0.0 ps, TNS 0.0 ps, hold WNS +10.9 ps
   PASS cgp_quadrant: routed setup WNS +13.9 ps, TNS 0.0 ps, hold WNS +10.4 ps
   PASS M4.S.2: 0 marker edges
   PASS func_fast: flat setup WNS +0.0 ps, TNS 0.0 ps, hold WNS +10.4 ps
   PASS clock_order_across_clk_slow: partition means +48.6 (u_quadrant3) to +66.5 ps (u_quadrant0) from the top's 362.1 ps, window +30 to +80 ps
   PASS cgp_top: SLVT 6.5% of 59817 standard cells (LVT 55910, SLVT 3907), limit 28%
   OPEN cgp_quadrant VDD 1.099% (7.70 mV) at memory_clock_buffer_722825/VDD on M1 (171.13, 70.47), 438505 pins, listed as ir_bist_cgp_quadrant
   PASS sum VDD 1.749% (cgp_quadrant 1.099% + cgp_top 0.649%), limit 3.00%
   PASS sum VSS 1.536% (cgp_quadrant 0.843% + cgp_top 0.693%), limit 3.00%

``make ir-workload`` failed there, on the partition's drop at the workload, which had no open item at that commit:

.. code-block:: text

   FAIL cgp_quadrant VDD 1.809% (12.67 mV) at u_record_unit.g_function_group\[1\].g_bank\[0\].u_bank.u_ram/VDD on M1 (165.32, 19.10), 438505 pins, over 0.60% and not listed in signoff/pending
   FAIL sum VDD 2.733% (cgp_quadrant 1.809% + cgp_top 0.924%), over 2.40% and not listed in signoff/pending

The partition's power there is that of its whole run's power check, with each memory's estimate added as the sign-off adds it.
The 24 memories draw 132 mW of the partition's 142 mW of simulated power, at the figure of the kit's memory Liberty, which is an estimate, and each record bank draws 8.4 mW with its estimate.
The miss is now listed (ir_workload_cgp_quadrant and ir_workload_sum), and ``make ir-workload`` from the checkout at f6bfa45, on the same build and the top's power of t-signoff-1.0, ends OPEN on the same figures:

.. code-block:: text

   OPEN cgp_quadrant VDD 1.809% (12.67 mV) at u_record_unit.g_function_group\[1\].g_bank\[0\].u_bank.u_ram/VDD on M1 (165.32, 19.10), 438505 pins, listed as ir_workload_cgp_quadrant
   PASS cgp_top VDD 0.924% (6.47 mV) at u_quadrant2/VDD on M1 (97.63, 325.08), 639100 pins
   OPEN sum VDD 2.733% (cgp_quadrant 1.809% + cgp_top 0.924%), over 2.40%, listed as ir_workload_sum
   PASS sum VSS 1.903% (cgp_quadrant 0.809% + cgp_top 1.094%), limit 2.40%

BIST and TAP on the final netlists
----------------------------------

``make netlist-bist`` runs the testbench on the top's final netlist with the partition's final netlist in each of its four places, with the kit's cell models and no delays.
``bist_tap`` reads IDCODE after ``trst_n``, shifts through BYPASS (one bit of delay, capture 0), and starts the BIST from the TAP; ``bist_axi`` starts it over AXI4-Lite.

.. code-block:: text

   test bist_tap seed 1 clk period 833 ps
   bist from the tap took 2573 cycles
   BENCH PASS
   test bist_axi seed 1 clk period 833 ps
   FIGURE bist_cycles 2573
   BENCH PASS
   2 passed, 0 failed

The planted-fault run (``+test=bist_fault``: read bit 37 held at 0 in one stack bank and one record bank of every partition and in one lookup bank) ran in the sign-off's gate-level check on the final netlists, and reported every fault from both starts (q-signoff-1.0, gatesim, seed 1):

.. code-block:: text

   BIST_RESULT 1f after the AXI4-Lite start, expected 1f
   BIST_MAP0 000402 after the AXI4-Lite start, expected 000402
   BIST_MAP1 020008 after the AXI4-Lite start, expected 020008
   BIST_MAP2 200020 after the AXI4-Lite start, expected 200020
   BIST_MAP3 800080 after the AXI4-Lite start, expected 800080
   BIST_MAP_TOP 40 after the AXI4-Lite start, expected 40
   BIST_RESULT 1f after the TAP start, expected 1f
   BIST_MAP_TOP 40 after the TAP start, expected 40
   cycles 8734, axi writes 1 reads 188, events 0 0 0 0
   BENCH PASS

The run takes 8,734 cycles in all for the two BIST runs and the reads of every fail map; each BIST run takes 2,573 cycles, against the 10,000 allowed.

Landing checks
--------------

The landing checks (``.ci/run``) passed 43 of 43 steps on a clean checkout of f6bfa45 in 59 minutes, run beside the top's sign-off run at a lower priority.
