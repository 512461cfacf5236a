Cell breakdown of release 1.2 and the register rules of synthesis
=================================================================

The synthesized netlists of release 1.2 (commit 3077cf7) hold 49,415 standard cells at the top and 57,362 in the partition, besides 12 and 24 macros.
Their layouts t-r13 and q-r12 end with 59,864 and 78,620 standard cells.
This record breaks both levels down by unit and by kind of cell, follows the growth from synthesis to routing stage by stage, and measures what the two register-keeping lines of the synthesis script (tools/synth.tcl, see tools/README.rst, Synthesis) cost in cells.
All release figures come from the clean build of commit 3077cf7 that release 1.2 was made from.

``scripts/cell_breakdown.py`` reads a flat synthesized netlist and takes every cell's function from the ASAP7 NLDM Liberty files at the slow corner (``$FLOW_HOME/platforms/asap7/lib/NLDM``, the LVT and SLVT sets that synthesis reads, and a macro's own Liberty file).
With ``--layout`` it also reads the stage DEFs of the level (``pnr/*.def``, then ``layout/final.def``) and sorts every cell that a stage adds, removes or resizes by the name the flow gives it.
It prints reStructuredText tables, and it exits with 1 on a netlist line, a connection, a cell or a register name that it cannot place, and on a cell that a stage adds under a name that fits no kind.

::

  scripts/cell_breakdown.py build/cgp_top/synth/cgp_top.v --liberty build/cgp_quadrant/views/cgp_quadrant_slow.lib \
    --layout build/cgp_top --build "release 1.2, t-r13"
  scripts/cell_breakdown.py build/cgp_quadrant/synth/cgp_quadrant.v --layout build/cgp_quadrant --build "release 1.2, q-r12"

The top takes 27 s and the partition 28 s.
A netlist with one pin line spoiled is refused::

  sed '51143s/.QN(_000001_),/.QN(_000001_) ,, /' build/cgp_top/synth/cgp_top.v > bad_line.v
  scripts/cell_breakdown.py bad_line.v --liberty build/cgp_quadrant/views/cgp_quadrant_slow.lib; echo $?
  cell_breakdown: bad_line.v:51143: can't read pin connection: .QN(_000001_) ,,
  1

So are a master without Liberty (``DFFHQNx9_ASAP7_75t_L`` in place of the first flop: ``no Liberty for DFFHQNx9_ASAP7_75t_L``) and a register under an instance that belongs to no unit (``u_tap.tdo`` renamed ``u_probe.tdo``: ``register u_probe.tdo$_DFF_N_ belongs to no unit of cgp_top``), each with exit code 1.

Rules
-----

A register, clock gate or macro belongs to the unit whose instance path begins its name (``g_link[2].u_ingress.``, ``u_lookup.``, ``u_stack_unit.`` and so on).
The lookup includes its arbiter and memory wrappers, and the control unit its March engine and counters.
Registers at the level's own scope and the top's ``u_reset_sync`` form the level's own logic.
A combinational cell takes the unit of its nearest loads: among the registers, clock gates and memories that its output reaches through the fewest cells, the unit with the most load pins wins, and a tie goes to the unit listed first.
A cell that reaches none of them (one that drives only output ports or the partitions' pins at the top) takes the unit of its nearest drivers by the same rule, and a cell with neither goes to the level's own logic.

Each cell takes the first kind in this table that fits it.
Functions are evaluated as truth tables, and a gate that takes a signal and its complement (synthesis builds many XOR gates as an OAI22 on a, b and their inverses) is judged by its function of the signals, traced back through buffers and inverters.

.. list-table::
   :header-rows: 1

   * - Kind
     - Rule
   * - flip-flops, latches, clock gates
     - the Liberty cell has an ``ff`` or ``latch`` group, or is an integrated clock gate
   * - buffers and inverters
     - one input, and the function is that input or its complement
   * - tie cells
     - a constant function
   * - compare and arithmetic
     - a cell with two outputs (full and half adders) or a majority function, and a parity function (XOR, XNOR) that neither takes nor drives another one
   * - hash logic
     - a parity function of two or more signals that takes or drives another parity function, so a tree of XORs
   * - enable multiplexers
     - a gate within two gates (buffers and inverters aside) before a flip-flop's data pin that takes that flop's own output, the hold path of an enable
   * - read multiplexers
     - a gate that combines two or more elements of one register array (registers whose names differ only in an index other than the last, which is the bit, such as ``queue_stamp[3][5]`` and ``queue_stamp[6][5]``, or ``g_core[0].slot[1][6]`` and ``g_core[9].slot[1][6]``), a gate that combines the outputs of such gates, and the gate that qualifies a single element or output before such a combination
   * - compare and arithmetic
     - any other gate with two or more inputs from compare and arithmetic cells, such as the AND tree behind the XNORs of a tag compare
   * - other logic
     - the rest: decoders, selects and counters built from plain gates, data multiplexers that are not reads of an array, control

Carry chains that synthesis builds from AOI and OAI gates rather than full adders fall under other logic.

Top
---

The four link ingress units hold 69% of the top's cells (34,196) and the lookup 15.5%.
Each ingress has 2,196 flip-flops, 1,520 of them in its event queue of 8 entries of 190 bits, so enable multiplexers (about one a flop), the queue's read multiplexers and the T1 hash trees make up most of it.

.. list-table:: cgp_top, release 1.2, t-r13: synthesized standard cells by unit
   :header-rows: 1

   * - Unit
     - Modules
     - Flip-flops
     - Enable mux
     - Read mux
     - Hash
     - Compare, arithmetic
     - Buffers, inverters
     - Other
     - Cells
     - Share (%)
   * - g_link[0].u_ingress
     - cgp_link_ingress
     - 2,196
     - 2,087
     - 1,653
     - 576
     - 426
     - 660
     - 993
     - 8,591
     - 17.4
   * - g_link[1].u_ingress
     - cgp_link_ingress
     - 2,196
     - 2,089
     - 1,749
     - 547
     - 442
     - 652
     - 921
     - 8,596
     - 17.4
   * - g_link[2].u_ingress
     - cgp_link_ingress
     - 2,196
     - 2,089
     - 1,624
     - 557
     - 433
     - 632
     - 1,012
     - 8,543
     - 17.3
   * - g_link[3].u_ingress
     - cgp_link_ingress
     - 2,196
     - 2,086
     - 1,614
     - 562
     - 436
     - 580
     - 992
     - 8,466
     - 17.1
   * - u_lookup
     - cgp_lookup, cgp_lookup_arbiter, cgp_lookup_ram
     - 1,906
     - 1,853
     - 1,354
     - 0
     - 143
     - 271
     - 2,119
     - 7,646
     - 15.5
   * - g_link[0].u_egress
     - cgp_link_egress
     - 77
     - 75
     - 360
     - 0
     - 1
     - 84
     - 19
     - 616
     - 1.2
   * - g_link[1].u_egress
     - cgp_link_egress
     - 77
     - 74
     - 361
     - 0
     - 2
     - 79
     - 17
     - 610
     - 1.2
   * - g_link[2].u_egress
     - cgp_link_egress
     - 77
     - 74
     - 360
     - 0
     - 2
     - 83
     - 17
     - 613
     - 1.2
   * - g_link[3].u_egress
     - cgp_link_egress
     - 77
     - 74
     - 361
     - 0
     - 2
     - 80
     - 15
     - 609
     - 1.2
   * - u_control
     - cgp_control, cgp_march_engine, cgp_control_counter
     - 781
     - 753
     - 333
     - 0
     - 170
     - 522
     - 1,709
     - 4,268
     - 8.6
   * - u_axil_bridge
     - cgp_axil_bridge
     - 134
     - 127
     - 0
     - 0
     - 0
     - 122
     - 56
     - 439
     - 0.9
   * - u_tap
     - cgp_tap
     - 102
     - 85
     - 0
     - 0
     - 0
     - 76
     - 72
     - 335
     - 0.7
   * - top's own logic
     - cgp_top, cgp_reset_sync
     - 10
     - 0
     - 0
     - 0
     - 0
     - 70
     - 3
     - 83
     - 0.2
   * - total
     - 
     - 12,025
     - 11,466
     - 9,769
     - 2,242
     - 2,057
     - 3,911
     - 7,945
     - 49,415
     - 100.0

.. list-table:: cgp_top, release 1.2, t-r13: synthesized standard cells by kind
   :header-rows: 1

   * - Kind
     - Cells
     - Share (%)
     - Per flip-flop
   * - flip-flops
     - 12,025
     - 24.3
     - 1.00
   * - enable multiplexers
     - 11,466
     - 23.2
     - 0.95
   * - read multiplexers
     - 9,769
     - 19.8
     - 0.81
   * - hash logic
     - 2,242
     - 4.5
     - 0.19
   * - compare and arithmetic
     - 2,057
     - 4.2
     - 0.17
   * - buffers and inverters
     - 3,911
     - 7.9
     - 0.33
   * - tie cells
     - 2
     - 0.0
     - 0.00
   * - other logic
     - 7,943
     - 16.1
     - 0.66
   * - total
     - 49,415
     - 100.0
     - 4.11

Partition
---------

The stack unit holds 85% of the partition's cells.
Its 9,381 flip-flops include the frame cache, 16 cores with 4 slots of 115 bits (7,360), and its read multiplexers choose among the cores' cached slots, the spill buffers and the cores' depth, overflow and count registers.
Much of its other logic (16,771 cells) steers frames into the cache, since each slot bit loads the new frame, either neighbouring slot or the landing frame (``slot_next`` in ``cgp_stack_unit``).
The frame registers of each core are clocked through their own clock gate, and the 16 gates are the partition's only clock gates.

.. list-table:: cgp_quadrant, release 1.2, q-r12: synthesized standard cells by unit
   :header-rows: 1

   * - Unit
     - Modules
     - Flip-flops
     - Enable mux
     - Read mux
     - Hash
     - Compare, arithmetic
     - Buffers, inverters
     - Other
     - Cells
     - Share (%)
   * - u_event_input
     - cgp_event_input
     - 587
     - 587
     - 336
     - 0
     - 2
     - 103
     - 86
     - 1,701
     - 3.0
   * - u_stack_unit
     - cgp_stack_unit, cgp_stack_ram, cgp_clock_gate
     - 9,381
     - 7,948
     - 9,212
     - 72
     - 297
     - 5,333
     - 16,771
     - 49,014
     - 85.4
   * - u_record_unit
     - cgp_record_unit, cgp_record_ram, cgp_record_function_update, cgp_record_site_update
     - 772
     - 735
     - 0
     - 36
     - 208
     - 600
     - 3,945
     - 6,296
     - 11.0
   * - u_march_engine
     - cgp_march_engine
     - 21
     - 30
     - 0
     - 0
     - 7
     - 27
     - 42
     - 127
     - 0.2
   * - partition's own logic
     - cgp_quadrant
     - 35
     - 5
     - 0
     - 0
     - 17
     - 67
     - 100
     - 224
     - 0.4
   * - total
     - 
     - 10,796
     - 9,305
     - 9,548
     - 108
     - 531
     - 6,130
     - 20,944
     - 57,362
     - 100.0

.. list-table:: cgp_quadrant, release 1.2, q-r12: synthesized standard cells by kind
   :header-rows: 1

   * - Kind
     - Cells
     - Share (%)
     - Per flip-flop
   * - flip-flops
     - 10,796
     - 18.8
     - 1.00
   * - clock gates
     - 16
     - 0.0
     - 0.00
   * - enable multiplexers
     - 9,305
     - 16.2
     - 0.86
   * - read multiplexers
     - 9,548
     - 16.6
     - 0.88
   * - hash logic
     - 108
     - 0.2
     - 0.01
   * - compare and arithmetic
     - 531
     - 0.9
     - 0.05
   * - buffers and inverters
     - 6,130
     - 10.7
     - 0.57
   * - tie cells
     - 2
     - 0.0
     - 0.00
   * - other logic
     - 20,926
     - 36.5
     - 1.94
   * - total
     - 57,362
     - 100.0
     - 5.31

Growth through the layout
-------------------------

Each stage is compared with the one before it by instance name, starting from the synthesized netlist: a new name is an added cell, a missing one a removed cell, and a name whose master differs a change of master.
The figures 59,864 and 78,620 count the cells of ``5b_eco.def``, which ``final.def`` repeats with fill added, and leave out the taps and end caps (``TAPCELL_ASAP7_75t_L``, named ``TAP_TAPCELL_ROW_*`` and ``PHY_EDGE_ROW_*``), the fill (``FILLER*``, the only fill masters of the flow, so there are no decap cells) and the macros.
Synthesized cells that a later stage took out (repair removes buffers, and the scan stitch the ties and buffers left on ``scan_out``) count as removed.
The names of the other kinds are these:

.. list-table::
   :header-rows: 1

   * - Kind
     - Stage
     - Names
   * - lockup latches
     - scan stitch
     - ``scan_lockup_chain*_entry``, ``_exit``, ``_domain*``
   * - scan-enable tree
     - scan stitch
     - ``scan_enable_buffer*``, ``scan_enable_trunk_buffer*``, ``scan_enable_root``
   * - scan delay cells
     - scan stitch, top only
     - ``scan_enable_delay*``, ``scan_input_delay*``
   * - port buffers
     - placement, scan stitch, global route
     - ``input*``, ``output*``, ``scan_out_*_buffer``, ``port_input_buffer*``
   * - tie cells
     - placement
     - ``TIEHI*`` and ``TIELO*`` masters, named after their load
   * - clock tree buffers
     - clock tree
     - ``clkbuf_*``, ``memory_clock_buffer_*``, ``partition_clock_*``, ``register_clock_root*``
   * - clock delay chains
     - clock tree, top only
     - ``register_clock_delay_*``, ``aclk_delay_*``
   * - hold buffers
     - placement to ECO
     - ``hold*``
   * - ECO cells
     - ECO
     - ``clock_repeater*``, ``hold_fix*``
   * - repair buffers
     - placement to global route
     - ``rebuffer*``, ``load_slew*``, ``max_length*``, ``split*``, ``wire*``

Repair and hold buffers are most of the growth at both levels: 8,752 of 10,449 cells at the top and 20,358 of 21,258 in the partition.
The partition's 1,025 tie cells are almost all TIEHI cells on the constant pins of its record banks (``u_bank.u_ram_*``).
The partition's clock tree stage also sizes its 16 clock gates up from ICGx1 (to ICGx3 up to ICGx8DC).
The scan stage swaps every flop of the partition and 11,917 of the top's 12,025 for the scan twin under the same name, and the top's other 108 stay off the chains.

.. list-table:: cgp_top, release 1.2, t-r13: growth from synthesis to routing
   :header-rows: 1

   * - Cells
     - floorplan
     - placement
     - stitch
     - clock tree
     - global route
     - ECO
     - final
     - Total
   * - synthesized standard cells
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 49,415
   * - synthesized cells removed
     - 0
     - -30
     - -67
     - 0
     - 0
     - 0
     - 0
     - -97
   * - lockup latches
     - 0
     - 0
     - 65
     - 0
     - 0
     - 0
     - 0
     - 65
   * - scan-enable tree
     - 0
     - 0
     - 668
     - 0
     - 0
     - 0
     - 0
     - 668
   * - scan delay cells
     - 0
     - 0
     - 330
     - 0
     - 0
     - 0
     - 0
     - 330
   * - port buffers
     - 0
     - 388
     - 64
     - 0
     - 14
     - 0
     - 0
     - 466
   * - tie cells
     - 0
     - 13
     - 0
     - 0
     - 0
     - 0
     - 0
     - 13
   * - clock tree buffers
     - 0
     - 0
     - 0
     - 238
     - 0
     - 0
     - 0
     - 238
   * - clock delay chains
     - 0
     - 0
     - 0
     - 14
     - 0
     - 0
     - 0
     - 14
   * - hold buffers
     - 0
     - 0
     - 0
     - 738
     - 1,341
     - 484
     - 0
     - 2,563
   * - repair buffers
     - 0
     - 5,636
     - -850
     - 72
     - 1,331
     - 0
     - 0
     - 6,189
   * - routed standard cells
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 59,864
   * - taps and end caps (not counted above)
     - 6,256
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 6,256
   * - fill and decap (not counted above)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 573,292
     - 573,292

.. list-table:: cgp_top, release 1.2, t-r13: growth from synthesis to routing: changes of master
   :header-rows: 1

   * - Changes
     - scan
     - placement
     - stitch
     - clock tree
     - global route
     - ECO
     - Total
   * - flops swapped to scan twins
     - 11,917
     - 0
     - 0
     - 0
     - 0
     - 0
     - 11,917
   * - other cells resized
     - 0
     - 5,315
     - 2,077
     - 1,398
     - 3,887
     - 6
     - 12,683

.. list-table:: cgp_quadrant, release 1.2, q-r12: growth from synthesis to routing
   :header-rows: 1

   * - Cells
     - floorplan
     - placement
     - stitch
     - clock tree
     - global route
     - ECO
     - final
     - Total
   * - synthesized standard cells
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 57,362
   * - synthesized cells removed
     - 0
     - -878
     - -263
     - -170
     - 0
     - 0
     - 0
     - -1,311
   * - lockup latches
     - 0
     - 0
     - 16
     - 0
     - 0
     - 0
     - 0
     - 16
   * - scan-enable tree
     - 0
     - 0
     - 605
     - 0
     - 0
     - 0
     - 0
     - 605
   * - port buffers
     - 0
     - 154
     - 16
     - 0
     - 0
     - 0
     - 0
     - 170
   * - tie cells
     - 0
     - 1,025
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1,025
   * - clock tree buffers
     - 0
     - 0
     - 0
     - 394
     - 0
     - 0
     - 0
     - 394
   * - hold buffers
     - 0
     - 28
     - 321
     - 3,951
     - 2,781
     - 665
     - 0
     - 7,746
   * - ECO cells
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
     - 1
   * - repair buffers
     - 0
     - 10,921
     - -645
     - 2,334
     - 2
     - 0
     - 0
     - 12,612
   * - routed standard cells
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 78,620
   * - taps and end caps (not counted above)
     - 6,743
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 6,743
   * - fill and decap (not counted above)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 351,801
     - 351,801

.. list-table:: cgp_quadrant, release 1.2, q-r12: growth from synthesis to routing: changes of master
   :header-rows: 1

   * - Changes
     - scan
     - placement
     - stitch
     - clock tree
     - global route
     - ECO
     - Total
   * - flops swapped to scan twins
     - 10,796
     - 0
     - 0
     - 0
     - 0
     - 0
     - 10,796
   * - clock gates sized
     - 0
     - 0
     - 0
     - 16
     - 0
     - 0
     - 16
   * - other cells resized
     - 0
     - 13,156
     - 1,360
     - 5,675
     - 4,247
     - 112
     - 24,550

Register rules of synthesis
---------------------------

The synthesis script keeps every register under its RTL name and keeps registers that are constant or equal to another from reset (tools/README.rst, Synthesis), so that the netlist pairs with the RTL register by register.
To measure the cost, both levels were synthesized in a scratch checkout of commit 2c07d90 (the RTL, constraints and script of 3077cf7), at 2 threads.
The release ran synthesis at 8 threads (its run records).
The unchanged script at 2 threads gave netlists byte for byte equal to the release's at both levels, so the comparison below holds for the release.

Taking out the two register lines alone stopped the script at the step that writes the equivalence hints, which needs a register rule.
Nothing in the flow reads that hints folder (tools/equiv.mk reads ``stages``), so that step was taken out too.
The same script with the default rule named in place of the two lines, which keeps the hints step, gave byte-identical netlists at both levels.

::

  make synth-top THREADS=2 TOP_SYNTH=build/keep/cgp_top/synth
  make synth-quadrant THREADS=2 QUADRANT_SYNTH=build/keep/cgp_quadrant/synth
  # tools/synth.tcl of the worktree: the two register lines and the hints line taken out (copy in build/scratch/synth_nokeep.tcl)
  make synth-top THREADS=2
  make synth-quadrant THREADS=2
  make equiv-top THREADS=2            # moved to build/cgp_top/equiv_nokeep afterwards
  make equiv-quadrant THREADS=2       # build/cgp_quadrant/equiv_nokeep
  make -o build/keep/cgp_top/synth/cgp_top.v equiv-top THREADS=2 TOP_SYNTH=build/keep/cgp_top/synth
  make -o build/keep/cgp_quadrant/synth/cgp_quadrant.v equiv-quadrant THREADS=2 QUADRANT_SYNTH=build/keep/cgp_quadrant/synth
  # default rule named in place of the two lines
  make synth-top THREADS=2 SYNTH_SCRIPT=build/scratch/synth_free.tcl TOP_SYNTH=build/free/cgp_top/synth
  make synth-quadrant THREADS=2 SYNTH_SCRIPT=build/scratch/synth_free.tcl QUADRANT_SYNTH=build/free/cgp_quadrant/synth

.. list-table:: Synthesis with and without the register rules (commit 3077cf7, 2 threads)
   :header-rows: 1

   * - Figure
     - Top, kept
     - Top, not kept
     - Partition, kept
     - Partition, not kept
   * - standard cells
     - 49,415
     - 49,421 (+6)
     - 57,362
     - 53,034 (-4,328, -7.5%)
   * - registers
     - 12,025
     - 11,988 (-37)
     - 10,796
     - 10,770 (-26)
   * - cell area, synthesis estimate (um2)
     - 12,312.4
     - 12,306.3
     - 22,550.5
     - 22,139.2 (-1.8%)
   * - SLVT share of cells
     - 2.4%
     - 2.2%
     - 8.4%
     - 10.6%
   * - estimated setup margin at 833 ps
     - 1 ps
     - 5 ps
     - 2 ps
     - 4 ps
   * - equivalence with the RTL (``make equiv-top``, ``make equiv-quadrant``)
     - passes, 29 s
     - passes, 32 s
     - passes, 42 s
     - passes, 45 s
   * - sign-off rtl check
     - passed on t-r13's final netlist (t-signoff-1.2)
     - passes, 562 s
     - passed on q-r12's final netlist (q-signoff-1.2)
     - passes, 234 s

The top barely changes: it loses 37 registers and gains 6 cells.
The partition's registers hardly change either, but it loses 4,328 cells, because synthesis is then free to build the logic between the registers its own way.
The breakdown of the no-keep partition puts nearly all of the difference in ``u_stack_unit`` (49,014 to 45,059 cells), whose read multiplexers fall from 9,212 to 4,896 and enable multiplexers from 7,948 to 6,798, while its buffers and inverters rise from 5,333 to 6,090 and its other logic from 16,771 to 17,149.
The cells saved are small ones: the area falls by only 1.8% and the SLVT share rises.
The counts come from ``counts.txt`` less the macros and from ``scripts/cell_breakdown.py`` on the netlists of both runs.

.. list-table:: Registers that go without the rules (``registers.tsv`` of the no-keep runs)
   :header-rows: 1

   * - Level
     - Registers
     - Fate
   * - top
     - ``u_control.bist_status[15:10]``, ``u_tap.status_hold[15:10]``, ``u_tap.status_tck[15:10]``, ``u_control.table_access_write_data[63:59]``, ``u_lookup.access_stage_data[63:59]`` (28)
     - removed, constant 0
   * - top
     - ``u_lookup.g_bank[1..7].u_ram.check_pending`` (7)
     - merged into ``u_lookup.g_bank[0].u_ram.check_pending``
   * - top
     - ``u_axil_bridge.awready``, ``u_control.u_march_engine.busy``
     - merged into ``u_axil_bridge.wready`` and ``u_control.u_march_engine.bist_select``
   * - partition
     - ``check_pending`` of the 15 other record bank wrappers and of the 7 other stack bank wrappers (22)
     - merged into that of ``g_function_group[0].g_bank[0]`` and of ``g_bank[0]``
   * - partition
     - ``u_march_engine.busy``, ``u_stack_unit.q2_has_parent``
     - merged into ``u_march_engine.bist_select`` and ``u_stack_unit.q2_target_live``
   * - partition
     - ``u_stack_unit.q2_target_position[1:0]``
     - removed, constant 0

Three unread registers of the top go in either case (``u_axil_bridge.request_address[1:0]`` and ``u_control.u_march_engine.done``).
Each merged register equals its twin from reset, and the twin's output takes over its loads.
The constant registers that the rules keep cost tie cells in the layout as well: placement gave ``bist_status[15:10]`` at the top and ``q2_target_position[1:0]`` in the partition a TIELO each.

The project's equivalence flow still proves both no-keep netlists equal to the RTL, under the same job as the release (exit code 0), and so does the sign-off tool's own RTL-to-netlist check (group logic, check rtl).
That check reads the final netlist through ``[files] def``, so each no-keep netlist was written to an unplaced DEF by the layout tool at 2 threads (read_lef, read_verilog, link_design, initialize_floorplan on the release's die, write_def), with the partition's LEF and Liberty views of q-r12 copied beside it::

  signoff run signoff/cgp_top.toml -j 2 --only rtl --out build/so_top
  PASS  rtl          7 of 7 items passed, 562 s
        note: not a full proof: 347 of 37106 compare points rest on 20000 random cycles (g_link[0].u_ingress.function_base[0][0], ...)
  signoff run signoff/cgp_quadrant.toml -j 2 --only rtl --out build/so_quadrant
  PASS  rtl          6 of 6 items passed, 234 s

At the top, 11,678 of the RTL's 12,025 registers are proved and the other 347, hash registers of the ingress units (309 bits of ``function_base`` and ``site_base`` and 38 of ``port_function_group`` and ``port_site_group``), rest on 64 random runs of 20,000 cycles with no difference, as 357 of them did on the final netlist of t-r13 in t-signoff-1.2.
In the partition all 10,796 registers' next states are proved.
So on this design the rules are not needed for either check, and they cost 4,328 cells in the partition.

A third variant keeps the names but not the equal and constant registers (only the second line taken out).
It gives 49,322 cells and 11,976 registers at the top and 55,303 cells and 10,747 registers in the partition, whose synthesis estimate then misses the 833 ps clock by 41 ps.
Neither equivalence nor the sign-off check was run on it.

Not run
-------

The no-keep netlists were not placed or routed, so their growth through the layout, their timing after the clock tree and their scan chains are unknown, and the sign-off rtl check saw them without scan.
The kinds follow the structural rules above and were not checked against the RTL cell by cell.
The breakdown script has no test of its own beyond the three refused inputs above.
