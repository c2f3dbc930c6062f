Tile sign-off (R17, R18 and the recorded run)
=============================================

R17 signed off the swapped layout on the logic, timing, layout, decks and
gatesim groups (``--only logic,timing,layout,decks,gatesim``)::

   SIGNOFF PARTIAL vlsu_tile (not signed off): 21 passed

Structure passed with the ``[[allow]]`` entry for ``cmd[92]``. TNS was 0 in
every mode and corner.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
   * - func SS
     - +10.6 ps
     - +25.1 ps
   * - func TT
     - +162.8 ps
     - +15.2 ps
   * - func FF
     - +195.0 ps
     - +8.0 ps
   * - shift SS
     - +930.4 ps
     - +25.1 ps
   * - shift TT
     - +989.1 ps
     - +15.2 ps
   * - shift FF
     - +1021.7 ps
     - +8.0 ps

Other R17 figures: clock latency 228.7 ps, clock skew 38.9 ps, port skew
16.9 ps, clock slew 24.0 ps (typical), power 3.64 mW for the gather run (clock
1.09 mW, leakage 0.04 mW at typical), IR drop 1.03 mV (0.147% against the
tile's 0.8%), router violations 0. The drc check found no rule beyond the
stock ones, with 21,299 markers in 14 stock rules over 36 of 66 windows.

Our own checks ran on the routed tile, and each was seen failing on a bad
input.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - seen failing on
   * - ``vt_share.py`` on ``6_final.def``
     - SLVT 9.2% of 19,938 cells, at most 28%
     - shown in an earlier placement run
   * - ``check_floorplan.py --routed``
     - utilization 55.4% of 5,600 um2, at most 58%, pins, layers and chains
       1,590 / 1,590 / 259 pass
     - the same DEF on 88 of its 194 rows ("utilization 122.2% ...
       outside 48 to 58%", exit 1)
   * - ``clock_report.tcl``, slow and fast, on ``6_final.odb`` with
       ``6_final.spef``
     - port registers within 16.9 ps (slow) and 15.3 ps (fast) of the mean,
       limit 30
     - ``3_place.odb`` without a tree (762.3 ps from the mean, exit 1)
   * - ``scan_shift.py`` on ``6_final.v`` (Icarus, kit models)
     - 200 bits through each chain after 1,590, 1,590 and 259 cycles, chain 2
       inverted
     - the CTS netlist with one hold buffer on chain 0 made an inverter
       ("scan_shift: FAIL 200 wrong bits", exit 1)

The scan simulation takes the kit's RVT models and writes LVT and SLVT copies
under the work folder. Each flop output gets 10 ps there, because with a zero
delay clock tree a flop could otherwise change before the next one, behind
more buffers, samples it. The floorplan check's trace now passes HB delay
cells as well as BUF cells.

R18 was the whole sign-off run of the final layout (-j 8)::

   SIGNOFF OPEN vlsu_tile (not signed off): 26 passed; open: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The one open item was record. Before R18 the timing views and LEF were
written again from ``6_final.odb`` with ``6_final.spef``, one corner a
session. The clock-to-output of ``req_valid[0]`` at the smallest load is now
329.3 ps (slow) and 189.2 ps (fast) with the tree's insertion delay, against
117.8 and 58.7 ps from the placed database.

The recorded run then passed every check and wrote its figures to
``runs/signoff.csv``::

   PASS  slack        30 of 30 items passed, 55 s
   PASS  drc          3 of 3 items passed, 549 s
           note: 21299 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 602 s
           note: survivor 16 (all): rtl/vlsu_tile_window.sv:126: u_window.g_entry[11].bank_select[0] inverted (Yosys's $dff, pin Q, bit 0 of 8)
           note: survivor 21 (all): rtl/vlsu_tile_window.sv:231: u_window.same_channel[152] stuck at 0
   SIGNOFF PASS vlsu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * -
     - R15 (before swap)
     - R17
     - recorded run
   * - result
     - FAIL, 24 passed
     - PARTIAL, 21 passed (subset)
     - PASS, 26 passed
   * - setup WNS
     - -6.0 ps
     - +10.6 ps
     - +10.6 ps (``setup_slack_ns=0.010567``)
   * - hold WNS
     -
     - +8.0 ps
     - +8.0 ps (``hold_slack_ns=0.008012``)
   * - cell area
     -
     -
     - 3,078.1 um2
   * - core, die area
     -
     -
     - 5,600.5 um2, 5,949.2 um2
   * - wire length
     -
     -
     - 1.116e+05 um
   * - power (gather run)
     -
     - 3.64 mW
     - 3.6422 mW

The size check counts 16,207 cells of the 44,000 planned, against 17,433
cells from synthesis. The recorded cell area (3,078.1 um2) is signoff's own
figure, and the flow reported 3,103.7 um2 for the same layout.

Left unverified by sign-off, from its own notes. The equivalence and rtl
checks compare only with ``scan_en`` = 0 and not the three ``scan_out``
outputs, and 394 of 10,476 rtl compare points rest on 20,000 random cycles.
Two mutants survive, both in ``u_window``. The crossing ``other/u_ring.segment``
is listed with a reason and not verified. The IR check is static with ideal
supplies on the tile's M6 pin shapes. The drc deck ran on 36 of 66 windows,
and the 21,299 stock-rule markers are not judged. ``make tile`` was never run
from a clean checkout in one go. Every stage ran with the targets and settings
that ``tile.mk`` calls, and the final order (6_1_fill, route_parasitics,
finish) was run by hand.
