Reset bypass and input ports of the top
=======================================

The whole sign-off run of the top of r8 (t-signoff-r8) left two classes open: crossings, where the raw resets passed the reset synchronizers in func and mbist, and electrical, where four input ports met logic with no buffer and three pins behind ``test_mode`` saw too much slew.
This record gives the report lines, the cause of each, the fix and the run t-r9 that shows both closed.

Report of t-signoff-r8
----------------------

.. code-block:: text

   OPEN  crossings    12 of 13 items passed, 464 s
           fail reset/rst_n: aresetn to u_axil_bridge.arready: stage 1 of 2 (u_axil_bridge.arready) must feed one
           flip-flop of its own clock and nothing else, and feeds s_axil_arready, ...
   OPEN  electrical   20 of 25 items passed, 3398 s
           fail slew/func/SS: 3 pins over; worst max_cap10095/A 0.3431 ns (at most 0.32), max_cap10096/A 0.3428 ns (at most 0.32)
           fail port_buffers: 4 ports meet logic with no buffer or pad between: trace0_valid, trace1_data[122],
           trace1_data[143], trace3_valid

The slew item is the same in shift, capture and mbist.

Crossings: the bypass of the reset synchronizers
------------------------------------------------

``cgp_reset_sync`` hands the reset pin straight through in scan shift and capture: ``rst_n = test_mode ? async_rst_n : stage2``.
Synthesis builds a choice in front of asynchronous reset pins so that no new pulse can appear when an input moves, and for a choice that means the cover term: in r8 each bypass was one complex gate, for ``u_reset_sync``

.. code-block:: text

   OA222x2  Y = (!test_mode | !rst_n) & (test_mode | stage2_qn) & (!rst_n | stage2_qn)

whose third product carries the raw reset to the output with ``test_mode`` at 0.
The product is redundant in function, but the crossings check searches the netlist with each mode's case analysis, and a constant ``test_mode`` at 0 does not cut that pin's path, so ``rst_n`` and ``aresetn`` reached the 670 registers behind the synchronizers (the links' input registers, the bridge's ready, valid and state) as if no synchronizer stood there.

Three ways were tried in synthesis alone before the RTL was touched, each on the top's netlist:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - the same choice written as a sum of two products in the RTL
     - the cover term came back (AOI222 and OA222)
   * - ``test_mode`` given an input delay, so that synthesis times it
     - the cover term came back
   * - ``cgp_reset_sync`` kept as a level of its own in the netlist, first as placed, then built once with the ports as written
     - the cover term came back inside the module (OAI222), and in the first form the choice moved out into the top

The fix keeps the two products as named wires, ``(* keep *) from_pin = test_mode & async_rst_n`` and ``(* keep *) from_sync = ~test_mode & stage2``, joined by an OR.
Synthesis then builds an AND2 and a NOR2 and no third product, and ``test_mode`` at 0 holds ``from_pin`` at 0, so the pin's path ends there.
The function is the same (the equivalence runs compare the netlists with this RTL), only the top uses the module, and the partition's netlist and layout are unchanged.
Without the cover, the bypass can pulse if ``test_mode`` moves while the pin and the synchronizer both hold 1; doc/interface.rst (Scan) now states that ``test_mode`` moves only while the reset pins are low, where neither product can pulse.
The change is the one RTL change after the freeze, and doc/plan.rst (RTL freeze) records it with its reason.

Electrical: inputs without a buffer, and the slew behind test_mode
-------------------------------------------------------------------

The placement stage buffers the ports after global placement, and the port buffering then leaves out some inputs whose outside the constraints state (355 of the inputs got a buffer in a trial on the r8 netlist, against every input when it ran on the unplaced design).
Most of those reach a hold delay cell or a repair buffer later, but in r8 four met logic directly.
``test_mode`` is under case analysis in every mode, so the port buffering and every repair leave its net alone (the repair skips nets of ports under case analysis unless asked), and the one inverter that synthesis put on it (INVxp33, ``_050707_``) drove two buffers 343 ps slow at SS.

The top's route stage (flow/cgp_top/route.tcl) now, ahead of global routing:

- puts a buffer at the pin of every input that meets logic with no buffer or delay cell as its one load, the clock inputs left out, and keeps it through repair like the other port buffers (14 inputs in t-r9: ``test_mode``, ``tdi``, the four ``trace*_valid`` and eight ``trace*_data`` bits);
- repairs the nets under case analysis too, keeping 10% of each slew limit in hand (three cells resized and three buffers added in t-r9), by a hook of the layout tool (tools/README.rst, Layout hooks).

The partition's flow is unchanged: its own run q-signoff-r8 passed electrical.

Figures of t-r9
---------------

Run t-r9 is the top's flow at commit e2b4553 (synthesis from the changed RTL, the partition of q-r8 unchanged), with 8 threads.
Its route stage reached setup -28.5 ps on global routes and 0.0 after repair, -4.3 ps after detailed routing and extraction, and 0.0 ps after the ECO stage (395 cells changed, 18 nets rerouted, no router violation); hold +10.9 ps at FF.
Sign-off checks on the final layout, run t9b-check (``signoff run signoff/cgp_top.toml --only electrical,crossings,slack``):

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 230 s
   FAIL  electrical   25 of 26 items passed, 1091 s
           fail pending/*: nothing fails under the pending row cgp_top:electrical: remove the row
   PASS  slack        84 of 84 items passed, 1095 s

The crossings check failed only on its own pending row in the same way, and both rows are gone.
The worst slew at SS is now 221 ps against 320 ps, at ``u_lookup.access_stage_index[3]$_DFFE_PP_/D``.

The project's checks on t-r9 (``make flat-timing check-clock-tree check-vt-mix check-route-timing check-route-drc check-tip-spacing``) pass: flat setup 0.0 ps and hold +28.3 ps SS, +18.1 ps TT, +10.4 ps FF in every mode; top flops 355.8 to 374.9 ps at SS (skew 19.1 ps), the partitions' means +48.6 to +66.5 ps after the top's, 89.5 ps across levels; SLVT 6.5% at the top; no router violation; no M4.S.2 marker.
