Timing of run r8
================

Run r8 (commit cb3b448) routes both levels with the two-branch clock tree, the partition grid of q-grid-j and the planned ``scan_en`` tree.
Slacks are those of the final stage with extracted parasitics, 5% on-chip variation, 25 ps setup and 8 ps hold uncertainty, and of flat timing of both levels in every mode.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Worst path
   * - partition setup, SS
     - +13.9 ps
     - ``u_event_input.head_core[0]`` to the stack bank ``u_stack_unit.g_bank[6]``: the Q1 decision from the head of the event queue to the bank's port and the cores' clock-gate enables
   * - partition hold, FF
     - +10.4 ps
     - ``u_stack_unit.update_duration[16]`` to ``u_record_unit.q5_duration[36]``, a one-cycle stage hand-over on the same leaf
   * - top setup, SS and FF
     - 0.0 ps
     - a partition's ``scan_out`` exit latch into the top's entry latch of the same chain, which borrows from its open half cycle and gives the rest to the next stage
   * - top hold, FF
     - +6.2 ps
     - ``trace0_data[138]`` to its port register in ``g_link[0].u_ingress``, against the port's minimum input budget
   * - flat, every mode
     - setup 0.0 ps (the same latches), hold +28.3 ps SS, +17.2 ps TT, +9.1 ps FF
     - ``make flat-timing``

The partition's setup paths that bind all end at the stack banks and at the clock gates of the cores' frame registers.
A clock gate sees the clock about 140 ps before the registers behind it, and the enable path from the event queue has to make that up.
Repair at normal effort after the tree took back every buffering step on those paths (-46.6 ps after the tree); at high effort it reached -19.7 ps after the tree, and routing and the ECO stage took the partition to +13.9 ps.
With M5 straps every 2.16 um the same paths ended at -21.2 ps (run r7c), which is why the partition grid keeps 4.32 um (runs/power_integrity.rst).

At the top, every setup path of a flip-flop has slack once the latches are left aside; the reports list the borrowing latches first.
The bridge's paths between ``aclk`` and ``clk`` needed up to 20 hold cells each while ``aclk`` reached its flops about 170 ps before the register branch of ``clk``, and one of them then missed setup by 4.8 ps after the ECO stage; ``aclk`` is now held back by ten buffers and reaches its flops 263 to 266 ps after the pin at SS.

Not checked here: the sign-off's slack check of r8 stands in the whole runs q-signoff-r8 and t-signoff-r8 (runs/signoff.csv).
