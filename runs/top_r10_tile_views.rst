Top timing views of the tile (R6, R10)
======================================

R6's placement was timed twice, with different answers. The ORFS report
(``3_detailed_place.rpt``, slow and fast corners, ideal clocks, placement
parasitics) gave::

   wns max -186.40
   tns max -6089.07

``scripts/top_place_timing.tcl`` (slow corner alone, same SDC and parasitic
estimate) gave -280.4 ps WNS, -123,906 ps TNS and a worst hold of +38.9 ps,
94 ps apart on the worst path.

R10 found the cause. R6 was floorplanned with the placeholder tile, but the
real tile abstract appeared at 15:28, before the placement steps, and
``config.mk`` picks the abstract anew at every make call. So the ORFS 3_5
session timed the tile with the real Liberty, while the script, run with
``TILE_ABSTRACT`` at the placeholder, used the placeholder's (90 ps clock to
output). Corners and parasitics were the same in both. The script on R6's
``3_place.odb`` with the real tile Liberty reproduced the flow's figures
exactly (worst path ``vi_idx_last`` to ``u_index.vector_last_word``).

Neither figure was right. The real abstract was written before the tile's
clock tree, and its clock pin carries ``max_clock_tree_path`` of 776.26 ps
rise and 592.36 ps fall (slow), and ``min_clock_tree_path`` of 0 (clk) and
582.46 ps (ring_clk). With ideal clocks at the top, OpenSTA subtracts that
from the tile's arcs::

   -633.1 ^ g_tile[0].u_tile/req[50]
   776.3 -768.3 macro clock tree delay

The first line is an arrival before the edge, and the second is on a hold
check into the tile. Every path out of a tile then looks 630 ps early, so the
request-to-arbiter paths dropped out of the flow's report. The script's figure
had the placeholder's arcs.

``scripts/top_tile_views.py`` (``make top-tile-views``) now writes a run-time
copy of the tile's slow and fast Liberty without the clock tree arcs under
``build/vlsu/tile_views``, and both the flow and the script read it. It fails
when the arcs are missing (exit 1 on its own output). Signoff keeps the
abstract as it is, since it times with propagated clocks.

.. list-table::
   :header-rows: 1

   * - timing of R6's placement
     - tile Liberty
     - WNS
     - TNS
     - worst path
   * - ORFS report
     - real, with clock tree arcs
     - -186.40 ps
     - -6,089.07 ps
     - ``vi_idx_last`` to ``u_index.vector_last_word`` (tile paths dropped)
   * - script
     - placeholder
     - -280.4 ps
     - -123,906 ps
     - ``g_tile[0].u_tile/req[50]`` to arbiter 10
   * - flow and script after R10
     - real, without clock tree arcs
     -
     -
     -

R6 was not timed again with the new views, so the last row is empty. The
first figures with them are R11's on the real floorplan (-748.4 ps). The
abstract of the routed tile carries its real insertion delay (329.3 ps slow
clock to output on ``req_valid[0]``, see the tile sign-off record), which the
top's tree must balance. That balance is unchecked until the top has a clock
tree. Every figure here is an estimate.
