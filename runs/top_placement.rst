Top placement
=============

The top was placed with the partition's floorplan abstract (no timing view yet), so paths into and out of the partitions are not timed in these runs.

Run t-place-1 missed the clock by 288 ps.

::

  g_link[2].u_ingress.site_group[4]  -> g_link[2].u_ingress.site_slot[7]            -288.432
  u_control.bist_running             -> u_control.response_read_data[1]             -261.181
  rst_n (input port)                 -> u_control.response_read_data[1]             -199.513

The T1 stage computed the group hash, read the group entry through a 64:1 multiplexer from registers that stand at the lookup in the middle of the spine, selected the base hash and added the request multiplexer, in one cycle.
The control block decoded the request, arbitrated and multiplexed the register read into the response register in the request's cycle.
The synchronous resets were driven straight from the reset synchronizer, whose test bypass synthesis had merged into the reset terms, so a path ran from the ``rst_n`` pin at the south edge to the north end of the spine.

Fixes in the RTL: the group and base hashes move into the port-register cycle; immediate AXI4-Lite answers leave one cycle after their request; the synchronized reset is registered again near each group of units.

Run t-place-2 missed by 143 ps on the group-entry read and by 121 ps on T3, where the tag was taken from the link's queue by the result index before the compare.
Fixes: the group hash is taken from the pins into the port register, so the port-register cycle holds only the group-entry read; the tags are registered with the lookup request.

Run t-place-3 missed by 56 ps, from the link queue's write index through the bank grant into the enable of the 96 tag registers of the request.
The placement stage then gained the setup repair pass (see quadrant_placement.rst), and run t-place-4 placed at +23.2 ps WNS and zero TNS with 57,719 cells.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
   * - t-place-1
     - -288.4
     - -179.2
   * - t-place-2
     - -143.3
     - -51.9
   * - t-place-3
     - -56.3
     - -0.27
   * - t-place-4
     - +23.2
     - 0

The top's die is 436.32 x 429.84 um, larger than the plan's 425 um square, because the partitions came out at 190.94 x 207.36 um and the spine at 50.1 um.
Not run: the clock tree, hold repair, routing, and timing with the partition's Liberty.
