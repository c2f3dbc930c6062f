Top global route with the port registers mid-spine (R7)
=======================================================

R7 ran global route (``make top-grt``, ``scripts/top_congestion.tcl``) on
R6's placement, M2 to M7, with layer adjustment 0.25 and 5 rip-up rounds. An
earlier attempt with the default 50 rounds was stopped after 6 rounds at
about a minute each. Routing took 5 min 1 s, the cut analysis and gcell map
45 s, and the pictures 15 s::

   Total 9656962 2797291 28.97% 23 / 15 / 71984
   [WARNING GRT-0115] Global routing finished with congestion.

The columns are resource, demand, usage and max H / max V / total overflow.
By layer the overflow is M2 1,730, M3 1,265, M4 3,732, M5 4,068, M6 8,522 and
M7 52,667. The wirelength is 1,790,849 um over 75,001 nets.

The spine cuts show where the tracks go. Every cut across the 80.19 um band
has 4,542 free horizontal tracks (M2 1,782, M4 1,671, M6 1,089, supply wires
taken out), 56.6 a micron. The nets whose pins span a cut rise from 832 at
the head to 3,027 at x 405.9 (the channel between tile columns 2 and 3) and
fall to 922 in the east end. Route guides across the busiest cut are M2
1,706, M4 1,226 and M6 687, 3,619 in all, which is 79.7% of the free tracks
and about 106% of the router's derated capacity. Every cut from x 300 to 435
is above 66%.

The congestion map has the band from x 290 to 440 at 85 to 100% of capacity
and red over tile columns 1 and 2 of both rows. The router's report names
port nets there (``ch_req_data[560]``, ``ch_rsp_tag[45]``,
``vi_idx_data[59]``), routed across tiles where the top has no horizontal
track (capacity 0) and along the 1.08 um strip above the north row. The
channel output registers (``u_channels.g_port[*].u_port``) and the index
input registers had been placed beside their logic near the middle, so each
port net runs 150 to 300 um to its pin through a full spine. Nothing in the
flow held a port register to its edge.

The fix was placement regions for the port registers (east end for
``g_port``, west head for the index, command and completion port stages),
which R11 ran.

.. list-table::
   :header-rows: 1

   * -
     - R7 (no regions, placeholder tile)
     - R12a (regions, real tile)
   * - total overflow
     - 71,984
     - 224,359
   * - max H / max V
     - 23 / 15
     - 39 / 36
   * - usage
     - 28.97%
     - 46.70%
   * - wirelength
     - 1,790,849 um
     - 3,140,549 um
   * - crossing nets at the busiest cut
     - 3,027 at x 405.9
     - 3,507 at x 448

The regions alone made the overflow worse. The cause and the port-buffer fix
are in the R12a record. R7 and R12a differ also in the tile (placeholder
against real) and the die, so the two are not a clean comparison.
