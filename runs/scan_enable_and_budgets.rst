Scan enable tree, port budgets and scan exceptions
==================================================

Run q-signoff-r6 found 18 SE pins of the partition at 324 ps of slew against the 320 ps limit, at the far end of the ``scan_en`` tree, in every mode.
Placement's repair had built that tree: 263 buffers and inverters in up to 12 levels.
The stitch stage now takes that tree out and builds a planned one (doc/plan.rst, Scan): leaves of at most 24 pins by region, branches of four, and a root beside the pin.
Run q-scan-1 is the partition through every stage with that tree and the new budgets, from the flow of commit 5e02243 (b1bf42f gives the partition's trunk no repeater, so its stages were not rerun), and t-scan-1 is the top on q-scan-1's views through every stage, from commit 7924241.

The tree's nets first carried the names of their buffers, and sign-off's parasitics (run q-sec-1) left all 605 of them unannotated, so its slew figure of that run did not count the tree's wires.
The nets are named apart from the cells since.

.. list-table:: Partition
   :header-rows: 1

   * - Figure
     - r6
     - q-scan-1
   * - ``scan_en`` tree
     - 263 cells from repair, 12 levels
     - 605 cells: 451 BUFx6f leaves, 153 BUFx12f branches, a BUFx16f root
   * - worst SE slew at SS, placement estimate (stitch stage)
     - 
     - 115 ps
   * - worst SE slew at SS, routed, the flow's extraction
     - 216 ps
     - 140 ps (the clock gate of core 4's frames)
   * - worst SE slew at SS, sign-off
     - 324 ps (q-signoff-r6)
     - 133 ps, and 242 ps at the worst pin of the partition, an ordinary buffer (q-sec-2)
   * - ``scan_en`` from pin to SE pins at SS
     - 
     - 260 to 377 ps
   * - setup and hold after the clock tree
     - +8.5 ps, +5.1 ps
     - +5.3 ps, +5.5 ps
   * - setup after repair on the global routes
     - -26.9 ps
     - -10.4 ps
   * - routed setup and hold, SS
     - +1.2 ps, +25.9 ps
     - +8.3 ps, +24.4 ps
   * - routed setup and hold, FF
     - +113.6 ps, +10.5 ps
     - +111.8 ps, +10.2 ps
   * - router violations
     - 0
     - 0

With ``scan_in`` at -115 ps, the partition's hold repair put 9 to 13 buffers behind each ``scan_in`` pin.
Setup from the 16 ``scan_in`` pins is excepted at speed, since the 50% input budget and that hold delay do not fit one 833 ps cycle together and the path carries nothing there.

At the top (t-scan-1), the tree is built the same way with two repeaters on the 244 um trunk from the north-edge pin to the centre.
On placement estimates after the clock tree its worst SE slew is 90 ps, and the tree's worst input slew 86 ps.
The top's clock-tree stage ends at 0.0 ps setup and +5.1 ps hold at both corners.

With the blanket setup false path into every SI pin gone, the clock tree of the first top run (with only the ``scan_in`` exception) missed setup by 144 ps on the link from ``scan_lockup_chain45_entry``, a ``clk`` latch, to ``u_axil_bridge.response_rdata[30]``, an ``aclk`` flop::

  1249.950 1249.950   clock clk (fall edge)
   383.246 1633.196   clock network delay (propagated)
  1666.600 1666.600   clock aclk (rise edge)
   129.925 1796.525   clock network delay (propagated)
                      -144.108   slack (VIOLATED)

The ``aclk`` tree reaches its flops about 250 ps before the ``clk`` tree reaches the latch, so the half cycle that the latch leaves cannot hold at speed.
Such links from ``clk`` into ``aclk`` are now bounded to one ``clk`` period by a maximum delay in func, capture and mbist, and shift times them at 5 ns.

.. list-table:: Constraint checks (early runs on the clock-tree layouts, and a routed run)
   :header-rows: 1

   * - Run
     - Level and layout
     - Result
   * - q-early-1
     - partition, clock tree
     - sdc, constrained and exceptions pass
   * - t-early-1
     - top, clock tree, maximum delay written ``-through`` the latches' Q pins
     - constrained passes; exceptions fails, since sign-off matched that maximum delay to no path
   * - t-early-2
     - top, clock tree, maximum delay ``-from`` the latches
     - sdc, constrained and exceptions pass
   * - q-sec-1
     - partition, routed, tree nets named as their cells
     - slack passes in all four modes at SS, TT and FF; electrical passes with the tree's wires unannotated
   * - q-sec-2
     - partition, routed
     - every net annotated; no slew over the limit in any mode at SS and TT, nor at FF in func, shift and capture, worst 242 ps

The top of t-scan-1 was then routed with 0 router violations after the ECO stage (setup 0.0 ps, hold +10.8 ps).
An earlier top run, before the repeaters on the trunk, had stopped at global routing at -48.4 ps on a functional path of ``u_control`` with three HB4 hold cells.
Flat timing of both routed levels (``make flat-timing FLAT_MODES="shift func"``) passes shift and func at SS and FF (setup 0.0 ps, a lockup latch that borrows, and hold +24.4 ps SS and +10.2 ps FF).
It also gives the arrivals at the partitions' pins that the budgets assume, against the partition's mean (411 ps at SS and 266 ps at FF):

.. list-table::
   :header-rows: 1

   * - Port
     - Max at SS
     - Min at FF
     - Budget
   * - ``scan_in``
     - 2361 ps
     - -96 ps
     - 2500 ps, -115 ps
   * - ``scan_en``
     - 2858 ps
     - 253 ps
     - 3150 ps, 150 ps

The layout commands ran with 3 threads, and sign-off with 2 or 3 jobs.
The partition's stages were not rerun for commit b1bf42f, since its trunk gets no repeater (``make -o build/cgp_quadrant/pnr/3b_stitch.odb``).
The chains of the two stitched layouts trace as 64 chains of 860 to 862 flops with 130 lockup latches, and shift through all of them with no mismatch (``make scan-chains check-scan-shift``, 56,323 bits checked).

Not run: a whole sign-off of either level, the verdict of q-sec-2 (its mbist session at FF was still running when this was written), flat timing in capture and mbist, and the equivalence of the new netlists.
