Release 1.1
===========

Release 1.1 is commit ac44595.
Its layouts are run q-r10 of the partition and run t-r11 of the top, and its whole sign-off runs are q-signoff-1.1 and t-signoff-1.1.
The design is not signed off: both levels end SIGNOFF OPEN, with the items that signoff/pending lists.
Release 1.0 (commit f6bfa45, release_1.0.rst) stays on record.

Changes since release 1.0
-------------------------

- The partition's clock stage moves every clock buffer along its row, by up to 6 um, to the site nearest a via stack of both supply rails (power_integrity.rst, Clock buffers at the rails). The partition's drop at 1.25 times the BIST load falls from 1.099% to 0.724% VDD and meets its 0.75% share.
- The top's register branch is held back by five delay cells instead of six, since the top was rebuilt on the new partition views and six put its flops at up to 385.1 ps at SS (run t-r10a).
- The top's route stage keeps an input's lone buffer through the repairs that follow: on t-r10 the repair on the global routes removed the timing buffer at ``trace3_data[111]``, and the sign-off's electrical check failed on it (port_buffers).
- ``make ir-workload`` takes each memory at the specification's estimate, as ``make ir-bist`` does, in place of the kit's memory Liberty power with the estimate added (power_integrity.rst, Memory power at the workload).
- The testbench's BIST fault run also plants lookup bank 3 and checks that the BIST result registers read zero with no unknown bit before the first start and after a closing ``rst_n``.

How the release run was made
----------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Checkout
     - Command
     - Result
   * - partition layout
     - 3807aee
     - ``make final-quadrant THREADS=8``
     - q-r10
   * - top layout
     - 6942153
     - ``make final-top THREADS=8``
     - t-r10
   * - top layout
     - ac44595
     - ``make final-top THREADS=8``
     - t-r11, from the route stage on
   * - clean build
     - clean checkout of 6942153, then ac44595
     - ``make final THREADS=8``
     - the same synthesis netlists, DEF, netlist, SPEF and partition views of both levels as q-r10 and t-r10, and then t-r11 (checksums compared)
   * - the project's checks
     - 6942153
     - the targets of ``make signoff-checks`` but ``ir-workload``, THREADS=2 and 3
     - all pass on q-r10 and t-r10
   * - hand-off views
     - 6942153
     - ``make handoff THREADS=3``
     - every view of both levels in ``build/handoff``
   * - the project's checks of the top
     - ac44595
     - ``make check-route-drc check-route-timing check-tip-spacing flat-timing check-clock-tree check-vt-mix ir-bist equiv-top-final netlist-bist xcheck-netlist THREADS=3``
     - all pass on t-r11
   * - the top's views again
     - ac44595
     - ``make handoff-top pictures-final ir-maps THREADS=2``
     - the top's views, pictures and drop maps of t-r11
   * - partition sign-off
     - 6942153
     - ``make signoff-quadrant SIGNOFF_JOBS=12``
     - q-signoff-1.1, SIGNOFF OPEN (ir, mutants), 56 min
   * - top sign-off
     - ac44595
     - ``make -o final signoff-top SIGNOFF_JOBS=10``
     - t-signoff-1.1, SIGNOFF OPEN (ir, levels), 73 min
   * - drop at the workload
     - ac44595
     - ``make ir-workload THREADS=4``
     - every share and both sums pass

The layouts were built in one checkout whose build folder started from release 1.0's, so the partition's synthesis was taken over unchanged, since its inputs had not changed; every later stage of both levels ran again.
The clean build shows that a checkout with an empty build folder gives the same files.
Between 3807aee and ac44595 only documents, the open items and the top's clock and route stages changed, and the partition's layout and run are those of 3807aee.
A first whole run of the partition (q-signoff-1.1a) was ended by the machine's memory limit after 1,749 s, when a scan shift build beside it ran out of memory; its figures up to then equal those of q-signoff-1.1.
A first whole run of the top on t-r10 (t-signoff-1.1a) failed its electrical check on ``trace3_data[111]`` and was stopped after 1,645 s; t-r11 fixes the cause and t-signoff-1.1 replaces it.
``signoff run --release`` was not run, since neither level passes.

