Top first placement (R3)
========================

R3 was the first ``make top-place`` on the R2 floorplan, before scan. Global
placement (3_3) ran for 9 min 46 s, timing and routability driven, at density
0.55. The timing-driven ``repair_design`` inserted 7,372 buffers in 2,699 nets
(+11.8% area). The routability loop read 31.6% of the gcells as overflowed
(GPL-0042, top 0.5% congestion 2.43 falling to 1.38), inflated cells and never
converged::

   [WARNING GPL-0999] Revert to iter: 1832 overflow: 0.226

Resize (3_4) took 2 min 8 s, and detailed placement failed after 40 s::

   [ERROR DPL-0036] Detailed placement failed

The 186 failing instances (DPL-0034) were all ``wire*`` buffers left over tile
1, such as ``wire9736`` (BUFx16f on ``vi_idx_data[88]``), and 2,816 cells lay
over the tile rows. The placer's RUDY estimate spreads each net over its
bounding box. Every net between a tile and the spine has its box over the
tile, where the top has no horizontal routing. The estimate is wrong there,
and the inflation it drove left a fifth of the cell area overlapping tiles.

We set ``GPL_ROUTABILITY_DRIVEN = 0``, so that congestion is judged by the
real global route, and ``DETAIL_PLACEMENT_ARGS -max_displacement {1000 300}``,
so that a cell can leave a 48 um tile row.

.. list-table::
   :header-rows: 1

   * -
     - R3
     - R4 (fixed settings, with scan)
   * - global placement
     - 9 min 46 s, not converged (overflow 0.226 at revert)
     - 4 min 37 s, converged
   * - placement area
     - +11.8% from repair_design
     - 10,397.04 um2 (+9.09%)
   * - detailed placement
     - DPL-0036, 186 instances
     - legal except the end caps (see the end cap record)

R4 also added scan, so the two runs differ in more than the settings. The
effect of the routability setting alone was not measured.
