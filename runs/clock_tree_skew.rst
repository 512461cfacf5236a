Skewed clock tree at the top
============================

Run t-r6 balanced the top's flops to the partitions' flops with one tree, and ``make check-clock-tree`` read the top's flops at 400 to 425 ps at SS against the 380 ps cap:

.. code-block:: text

   cgp_top      clk    11852    400.3    425.1    24.8  11852
   u_quadrant0  clk    10796    376.9    410.2    33.2  183
   OPEN clock_insertion_cgp_top_clk_slow: 425.1 ps at u_axil_bridge.bridge_state[1]$_DFFE_PP_/CLK, limit 380 ps, listed

A partition pin lies up to 356 um of wire from the ``clk`` pin, and the partition's own tree adds 230 to 300 ps, so the partitions' flops cannot come much before 400 ps.
A tree that balances every sink to one target puts the top's flops there too.
The routed path to a top flop showed eight buffer stages of 40 to 53 ps each, several of them with a fanout of one, which the tree added to reach the partitions' latency.

Experiments
-----------

Each experiment rebuilt the top's tree and routed the top on the partition views of an earlier pass (the partition was not rebuilt), and the latencies are those of flat timing in func at SS (mean, and min to max of the top's flops).

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Top flops (ps)
     - Partition means (ps)
     - Partition mean after the top's
   * - t-clk-a
     - one tree, the partitions shown to the builder with their clock tree path 100 ps shorter
     - 371 (353 to 387)
     - 398 to 418
     - +27 to +48 ps
   * - t-clk-b
     - two branches: the partition pins on a tree of their own, the registers on another
     - 254 (239 to 276)
     - 415 to 423
     - +161 to +169 ps
   * - t-clk-c
     - two branches, register root held back by four buffers, skew target 25 ps, BUFx24 at the partition root
     - 320 (306 to 330)
     - 417 to 432
     - +97 to +113 ps
   * - t-clk-d
     - as t-clk-c with six buffers and a BUFx16f partition root
     - 350 (339 to 361)
     - 418 to 436
     - +68 to +85 ps
   * - t-clk-e
     - as t-clk-d with the partition trunk built in the flow (south and north pairs split at the die's middle), as signal nets
     - 352 (340 to 364)
     - 489 to 493
     - +137 to +141 ps
   * - t-clk-f
     - as t-clk-e with the trunk's nets made clock nets with the tree's wide rule
     - 352 (337 to 364)
     - 405 to 416
     - +52 to +64 ps

Shortening the partitions' clock tree path (t-clk-a) only let the tree reach the top's own floor, since the single tree's depth was set by the whole die, and the top's flops stayed over 380 ps.
Two branches give the register tree four levels and 254 ps, and the chain of six BUFx12f cells at its root (about 16 ps each at SS) sets the order.
The tree builder's own branch to the four partition pins balanced them on estimates and left the south pair 15 to 18 ps later than the north pair after routing (t-clk-d), so the trunk is built in the flow with the same wire and cells to every pin.
Built as signal nets, its wires went to the lower layers and the partition pins saw the clock 70 ps later with slow edges (t-clk-e); as clock nets with the wide rule they match the builder's (t-clk-f).

Result
------

The full runs with the partition rebuilt are in runs/README.rst and the README's table.
On the flow of commit b260f83 (both levels rebuilt, the partition grid of that commit), ``make check-clock-tree`` passed every item in every mode at SS, TT and FF:

.. code-block:: text

   cgp_top      clk    11852    333.7    364.8    31.2
   u_quadrant0  clk    10796    412.2    443.2    31.1
   PASS clock_insertion_cgp_top_clk_slow: 364.8 ps at u_lookup.access_stage_data[42]$_DFFE_PP_/CLK, limit 380 ps
   PASS clock_skew_across_clk_mbist_slow: 109.6 ps, limit 120 ps
   PASS clock_order_across_clk_mbist_slow: partition means +57.8 (u_quadrant3) to +76.8 ps (u_quadrant0) from the top's 346.8 ps, window +30 to +80 ps

The top's flops reach 365 ps at SS, 5 ps over the plan's aim of about 360 ps and 15 ps under the cap.
One buffer fewer in the chain would take about 16 ps off them but push the latest partition past the 80 ps order window, so the chain stays at six.
The south pair of partitions still sees the clock about 17 ps after the north pair, which the order window absorbs; it was not investigated further.
