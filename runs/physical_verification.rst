Physical verification of the top
================================

The top's GDS is streamed by scripts/gds_merge.py from the top's routed DEF, with the partition's own GDS in place of each of the four ``cgp_quadrant`` instances and the memories left as their LEF abstracts.
The sign-off DRC runs the flow's KLayout deck for ASAP7 on a sample of 10 um windows, a fifth of the die, and fails on every rule that stock blocks do not break.
Run t-signoff-r6 (the whole sign-off run of the top of t-r6) failed one such rule, M4.S.2, inside the partition instances.
This record covers the cause, the fix in the partition's power grid and the runs that show it closed.

Report of t-signoff-r6
----------------------

The drc lines of t-signoff-r6, from its report:

.. code-block:: text

   rule/M4.S.2  fail  74 of 'Min. horizontal spacing between M4 : 40nm' at (128.49, 158.23) in cgp_top,
                      (128.52, 158.23) in cgp_top, (128.52, 155.92) in cgp_top and 71 more; stock blocks have none
   note: the deck ran on 396 of the die's 1978 windows; --seed draws others
   note: 263056 markers lie in 15 rules that stock blocks break too, and are not judged

The partition's own run q-signoff-r6 passed drc on the same partition GDS, with the deck on 84 of its 420 windows.

Diagnosis
---------

Each marker is one edge of a pair, and the 74 edges lie in three instances: 42 in ``u_quadrant0`` (MX), 6 in ``u_quadrant2`` (R0) and 26 in ``u_quadrant3`` (MY).
In the partition's own coordinates they all stand at x = 126.330 and 126.364 um, or at 152.250 and 152.284 um, which are the pin edges of the unmirrored record banks (``fakeregfile_128x64`` in R0 at x = 126.306 and 152.226 um).
No sampled window of ``u_quadrant1`` held one of these edges.

