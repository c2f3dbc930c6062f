Top global route of the port regions (R12a)
===========================================

R12a ran global route on R11's base placement (``make top-congestion``).
With five rip-up rounds the router stopped in the fourth::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (941, 232) usage=65535 limit=3400

``TOP_GRT_ROUNDS``, a new setting of ``scripts/top_congestion.tcl``, limited
it to two rounds, and then it finished::

   Total 10815995 5050769 46.70% 39 / 36 / 224359
   [WARNING GRT-0115] Global routing finished with congestion.

The wirelength is 3,140,549 um. By layer the overflow is M2 45,728, M3 79,045,
M4 35,228, M5 32,606, M6 22,601 and M7 9,151. The nets crossing a spine cut
rise from 1,161 at the head to 3,507 at x 448 (the channel between tile
columns 3 and 4 of the row), and route guides use 85 to 87% of the free
horizontal tracks from x 448 to 535. That is worse than R7, although the port
registers now sit at their edges.

The router's congestion report puts the vertical overflow over the tiles on
the port nets themselves (``ch_req_data`` 10,368 entries, ``vi_idx_data``
4,441, ``cp_tag`` 1,846, ``cp_elem`` 1,800, ``ch_rsp_tag`` 1,352). The
flow's ``buffer_ports`` buffers belong to no region. The placer treats each
region as its own problem and gave them no pull across a region boundary, so
the buffers on ``ch_req_data`` sit at x 308 to 347 (10 to 90%) and those on
``vi_idx_data`` at x 295 to 374, mid-die and 300 um from both their pins and
their registers. The west head is crowded as well (``u_index`` nets, 9,553 of
horizontal overflow in its boxes), since the regions' density leaves it at
0.55 of a small box.

The region script now buffers the ports itself, adds each port buffer to the
region of its pin edge and holds it dont_touch until detailed placement, with
``DONT_BUFFER_PORTS = 1``. A first try without dont_touch lost all 1,718 port
buffers to the placer's ``remove_buffers`` (``Removed 9204 buffers``). The pin
strips are now part of the regions.

.. list-table::
   :header-rows: 1

   * -
     - R7 (no regions)
     - R12a (regions, flow port buffers)
     - after the port-buffer fix
   * - rip-up rounds
     - 5
     - 2 (5 failed with GRT-0229)
     -
   * - total overflow
     - 71,984
     - 224,359
     - not run
   * - max H / max V
     - 23 / 15
     - 39 / 36
     - not run
   * - wirelength um
     - 1,790,849
     - 3,140,549
     - not run

The fix has not been placed and routed yet, so it has no after figure. The
overflow of R12a comes from two rip-up rounds against five in R7. Pictures of this state are
``pictures/top_congestion_R12a.png`` and ``top_5_1_grt_R12a.png`` in the
build folder.
