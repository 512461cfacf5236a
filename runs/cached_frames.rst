Cached frames
=============

``CACHED_FRAMES`` is set, within 1 to 5, to bring the placed partition nearest the estimate of 65,000 cells.
Two placements of the same RTL differ only in the parameter's value.

.. list-table::
   :header-rows: 1

   * - Run
     - CACHED_FRAMES
     - Synthesized cells
     - Placed cells
     - Distance from 65,000
     - Placed WNS (ps)
   * - q-place-cf3
     - 3
     - 47,398
     - 55,440
     - 9,560
     - +27.6
   * - q-place-2
     - 4
     - 57,386
     - 69,150
     - 4,150
     - +15.1

One level of cached frames costs about 10,000 synthesized and 13,700 placed cells, so 5 would give about 82,900.
``CACHED_FRAMES`` stays at 4, which the plan also names.
