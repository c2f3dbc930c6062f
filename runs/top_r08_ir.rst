Top static drop estimate (R8)
=============================

R8 was a scratch OpenROAD PSM session on R6's placement, not a sign-off run.
It used the typical libraries and the M8/M9 resistance from
``flow/top/final_report_setup.tcl``. The power was tiles 7.5 mW, index
buffers 3 mW and tracking memories 1 mW, all times 1.25, plus the top's cells
from STA at an input activity of 0.025. With ideal clocks the clock power
dominates (127 mW for the cells, well over the plan's share). The supply came
from PSM's own bump model (16 um bumps), not from the bump list, so the
figures estimate the grid and not the block::

   Total power : 1.47e-01 W
   Worstcase IR drop: 2.15e-02 V
   Percentage drop : 3.07 %

.. list-table::
   :header-rows: 1

   * - net
     - worst drop
     - average
   * - VDD
     - 3.07% (21.5 mV)
     - 0.81 mV
   * - VSS
     - 3.62%
     - 0.96 mV

The worst nodes are all at the tracking memories, for example
``u_channels.g_port[1].u_port.u_track_ram`` at 0.6785 V. Of 80,660 nodes
3,752 are below 0.695 V, nearly all at those memories and the row end caps
beside them. Cells and tiles stay within about 5 mV (0.7%). Each 6.08 um
tracking memory reaches the grid through only two or three M5 straps of the
2.16 um macro grid.

The next step is a denser M5 macro grid, or wider straps, over the
``fakeregfile_32x46``, then the estimate again with the bump list as sources.
Neither has been run, so there is no after figure. The power is inflated by
ideal clocks, and the SRAM and tile powers are assumed figures.