The shapes on both sides of each marker were traced with KLayout (scripts/check_tip_spacing.py names the cells, and the partition's DEF the nets).
Both belong to the partition's cell ``cgp_quadrant``, and the top has no shape there.
At the first marker, (128.49, 158.22) um in the top and (126.33, 52.38) um in ``u_quadrant0``:

.. list-table::
   :header-rows: 1

   * - Side
     - Shape (partition coordinates, um)
     - Cell
     - Net
   * - west
     - M4 wire end, (126.192, 52.368) to (126.330, 52.392)
     - ``cgp_quadrant``
     - ``net10299``, to ``wdata_in[27]`` of ``u_record_unit.g_function_group[1].g_bank[1]``
   * - east
     - M4 pad of a single-cut VIA45, (126.364, 52.356) to (126.410, 52.380)
     - ``VIA_VIA45`` in ``cgp_quadrant``
     - VDD

The wire end and the pad are 34 nm apart and overlap by 12 nm, against 40 nm.
The pad belongs to a via of the memory grid onto the bank's VDD rail, under the M5 strap at x = 126.30 to 126.42 um, which covers the bank's pin edge.
That strap position is a consequence of the five-site shift of the unmirrored record banks (runs/first_full_pass.rst, Partition).
The router drew the signal wire onto the pin, and it takes the pin and the power via as two fixed shapes, which it does not check against each other, so q-r6 routed with no violation.
The mirrored banks' pins have no such via beside them, because the nearest strap there begins 4 nm outside the bank's edge and crosses no rail.

The whole partition GDS of q-r6 holds 96 such pairs (192 edges), all at the four x positions above, and the top's GDS holds 768 edges, exactly four times that.
The sampled windows of q-signoff-r6 missed every one of them.

.. figure:: physical_verification_t-r6.png
   :width: 600

   The window (128.0, 157.9) to (128.9, 158.5) um of the top of t-r6: M3 green, M4 blue, V4 black, M5 orange, the record bank's outline dashed and the marker in red.

The causes that the top could have added were ruled out as well.
The partition's abstract blocks M1 to M6 over the whole outline, and the top has no M4 or M5 shape inside an instance apart from its wires to the partition's pins at the spine edge.
``u_quadrant0`` is mirrored about the x axis at (2.16, 3.24) um, and since the outline is 4,320 M4 pitches tall its M4 tracks fall on the top's, and the same pairs appear in the unmirrored ``u_quadrant2``.

Fix
---

After pdngen the partition's floorplan (flow/cgp_quadrant/floorplan.tcl) removes every M4-M5 via of the supply nets whose outline lies within 40 nm of a signal pin of a memory, end to end.
That removes the 96 single-cut vias of q-r6, and each of those VDD rails keeps its two-cut via on the next strap, 4.29 um into the bank.
The partition's placement does not change, so its timing is that of q-r6.

Moving the unmirrored banks thirteen sites west of the macro grid, where their pins stay between M5 tracks and the strap crosses the bank 0.43 um inside its edge, was tried first.
Its placement missed setup by 47.7 ps on the global routes, past the 40 ps that routing may close, and its route stopped, so the banks stay at five sites.

scripts/check_tip_spacing.py runs the one rule, M4.S.2, on every M4 shape of a GDS or of one window, and ``make check-tip-spacing`` runs it on the final GDS of both levels.
``make check-tip-spacing-bad`` builds a mirrored case with one 34 nm pair and two pairs that pass, and expects exactly the two marker edges of the first; both are CI steps.

Results
-------

Runs q-drc and t-drc rebuilt the partition from its floorplan and the top from its floorplan with the new partition views, with ``make final-top views-quadrant THREADS=3`` on the flow of commit e5d6d05.
The placement and routes of the partition repeat q-r6 up to the detailed route: -26.9 ps setup repaired on the global routes, as in q-r6.

Run t-signoff-drc (``signoff run signoff/cgp_top.toml --only drc -j 4 --out build/signoff_drc/cgp_top``, 7,702 s) read the same 396 windows as t-signoff-r6.
Its drc items:

.. code-block:: text

   gds/wires   pass  0 wires, vias or pins of the database are missing from the GDS
   gds/cells   pass  0 cells differ between the GDS and the database
   deck        pass  ran 258 rules
   pending/*   fail  nothing fails under the pending row cgp_top:drc: remove the row
   note: 262945 markers lie in 15 rules that stock blocks break too, and are not judged

The row is removed from signoff/pending, so the top has no rule beyond those that stock blocks break.

.. figure:: physical_verification_t-drc.png
   :width: 600

   The same window of the top of t-drc, with no via pad beside the wire ends.

.. list-table::
   :header-rows: 1

   * - Figure
     - r6
     - q-drc, t-drc
   * - M4.S.2 marker edges in the partition's GDS, whole die (check_tip_spacing.py)
     - 192
     - 0
   * - M4.S.2 marker edges in the top's GDS, whole die (check_tip_spacing.py)
     - 768, all between partition shapes
     - 0
   * - M4.S.2 marker edges in the window (123.5, 153.2) to (133.5, 163.2) um of the top
     - 8
     - 0
   * - sign-off drc of the top, rule M4.S.2
     - 74 (t-signoff-r6)
     - 0 (t-signoff-drc)
   * - sign-off drc of the top, markers of stock rules (not judged)
     - 263,056
     - 262,945 (74 fewer M4.S.3, 37 fewer V4.M5.AUX.2)
   * - router violations, partition and top
     - 0, 0
     - 0, 0
   * - partition setup, SS and FF
     - +1.2 ps, +113.6 ps
     - +1.2 ps, +113.6 ps
   * - partition hold, SS and FF
     - +25.9 ps, +10.5 ps
     - +25.9 ps, +10.5 ps
   * - top setup, SS and FF
     - 0.0 ps, 0.0 ps
     - 0.0 ps, 0.0 ps
   * - top hold, SS and FF
     - +24.8 ps, +7.6 ps
     - +24.8 ps, +7.6 ps

Not checked
-----------

The partition's own sign-off drc was not rerun on the GDS of q-drc; the whole-die M4.S.2 check stands in for the one rule that failed.
LVS, the static drop and the sign-off timing checks were not rerun on q-drc and t-drc, and the sign-off drc has not run with the row removed.
The sign-off drc reads a fifth of the windows, so rules other than M4.S.2 are judged on that sample alone.
