Partition placement
===================

Run q-place-1 placed ``cgp_quadrant`` (57,386 synthesized cells, ``CACHED_FRAMES`` 4) on its designed floorplan and missed the clock by 88 ps at SS, with 403 failing endpoints and -13.65 ns TNS.
The failing endpoints were frame-cache slot registers (331), spill-buffer frames (42), and the address and enable pins of the stack banks.

::

  u_stack_unit.g_bank[5].u_ram.u_ram  (from u_event_input.head_core[2])   -88.441
  u_stack_unit.g_core[12].slot[0][50] (from u_stack_unit.count[7][2])      -73.521
  u_stack_unit.g_core[15].slot[0][14] (from u_stack_unit.fill_bypass[7])   -71.128

The paths were long chains of decode and select logic of Q1 with several ``HB1xp67`` delay cells inserted as rebuffers by repair_design, about 70 ps each on the worst path.
The flow ran only slew and capacitance repair after placement.

Fix: the HB delay cells are kept out of every repair before the clock tree (hold repair frees them), and a setup repair pass follows repair_design in the placement stage.

Run q-place-2, on the same RTL and netlist, placed at +15.1 ps WNS and zero TNS, with 69,150 placed cells, 19.4% of them SLVT, at 65% utilization of a 190.94 x 207.36 um die.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - q-place-1
     - -88.4
     - -13.65
     - 403
   * - q-place-2
     - +15.1
     - 0
     - 0

Not run: the clock tree, hold repair and routing. The figures use placement parasitics and ideal clocks.
