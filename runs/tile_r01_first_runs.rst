Tile first runs (R0 to R2)
==========================

The flow scripts for ``vlsu_tile`` were first developed on a stand-in body
(R0) while the tile's RTL was still empty. The stand-in had the fixed port
list, a ring segment, a mask copy behind a clock gate, the lanes and a
16-entry window. It is not a design result. The scan swap took 1,813 flops
into chains of 777, 777 (clk) and 259 (ring_clk). The floorplan check failed
on it, which shows that the check can fail::

   utilization 68.5%, outside 48 to 58%

The stand-in was larger than the outline then in the configuration. Three
script bugs were fixed on it. ORFS sources the hooks inside a proc, so the
hooks use no globals. ``MIN_BUF_CELL_AND_PORTS`` is erased in later stages,
so the buffer master is taken from the flop's flavour. ``dbBox`` has no
``xCenter``.

R1 was the first synthesis of the real body (LANES=4, RTL still being
edited), with 17,855 cells, 2,380.6 um2 and 2,841 flops. The repair at the
floorplan (core 102.6 x 50.22 um) reported a WNS of -677 ps at
``u_ring.u_gate.u_icg/SE``. The flow leaves ``scan_en`` free and times it
from clk, so it reached the ring clock gate and the SE pins of the ring flops
as a clk to ring_clk crossing. We added a false path from ``scan_en`` to
ring_clk in the flow branch of the functional SDC only. Sign-off holds
``scan_en`` by case analysis and needs no such path.

R2 (``tile-gpl``, 3 min 49 s) ran on newer RTL with 18,785 cells,
2,498.1 um2, 3,019 flops and 40 ICGx1. Scan gave chains of 1,380, 1,380 and
259. Global placement ended at 3,058.55 um2 (+5.95% timing-driven inflation).
The 3_3 report gave -63.86 ps WNS and -2,910.67 ps TNS at the slow corner with
ideal clocks, OCV and uncertainty. The worst path ran from ``busy[35]`` to
``u_window.req[107]`` through about 25 cells. The functional check found no
unconnected supply pin and a clean ``check_setup``.

The target itself failed on its own grep, because the SDC fault pattern also
matched the kit's Liberty warning STA-1111 ("timing group ... not found in
cell"). The pattern now takes only ``(port|pin|clock|net|instance|cell) '...'
not found.`` and ``no valid objects``, and it was checked against a test
session holding each fault.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - area um2
     - WNS
     - TNS
   * - R0 (stand-in)
     - 1,813 flops
     -
     -
     -
   * - R1 (floorplan repair)
     - 17,855
     - 2,380.6
     - -677 ps
     -
   * - R2 (global placement)
     - 18,785
     - 2,498.1 (3,058.55 placed)
     - -63.86 ps
     - -2,910.67 ps

R1 and R2 ran on different RTL, so the change in WNS mixes the false path with
the RTL edits. The R1 slack after the false path was not measured on its own.
