BIST and TAP on the final netlists of run r8
============================================

The final netlists of both levels of run r8 (commit cb3b448) were simulated with the kit's cell models and no delays.

``make netlist-bist`` runs the BIST from the TAP and from AXI4-Lite on the top's final netlist with the partition's final netlist in each of the four places:

.. code-block:: text

   test bist_tap seed 1 clk period 833 ps
   bist from the tap took 2573 cycles
   BENCH PASS
   test bist_axi seed 1 clk period 833 ps
   FIGURE bist_cycles 2573
   BENCH PASS
   2 passed, 0 failed

``make xcheck-netlist`` reads IDCODE through the TAP on the same netlists and checks that no control output is unknown after reset:

.. code-block:: text

   xcheck: IDCODE 1c6f0001
   xcheck: 12 outputs checked on 3482 samples to cycle 1741, 0 unknown
   XCHECK PASS

The planted-fault run (``+test=bist_fault``, read bit 37 held at 0 in one stack bank and one record bank of every partition and in one lookup bank) ran in the sign-off's gate-level check on the partition's final netlist (run q-gatesim-fix, the gatesim check alone on r8 after the macro models' name matching was changed in commit f169c5a), and each fault was reported from both starts:

.. code-block:: text

   BIST_RESULT 1f after the AXI4-Lite start, expected 1f
   BIST_MAP0 000402 after the AXI4-Lite start, expected 000402
   BIST_MAP1 020008 after the AXI4-Lite start, expected 020008
   BIST_MAP2 200020 after the AXI4-Lite start, expected 200020
   BIST_MAP3 800080 after the AXI4-Lite start, expected 800080
   BIST_MAP_TOP 40 after the AXI4-Lite start, expected 40
   BIST_RESULT 1f after the TAP start, expected 1f
   BIST_MAP_TOP 40 after the TAP start, expected 40

The gate-level check of the whole run q-signoff-r8, which ran before that change, failed this run on the partition's netlists: the sign-off's flattening puts a prefix before the escaped macro names, so the models did not recognise the banks that the run named and planted no fault there (BIST_RESULT 10 against 1f).
The whole run t-signoff-r8 passed all 24 gate-level items of the top, the planted-fault run among them.
IDCODE and BYPASS through the TAP are checked by the testbench's ``bist_tap`` run (tb/README.rst), the same run as in ``make netlist-bist`` above, which the sign-off's gate-level check ran on the final netlists of both levels (t-signoff-r8 and q-gatesim-fix, all items passed); its log has no separate line for BYPASS.