Sign-off verdicts
-----------------

q-signoff-1.1:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        72 of 72 items passed, 1150 s
   PASS  electrical   25 of 25 items passed, 1138 s
   PASS  power        3 of 3 items passed, 1314 s
   OPEN  ir           1 of 2 items passed, 1646 s
           fail drop/VDD: 0.63629 % (at most 0.6), 4.45 mV at u_record_unit.g_function_group[0].g_bank[1].u_bank.u_ram (139.396, 19.104)
   PASS  drc          3 of 3 items passed, 1707 s
   OPEN  mutants      1 of 2 items passed, 1785 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  exceptions   3 of 3 items passed, 3328 s
   SIGNOFF OPEN cgp_quadrant (not signed off): 26 passed; open: mutants, ir

Its setup slack is +11.7 ps at SS, +109.1 ps at TT and +125.0 ps at FF, and hold +26.3, +16.9 and +10.0 ps, in every mode.
The partition draws 195.13 mW at the workload, of which the memories take 185.08 mW (their Liberty power and their estimates), the same as in q-signoff-1.0 to 0.1 mW.
Its ir check now passes on VSS (0.543%), and VDD misses the 0.6% share by 0.036% at a record bank's supply pin, where q-signoff-1.0 read 0.746% at a memory clock buffer.

