Top real tile and port regions (R11)
====================================

R11 redrew the floorplan around the real tile abstract (109.08 x 54.54 um)
and placed it with port regions (``make top-place``), for two netlists, base
(hierarchical, ``-noabc``) and keeparea (flat ``ABC_AREA``, edge modules
kept). The die is 660.69 x 191.43 um (0.1265 mm2): head 95.80 um, tile rows
466.29 um and east end 98.60 um, with the spine band from y 55.62 to 135.81
(80.19 um). A query on ``2_floorplan.odb`` confirmed the tiles 9.99 um apart
in both rows (north R0 at y 135.81, south R180 at y 1.08, columns at x 95.80,
214.87, 333.94 and 453.01) and no macro in the band. The index buffers sit in
the head corners (x 3.24 to 36.49 and 52.53 to 85.78, 16.04 um channel) and
the tracking memories from x 572.08 to 650.96. The 13 x 4 bump array less its
corners gives 26 VDD and 26 VSS bumps and 104 feed points per rail.

``flow/top/port_regions.tcl`` (``PRE_GLOBAL_PLACE_SKIP_IO_TCL``) finds the
port stages by instance name in the hierarchical netlist and places them in
exclusive regions.

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - cells
   * - west_head
     - ``u_command_queue``, ``u_index``, ``u_ring``, ``u_completion``
       ``g_stage[2]``, in three boxes between and beside the index buffers
     - 15,433
   * - east_end
     - ``u_channels`` ``g_port[*]``, ``u_completion`` ``g_stage[0]``, in the
       band east of the tiles and the strips east of the memories
     - 7,696

A 4 um strip stays free along each pin edge for the port buffers. Buffers
that repair puts inside a region join its group before legalization
(``flow/top/region_adopt.tcl``, ``regions: 1094 cells inside a region joined
its group``). The first attempt failed in detailed placement::

   [WARNING DPL-0008] Region placement check failed (102)
   [ERROR DPL-0033]

Every failure was a cell on a box edge (``place34716`` at x 654.858 to 655.614
against a box ending at 655.61), because the boxes were off the site and row
grid. The boxes now shrink onto the 0.054 um site and 0.27 um row grid, and
the second attempt passed. For base, global placement took 5 min 37 s
(``Final placement area: 10507.56 (+14.04%)``), resize 2 min 22 s (544 buffers
in 347 nets) and detailed placement 10 min 17 s::

   Design area 65394 um^2 52% utilization

.. list-table::
   :header-rows: 1

   * - run
     - WNS ps
     - TNS ps
     - hold ps
     - design area um2
   * - R6, placeholder tile, no regions, flat ``-noabc``, flow report
     - -186.4
     - -6,089
     -
     - 54,154
   * - R6 by the script (placeholder Liberty)
     - -280.4
     - -123,906
     - +38.9
     -
   * - R11 base, hierarchical ``-noabc``
     - -748.4
     - -333,056
     - +11.1
     - 65,394
   * - R11 keeparea, flat ``ABC_AREA``, edge modules kept
     - -1,183.5
     - -429,273
     -
     - 65,190

The R11 figures come before any timing repair (ORFS repairs setup only after
the tree), at the slow corner with ideal clocks, placement parasitics and the
tile Liberty without clock tree arcs, and the script reads the same. The R6
rows are not comparable, since the flow report dropped the tile paths and the
script used the placeholder.

The worst paths are all inside the east-end ports, for example ``g_port[4]``
``response_tag[1]`` to the tracking memory's ``ren_in``, 8 levels and
1,602 ps, with slews near 300 ps on x1 cells driving 20 to 25 fF. The
outstanding-bit check (a 32-to-1 select of ``response_tag``) and the
outstanding update stretch between the return registers, which the pins pull
to the east edge, and the port's memory at the band's north or south edge up
to 80 um west. The cells of port 4 span x 574 to 652 and y 66 to 135 (10 to
90%). The area mapping is 435 ps worse on the same paths (``g_port[8]``
``outstanding[12]`` to ``outstanding[18]``), so synthesis stays hierarchical
with ``-noabc``.

No fix for the -748 ps has been run yet. Placement repair (3_6,
``TNS_END_PERCENT 5``) was started on R11 and stopped for the port-buffer fix
of R12a. Every timing figure here passes through the tile views and the SRAM
views (typical corner only) and is an estimate.
