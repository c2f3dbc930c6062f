Tile clock tree and hold repair (R10 to R12)
============================================

R10 is the final placement that the tree was built on (same RTL as R6, final
scripts). The check session now reads the functional SDC as signed off, with
``scan_en`` held at 0. The worst setup path at the slow corner had +65.4 ps,
from ``busy[23]`` (SDFHx1, fanout 8, 15 fF, 121.7 ps clock to QN because
SDF* cells stay dont_use after the swap) through 22 cells to
``u_window.g_port[1].stored_valid``. All 54 endpoints within 100 ps are
``busy[*]`` to ``u_window.req[*]`` or ``stored_valid``, with 21 to 25 levels.

The clock tree settings from R11 on are ``CTS_BUF_LIST =
BUFx12_ASAP7_75t_L``, ``set_wire_rc -clock -layer M5`` in ``PRE_CTS_TCL``,
and ``SKIP_CTS_REPAIR_TIMING = 1`` with our own ``POST_CTS_TCL``. That hook
marks the tree built, reads the functional SDC again, repairs at slow and fast
and legalizes. SDFH cells are freed from dont_use after placement (SDFL, ICG,
``DFFHQx4`` and the ``*xp*`` cells stay barred).

R11 (3 min 17 s, eight threads) used ``HOLD_SLACK_MARGIN = 20``. After the
tree, setup was +3.0 ps with no TNS and hold was -41.9 ps on 2,839
endpoints. Hold repair then stopped at the buffer limit::

   [INFO RSZ-0032] Inserted 3827 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Area had grown 9.5% and hold was still -5.4 ps at ``busy[39]/D``. Nearly every
shift path (QN to the next SI) and every input register (input ``-min`` 0
against the mean arrival) needs 20 + 8 ps, and a BUFx2 LVT gives only a few
ps at the fast corner. For R12 the hook frees the HB delay cells (HB1xp67 to
HB4xp67) before ``repair_timing``, and the margin became 10 ps. The 4 to 6 ps
that hold loses in the top's flat timing fits inside it.

.. list-table::
   :header-rows: 1

   * -
     - R11
     - R12
   * - hold buffers
     - 3,827 (limit reached)
     - 1,644
   * - area added by repair
     - +9.5%
     - +5.7%
   * - setup WNS after repair (slow)
     - n/a
     - +6.6 ps, TNS 0
   * - hold WNS after repair
     - -5.4 ps (margin 20)
     - +9.8 ps (margin 10)

``scripts/clock_report.tcl`` (one corner a session, placement estimate, M5
clock wires) gave for R12::

   clock_report: slow clk: 3180 registers, insertion 217.2 to 253.5 ps, mean 238.2, skew 36.3 ps
   clock_report: slow clk: 637 port registers, ... farthest 14.7 ps from the mean (command_base[14]), limit 30
   clock_report: fast clk: 3180 registers, insertion 122.2 to 150.4 ps, mean 136.2, skew 28.1 ps

ring_clk has 259 registers at 164 to 168 ps (slow) and 90 to 93 ps (fast),
with skew under 4 ps. The port registers include every register with a
synchronous reset, since ``rst_n`` is a port. The same script fails on the
placed database without a tree, as it should::

   clock_report: FAIL clk: u_hash.mask[123]$_SDFF_PN0_/CLK is 762.3 ps from the mean

``report_clock_skew`` prints 195.6 ps for clk at slow. It counts latencies
that no register pair has, so we judge by the per-register figures above.

The R12 tree figures rest on placement parasitics and M5 clock wires. The
routed tree is covered in the route and sign-off records.
