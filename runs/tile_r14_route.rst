Tile route and threshold swap (R13 to R16)
==========================================

R13 ran global route on the R12 tree (3 min 29 s) with no overflow::

   Total 732457 192838 26.33% 0 / 0 / 0

Usage by layer was M2 42.9%, M3 40.7%, M4 24.8%, M5 8.9% and M6 2.5%. The
incremental repair on global-route parasitics fixed 51 setup endpoints (15
cells resized, 12 of them threshold swaps) and added 41 hold buffers. The
overflow gate (awk over the ``Total`` line) passes on this log and fails with
exit 1 on a copy reading ``0 / 0 / 12`` and on an empty log.

R14 ran detailed route and the final stage with eight threads on a machine at
load 15 to 17. The route took 36 min 39 s::

   [INFO DRT-0199] Number of violations = 8257.

That was after the first pass, and the count reached 0 after the sixth
stubborn-tile pass, with no antenna violation. Wire length is 111,600 um (M2
28.9k, M3 47.4k, M4 27.4k, M5 6.9k, M6 1.7k). Fill went in at the route
stage, and finish with GDS took 1 min 39 s. The final report (RCX) gave a
setup WNS of -6.0 ps and TNS of -32.4 ps.

R15, the first sign-off run, agreed with the flow's final report to the ps::

   SIGNOFF FAIL vlsu_tile (not signed off): 24 passed; failed: structure, slack, record
   setup/func/SS: -0.005993 ns (at least 0), busy[16]$_DFF_P_/QN to
   u_window.req[102]$_DFF_P_/D; 12 of 6913 endpoints miss, by 0.03243 ns in all

Global route had shown +2.7 ps on the same paths, so detailed routing cost
about 9 ps there. The structure fault was ``unread_input: ... cmd[92]``, the
store flag of the broadcast command, which only the top decodes. It is now an
``[[allow]]`` entry with that reason. The record fault (``runs/signoff.csv has
no row for vlsu_tile``) is left for the recorded run at integration. The
ring-to-mask copy is listed as crossing scheme other. The scheme qualified was
tried in a scratch run and fails, because the synchronizer of the ring request
is in the top.

To close the 6 ps without a new route, ``PRE_FINAL_REPORT_TCL`` (R16) swaps
the combinational cells of every path under +5 ps to the next faster flavour
(RVT to LVT, LVT to SLVT) in up to three rounds. Any cell that leaves an
output with less than 5 ps of hold is put back. Footprints and pins are equal
across flavours, so the wires stay. It took three tries.

1. The first try also swapped clock buffers, since the path's pin list runs
   back to the clock source, and the skew moved. Clock cells are now skipped.
2. The second try extracted parasitics inside the final session, and sign-off
   then failed lvs::

      gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 13.116 25.497 um

   The DEF had 433 RECT patches left of about 35,000, because
   ``extract_parasitics`` drops the router's patches from the block it reads.
   The parasitics now come from a session of their own
   (``flow/tile/route_parasitics.tcl`` writes ``6_1_fill.spef`` and no
   database).
3. The third try::

      vt_swap: round 1, 75 cells ... round 2, 13 cells ..., 0 kept back for hold

.. list-table::
   :header-rows: 1

   * -
     - R13 global route
     - R14 final (before swap)
     - R16 after swap
   * - setup WNS (slow)
     - +2.7 ps
     - -6.0 ps (RCX)
     - +10.6 ps (RCX)
   * - TNS
     - 0
     - -32.4 ps
     - 0
   * - hold WNS
     - +10.0 ps
     - +5.9 ps
     - +5.9 ps
   * - SLVT share
     -
     - 9.0%
     - 9.2%
   * - area, utilization
     - 3,103.7 um2, 55.4%
     - 3,103.7 um2, 55.4%
     -
   * - router violations
     -
     - 0
     -

The clock tree was unchanged by the swap (mean insertion 228.7 ps slow and
132.4 ps fast). The flow's own drop estimate after R14 was 0.55% VDD and 0.72%
VSS at the slow corner and its default activity.

Detailed route cost about 9 ps against global route, the unread ``cmd[92]``
stopped the structure check, and two of the three swap tries were wrong.
Hold stayed at +5.9 ps through the swap. The R16 figures are the final
report's own, and sign-off of the swapped layout checked them in R17. The area
after the swap was not reported, and no new route was tried for the 6 ps.
