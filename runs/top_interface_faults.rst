Slave, TAP and memory check faults of release 1.3.1
===================================================

Four faults of the top's RTL and one constraint weaker than the plan were found in release 1.3.1 (commit abfacdb).
Each fault got a test first, seen to fail on the RTL of commit eee1fd0, and then the mend, after which every test passes (commits 2353235 and b9e56b2).
The constraint was mended at both levels (commit 22ee421), which moved the partition's binding paths, and both levels were laid out again, last as q-r16 and t-r18 (release 1.4, release_1.4.rst).

Faults and tests
----------------

Write held off by reads.
``cgp_axil_bridge`` took a waiting read before a waiting write, so a write never got in while reads followed each other.
The bridge now keeps ``write_turn`` and takes a read and a write that both wait in turn.

Start waiting for a second ``tck`` edge.
The edge that left Update-DR only set ``start_pending``, and the request to ``clk`` rose at the next rising edge, so a start followed by a stopped ``tck`` never reached the arbiter.
The request now rises at the edge that leaves Update-DR whenever its channel is free.

``rst_n`` as asynchronous data.
``clk_running`` came from a ``cgp_reset_sync`` on ``aclk`` whose stages ``rst_n`` cleared at any point of an ``aclk`` cycle, and nine ``aclk`` flops read it through logic of different delay.
It now comes from a two-stage ``cgp_sync`` on ``clk`` without a clear, so it changes at ``clk`` edges only and every ``aclk`` flop reads one value of it at each edge.
The slave now sees the reset two ``clk`` edges after the pin, so a handshake can still complete at the first or second ``aclk`` edge after the fall (doc/interface.rst, Reset of ``clk`` alone).

TAP request flops reset on a ``tck`` edge only.
``start_channel``, ``start_pending``, ``start_request`` and ``status_request`` now clear asynchronously with the ``tck`` reset, so the ``clk`` side never reads them unknown while ``tck`` has not yet run.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of eee1fd0
     - RTL of b9e56b2
   * - bench ``+test=axi_turns``
     - fail: the write waits through all 200 reads, twice
     - pass: the write is taken after 0 and after 1 read
   * - bench ``+test=bist_tap_parked``
     - fail: STATUS 0x05 with ``tck`` stopped, no BIST
     - pass: busy 15 cycles after the last ``tck`` edge, done after 2,591
   * - ``tests/bridge_reset/run.sh``
     - fail: 10 of 20 runs, among them SLVERR for a command that is still carried out after ``rst_n``
     - pass: 20 of 20, the copies differ at the edge only in the synchronizer's first stage
   * - ``make xcheck-synth`` (``tck-late`` order, synthesized netlists)
     - fail: ``trace<q>_ready`` unknown from cycle 850, ``s_axil_bresp`` and ``s_axil_rresp`` from 853
     - pass: 12 outputs known on 4,268 samples

The RTL form of the ``tck-late`` order passes on both, because the ``if`` statements of ``cgp_control`` take an unknown start as false; only the netlists show the fault.
Every earlier run of the bench passes on both RTLs; four cycle counts moved by a few cycles with the bridge's reset timing (tb/README.rst, Results).
Measured on the mended RTL, the slave answers an accepted transaction that the ``clk`` domain answered by the second ``clk`` edge after ``rst_n`` fell with that answer (OKAY, 4 to 7 ``clk`` edges after its handshake), where it used to give SLVERR; doc/interface.rst states it.

A further dependence on later ``tck`` edges was found and left as it is: the BIST status word that the TAP captures is the last one fetched from ``clk`` while ``tck`` ran, so a capture can be up to 8 ``tck`` cycles old, and the first capture after ``tck`` has stopped gives the status from before the stop.
A fresh word needs a full handshake, two ``tck`` edges more than Select-DR and Capture-DR give, and doc/interface.rst (Test access port) states the rule.

Memory check derate
-------------------

The constraints of both levels derated the memories with ``-cell_delay`` alone, which left their library setup and hold of 50 ps as they were.
With ``-cell_check 1.10`` early and late (OpenSTA takes the early derate for a hold check), a flop into a ``fakeram_256x128`` input reads 55 ps of setup and 55 ps of hold.
Flat timing gives the partitions' banks the same derate.

The partition then missed.
Synthesis at medium effort estimated the clock missed by 17 ps on a record bank's write data, and its netlist, a new draw of 55,647 cells, placed at -58.1 ps and stopped after global routing at -112.3 ps (q-d1).
At high effort the estimate met the clock with 2 ps (52,903 cells), and the routed partition reached -7.8 ps at SS (q-d2), on paths from the input queue's head into the stack banks' enables.
After the tree those paths had -15.2 ps while the paths that the stack banks launch had +48.7 ps, so the clock stage now hangs each stack bank one leaf-sized buffer lower (``clock_macro_delay_buffers``): +0.1 ps into the banks and +34.5 ps out of them after the tree, and the routed partition closes (q-r14).
Run q-d0 rebuilt commit eee1fd0 and gave q-r13's figures again (+3.5 ps setup, +10.3 ps hold in the flow), so the machine and tools repeat the earlier release.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - Placed WNS (ps)
     - After the tree (ps)
     - Global route, repaired (ps)
     - Routed, SS setup and FF hold (ps)
     - Standard cells
   * - q-d0 (eee1fd0)
     - medium, 57,386
     - +18.3
     - +4.2
     - -35.3
     - +3.5, +10.3
     - 
   * - q-d1
     - medium, 55,647
     - -58.1
     - -69.6
     - -112.3, stopped
     - 
     - 
   * - q-d2
     - high, 52,903
     - -11.2
     - -15.2
     - -32.4
     - -7.8, +10.5
     - 
   * - q-r14
     - high, 52,903
     - -11.2
     - +0.1
     - -19.7
     - +4.3, +10.5
     - 73,138
   * - q-r15
     - high, 52,903
     - -11.2
     - -0.3
     - -26.8
     - +4.6, +10.6
     - 73,379
   * - q-r16, the freeze's outline
     - high, 52,903
     - +12.1
     - +0.5
     - +5.1
     - +1.1, +10.4
     - 74,134