t-signoff-1.1:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    13 of 13 items passed, 308 s
   PASS  gatesim      24 of 24 items passed, 846 s
   PASS  electrical   25 of 25 items passed, 1062 s
   PASS  slack        84 of 84 items passed, 1082 s
   PASS  mutants      2 of 2 items passed, 1476 s
   OPEN  ir           0 of 2 items passed, 2051 s
           fail drop/VDD: 3.9877 % (at most 1.8), 27.9 mV at u_quadrant3 (358.992, 325.08)
           fail drop/VSS: 3.9386 % (at most 1.8), 27.6 mV at u_quadrant0 (97.632, 108)
   PASS  constrained  33 of 33 items passed, 2923 s
   PASS  routing      6 of 6 items passed, 3488 s
   PASS  drc          3 of 3 items passed, 4352 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail cgp_quadrant: build/signoff/cgp_quadrant/report.json says OPEN
   SIGNOFF OPEN cgp_top (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Its setup slack is 0.0 ps at every corner, where lockup latches borrow, and hold +27.7 ps at SS, +17.1 ps at TT and +8.6 ps at FF.
Coverage is 99.81% of lines and 99.47% of branches, and 29 of 30 mutants are caught (18 of 20 in control logic).
The whole macro draws 851.8 mW at the workload, 71.4 mW of it in the top's own cells and lookup banks.
The ir item is held against the check, which draws each partition's 195.1 mW at the midpoint of each of its M6 pin straps (a 'tool:' row in signoff/pending); ``make ir-bist`` and ``make ir-workload`` stand in.
The levels check read the partition's finished run, which is OPEN; unlike release 1.0 it names no file as changed since that run.

The project's checks
--------------------

On the release layouts (q-r10 and t-r11), from the targets of ``make signoff-checks``:

.. code-block:: text

   chains 64, flops 55101, lockup latches 130
   scan shift: 64 chains, longest 862, 1740 edges, 56323 bits checked, 0 mismatches
   Verdict: EQUIVALENT (exit 0) ... cgp_quadrant
   Verdict: EQUIVALENT (exit 0) ... cgp_top
   xcheck: IDCODE 1c6f0001
   xcheck: 12 outputs checked on 3482 samples to cycle 1741, 0 unknown
   PASS cgp_quadrant: routed setup WNS +3.9 ps, TNS 0.0 ps, hold WNS +10.4 ps
   PASS cgp_top: routed setup WNS +0.0 ps, TNS 0.0 ps, hold WNS +9.3 ps
   PASS M4.S.2: 0 marker edges
   PASS func_fast: flat setup WNS +0.0 ps, TNS 0.0 ps, hold WNS +9.2 ps
   PASS clock_insertion_cgp_top_clk_slow: 372.1 ps at u_lookup.access_stage_data[24]$_DFFE_PP_/CLK, limit 380 ps
   PASS clock_order_across_clk_slow: partition means +50.5 (u_quadrant3) to +70.2 ps (u_quadrant0) from the top's 359.1 ps, window +30 to +80 ps
   PASS cgp_quadrant: SLVT 14.5% of 78247 standard cells (LVT 66918, SLVT 11329), limit 28%
   PASS cgp_top: SLVT 12.0% of 59859 standard cells (LVT 52673, SLVT 7186), limit 28%
   PASS cgp_quadrant VDD 0.724% (5.07 mV) at memory_clock_buffer_722825/VDD on M1 (172.64, 71.01), 435226 pins
   PASS cgp_quadrant VSS 0.618% (4.33 mV) at rebuffer26106/VSS on M1 (88.94, 120.42), 435226 pins
   PASS sum VDD 1.398% (cgp_quadrant 0.724% + cgp_top 0.674%), limit 3.00%
   PASS sum VSS 1.316% (cgp_quadrant 0.618% + cgp_top 0.698%), limit 3.00%

The scan chains, their shift and the partition's equivalence ran on r10; the chains and their shift read the stitched netlists, which neither the top's clock stage change nor its route stage change reaches (the same files at 3807aee, 6942153 and ac44595), and the partition's layout is the same in r10 and r11.
The top's SLVT share rose from 6.5% to 12.0%, since its repair on the new partition views swapped more cells.

``make ir-workload`` on r11, with the power tables of both runs and each memory at its estimate:

.. code-block:: text

   cgp_quadrant: workload load times 1, typical corner at 0.7 V, 62.8 mW, limit 0.60%
   PASS cgp_quadrant VDD 0.499% (3.49 mV) at memory_clock_buffer_722825/VDD on M1 (172.64, 71.01), 435226 pins
   PASS cgp_quadrant VSS 0.397% (2.78 mV) at u_event_input.queue\[5\]\[14\]$_DFFE_PP_/VSS on M1 (88.59, 22.68), 435226 pins
   cgp_top: workload load times 1, typical corner at 0.7 V, 295.8 mW, limit 1.80%
   PASS cgp_top VDD 0.683% (4.78 mV) at clkbuf_2_1_0_register_clock8434/VDD on M1 (238.41, 269.73), 638899 pins
   PASS cgp_top VSS 0.595% (4.17 mV) at clkbuf_2_0_0_register_clock8434/VSS on M1 (217.89, 127.98), 638899 pins
   PASS sum VDD 1.182% (cgp_quadrant 0.499% + cgp_top 0.683%), limit 2.40%
   PASS sum VSS 0.992% (cgp_quadrant 0.397% + cgp_top 0.595%), limit 2.40%

BIST and TAP on the final netlists
----------------------------------

``make netlist-bist`` on r11:

.. code-block:: text

   test bist_tap seed 1 clk period 833 ps
   bist from the tap took 2573 cycles
   BENCH PASS
   test bist_axi seed 1 clk period 833 ps
   FIGURE bist_cycles 2573
   BENCH PASS

The planted-fault run (``+test=bist_fault``) passed in the gate-level checks of both sign-off runs on the final netlists; in q-signoff-1.1 (seed 1) it reported every planted stuck bit from both starts:

.. code-block:: text

   BIST_RESULT 1f after the AXI4-Lite start, expected 1f
   BIST_MAP0 000402 after the AXI4-Lite start, expected 000402
   BIST_MAP3 800080 after the AXI4-Lite start, expected 800080
   BIST_MAP_TOP 40 after the AXI4-Lite start, expected 40
   BIST_RESULT 1f after the TAP start, expected 1f
   BIST_MAP_TOP 40 after the TAP start, expected 40
   cycles 8952, axi writes 1 reads 202, events 0 0 0 0
   BENCH PASS

Landing checks and what was not run
-----------------------------------

The landing checks (``.ci/run``) passed 43 of 43 steps on a clean checkout of ac44595 with an empty ``HOME`` in 38 minutes; later commits change only documents, the run figures and signoff/pending, and were not rehearsed again.
The sign-off drc check reads 84 of each die's windows, as in every run.
