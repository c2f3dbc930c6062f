Top first floorplan (R2)
========================

R2 (``make top-floorplan``) built the first floorplan of ``vlsu`` around the
placeholder tile abstract (95.04 x 48.06 um, south pins on M5, ring pins on
M4, supply pins on M6). Synthesis reran first on RTL edited since R1, with the
same count of 68,362 instances (68,334 own cells).

The die is 604.53 x 178.47 um (0.1079 mm2) with a 1.08 um core inset. The
height is two insets, two tile rows and the spine of 297 rows
(2 x 1.08 + 2 x 48.06 + 80.19 = 178.47 um). The width is the west head
(95.80 um), the tile rows (4 x 95.04 + 3 x 9.99 = 410.13 um) and the east end
(98.60 um).

.. list-table::
   :header-rows: 1

   * - block
     - placement
   * - tiles
     - found by their ``tile_id`` ties (``g_tile[t]`` is tile t), north row R0
       at y 129.33, south row R180 at y 1.08, columns at x 95.80, 200.83,
       305.86 and 410.89
   * - index buffers ``u_index.g_memory[0..3]``
     - 0 MY and 1 R0 in the north corner, 2 R180 and 3 MX in the south
       corner, pins facing across a 16.04 um channel
   * - tracking memories ``u_channels.g_port[c]``
     - 0 to 7 R0 above the spine, 8 to 15 MX below it, x 515.92 + 10.40 c,
       pins west
   * - channels
     - 8 hard blockages between tiles and between the east index buffers and
       tiles 0 and 7

The grid has M1/M2 rails, M5 (0.12 um) and M6 (0.288 um) every 5.4 um per net
over the cells, M7 (0.544 um) every 10.8 um per net everywhere, M8 (1.6 um)
every 12.5 um and M9 (1.6 um) every 25 um, with a VDD and a VSS strap 8 um
apart under each bump column. Tile 1 takes 81 VDD and 72 VSS V6 arrays onto
its M6 pins. Over the SRAM macros M5 runs every 2.16 um with V4 onto their M4
pins (976 V4 arrays per rail on an index buffer). The 12 x 4 bump array at
50 um gives 24 VDD and 24 VSS bumps and 96 feed points per rail. The bump
script was seen failing with the array moved 12.5 um (24 bumps without a
strap of their net, exit 1, no file written).

The floorplan steps took 56, 12, 11 and 14 s. The floorplan's repair found no
setup violation on its wire-load estimate, which is no test of the top's
timing. The die rests on the placeholder tile and was redrawn for the real
tile in R11 (see the port region record).