The slack figures are the flow's own, with 15% on the memories' late delays.
Every path that starts or ends at a memory rests on its typical-only view, so figures of such paths are estimates, as the sign-off's slack check also notes.

The top with the mended RTL and the lookup banks' check derate (t-r16) needed no change of its flow: setup 0.0 ps where lockup latches borrow, hold +8.8 ps at FF, 50,761 routed standard cells, 92 clock cells of late top flops swapped to SLVT, and top flops at most 372.0 ps at SS.

Drop at the BIST load
---------------------

On q-r14 and t-r16 every project check passed but one: the partition's drop at 1.25 times the BIST load was 0.846% VDD against its 0.75% share (``make ir-bist``; sums 1.703% VDD and 1.436% VSS inside 3%).
The peak lay at the end of a row beside record bank ``g_function_group[2].g_bank[1]``, where the bank's clock buffer and leaf buffer 89 both drew from the VDD via stack at x = 173.88 um on the rail at y = 70.47 um.
The memories' buffers are inserted at their clock pins, inside the macro, and the clock stage's move towards the via stacks judged places inside the macro, so legalization alone placed the buffer, next to the leaf buffer.
The stage now legalizes before the move, and charges 3 um of move for each buffer already on a candidate's via stacks (``clock_buffer_rail_share``), which moved the bank's buffer 3.8 um along the row (q-r15).
The charge alone, without legalizing first, left both buffers where they were and the drop at 0.846% (q-d3).

.. list-table::
   :header-rows: 1

   * - Drop at 1.25 times the BIST load
     - q-r14 and t-r16
     - q-r15 and t-r17
   * - partition, VDD and VSS
     - 0.846%, 0.647%
     - 0.717%, 0.504%
   * - top, VDD and VSS
     - 0.857%, 0.789%
     - 0.716%, 0.759%
   * - sum, VDD and VSS
     - 1.703%, 1.436%
     - 1.434%, 1.262%

The top on q-r15's views (t-r17) again needed no change: top flops 344.3 to 369.0 ps at SS, partitions +43.3 to +61.4 ps after them, hold +9.0 ps at FF, 51,093 routed standard cells, 57 clock cells swapped to SLVT.

Outline
-------

The partition's floorplan sized its core from the synthesized area at 63%, so the high-effort netlist (7,704 um2 of cells against 7,927) shrank q-r15 to 190.08 x 205.2 um and t-r17 to 454.896 x 425.52 um.
The plan gives the partition's outline as final since the RTL freeze, and the chip places the macro by its size, so the partition's setup now fixes the core at the freeze's 186.624 x 203.04 um (``core_size``), which brings back the dies of 190.944 x 207.36 um and 456.624 x 429.84 um.
q-r16 places at +12.1 ps and routes to +1.1 ps setup at SS and +10.4 ps hold at FF in the flow, at 67% of its core; one path came out of detailed routing at -54.4 ps and the ECO stage's sizing closed it.
The top on its views (t-r18) takes one register branch delay cell by the flow's rule and swaps 16 clock cells to SLVT.

.. list-table::
   :header-rows: 1

   * - Figure
     - q-r15 and t-r17
     - q-r16 and t-r18
   * - dies, partition and top
     - 190.08 x 205.2 and 454.896 x 425.52 um
     - 190.944 x 207.36 and 456.624 x 429.84 um
   * - routed standard cells, partition and top
     - 73,379 and 51,093
     - 74,134 and 51,783
   * - top flops at SS; partitions' means after the top's
     - 344.3 to 369.0 ps; +43.3 to +61.4 ps
     - 330.5 to 364.0 ps; +38.3 to +60.6 ps
   * - skew in the top, in a partition, across levels, at SS
     - 24.8, 32.9, 86.5 ps
     - 33.5, 31.6, 96.9 ps
   * - flat timing hold at SS, TT and FF; the top's flip-flops' setup at SS
     - +26.4, +15.3, +9.0 ps; +18.5 ps
     - +22.9, +14.2, +7.6 ps; +20.0 ps
   * - drop at 1.25 times the BIST load, partition, top and sum, VDD and VSS
     - 0.717, 0.716, 1.434%; 0.504, 0.759, 1.262%
     - 0.675, 0.880, 1.555%; 0.535, 0.832, 1.367%
