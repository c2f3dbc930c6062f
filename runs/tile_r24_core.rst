Tile core rows to the outline (R24, R24b, R24c)
===============================================

The tile of the present RTL (the window's second pick, commit ``ceee9d5``),
built with R21c's flow on the outline of 106.38 x 53.19 um with a 1.08 um
core inset, ended its routed floorplan check at::

   check_floorplan: FAIL utilization 61.5% is outside 57 to 59%
   check_floorplan: vlsu_tile fails with 1 faults

The window's hold-back and second pick have brought the routed tile to
about 3,270 um2 of cells and taps, and 3,270 um2 over the 5,318 um2 core of
that inset is 61.5%. The outline cannot grow, since the specification's
goal holds the die to at most 5,700 um2 and it is 5,658 um2. The 1.08 um
inset on every side left 340 um2 of the die without rows, and the rows now
take that space. All three runs start from an empty build folder with the
flow of R21c and its thread counts (stages at 4, the detailed route at 8);
only ``CORE_AREA`` in ``flow/tile/config.mk`` differs.

R24: rows to the die edge
-------------------------

With the rows over the whole die (``CORE_AREA = 0 0.27 106.38 52.92``,
5,601 um2), the placed floorplan check failed on the supply pins::

   check_floorplan: utilization 53.1% of 5601 um2, target 48 to 58%
   check_floorplan: FAIL supply pin VDD on ['M1', 'M2', 'M6'], planned M6
   check_floorplan: FAIL supply pin VSS on ['M1', 'M2', 'M6'], planned M6

The M1 and M2 rails reached the west and east die edges, and the grid made
pins of their ends there. R24b leaves one site at each end.

R24b: one row at the south edge
-------------------------------

``CORE_AREA = 0.054 0.27 106.326 52.92`` (1,968 sites by 195 rows, 5,595
um2) passed the placed check (53.1%), and after the tree and the repair at
global route the tile held 3,272.4 um2 of cells (58.5% of the core), with
setup +1.0 ps and hold +10.0 ps on global-route parasitics. Detailed
routing stalled at 57 faults, all on M5::

   [INFO DRT-0199]   Number of violations = 57.
   Viol/Layer          M5
   EOL                 14
   Metal Spacing       31
   Short                4
   eolKeepOut           8

Every marker of the tenth pass lies between y = 0.227 and 0.371 um at the
x of an M5 strap, between a south-edge pin's net and a strap::

   violation type: Short
           srcs: net:cmd[19] net:VSS
           bbox = (5.8080, 0.2480) - (5.8140, 0.2750) on Layer M5

The straps run from the core's south edge, which now ends 0.056 um above
the 0.192 um M5 pins; with the 1.08 um inset that gap was 0.87 um. A pin
beneath a strap has no room to turn down to M4 before the strap. The run
was stopped in its eleventh pass, and R24c leaves two rows at the south
edge.

R24c: two rows at the south edge
--------------------------------

``CORE_AREA = 0.054 0.54 106.326 52.92`` (1,968 sites by 194 rows, 5,566
um2) leaves 0.33 um between the strap ends and the pin ends.

R24c ran from an empty build folder at commit ``12786c3`` with four
threads. Placement ended at 53.4% (2,969.8 um2); after the tree's repair
setup read +1.2 ps and hold +9.4 ps, and on global-route parasitics
+0.16 ps and +10.0 ps with 3,278.6 um2 of cells. Detailed routing ended
with no violation::

   [INFO DRT-0199]   Number of violations = 0.

The final report's threshold swap moved 133 cells from setup -9.4 ps to
+7.5 ps, with hold at +7.2 ps. The project's checks on the routed tile
(``make tile-checks``) passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization (``check_floorplan.py --routed``)
     - 58.9% (3,278.60 of 5,566.53 um2) against 57% to 59%; 5.6 um2 under
       the upper limit
   * - SLVT share
     - 9.5% of 21,158 cells (LVT 28.3%, RVT 62.2%)
   * - scan chains
     - 1,652, 1,652 and 259 flops; every chain shifts
   * - clock, slow corner
     - 3,304 registers, insertion 204.4 to 238.6 ps (mean 227.3), skew
       34.3 ps; port registers at most 11.3 ps from the mean (12.0 ps at
       the fast corner)
   * - flat timing (``make flat-timing-tile``)
     - function SS setup +7.5 ps, hold +17.7 ps; FF setup +159.5 ps, hold
       +7.2 ps; shift SS +900.5 ps, FF +1,013.0 ps
   * - IR map at 1.25 times (``make ir-map-tile``)
     - VDD 1.310 mV (0.187%), VSS 1.532 mV (0.219%) against 0.5%

``signoff run signoff/vlsu_tile.toml -j 4 --record`` on R24c ended
``SIGNOFF PASS vlsu_tile: 27 passed`` (excerpt
``runs/excerpts/vlsu_tile_r24c_signoff.txt``): setup +7.5 ps, hold
+7.2 ps, 4.066 mW, 17,259 cells.
