Top end caps in the channels (R4 to R6)
=======================================

R4 placed with the top's scan. At the floorplan 8,991 flops were swapped to
SDFH (the 4 DFFASRHQN flops of the reset synchronizers stay unscanned), and
chains were stitched after global placement: six core chains of 1,496 top
flops each, followed by two or three tile core chains each, and the ring
chains ``scan_in[6]`` and ``[7]`` with 7 and 8 ring flops followed by the ring
chains of the north and south rows. Global placement converged
(``Final placement area: 10397.04 (+9.09%)``). After resize (2 min) and
detailed placement (1 min 6 s) the check failed::

   [WARNING DPL-0004] Placed in rows check failed (2832)
   [ERROR DPL-0033]

The failures were the end caps of row segments inside the hard blockages
between the tiles. ``flow/top/channels.tcl`` now removes the channel rows
after tapcell together with their end caps (1,414 row segments, 2,828 end
caps), in place of the blockages.

R5 ran 7 min 57 s and still failed the check on four cells::

   [WARNING DPL-0004] Placed in rows check failed (4)

These were the end caps of row segments 173_3 and 479_3 at the foot of the
channels between the index buffers and the tiles. Those rows reach 0.18 um
below the shorter buffer, and the removal had taken only rows wholly inside a
channel. It now removes every row within a channel's width that reaches into
its height (1,416 segments, 2,832 end caps).

R6 (same netlist and floorplan as R4) then went through detailed placement in
9 min 15 s: global placement 4 min 8 s, resize 2 min 0 s, detailed placement
2 min 43 s. It placed 72,075 own cells (9,498 um2, not counting 8,804 taps
and end caps), with 10,207 buffers, 8,991 SDFH and 11.1% SLVT by cell count::

   Design area 54154 um^2 51% utilization

The cells alone fill about 17% of the free core.

.. list-table::
   :header-rows: 1

   * -
     - R4
     - R5
     - R6
   * - rows removed, end caps
     - none (blockages)
     - 1,414, 2,828
     - 1,416, 2,832
   * - DPL-0004 placed in rows failures
     - 2,832
     - 4
     - 0
   * - result
     - DPL-0033
     - DPL-0033
     - placed

R6's timing at placement is covered in the timing view record, since the
first figures proved wrong. R6's worst paths, timed by the script with the
placeholder tile's Liberty (an estimate), all end in channel arbiter 10 and
start at tile 0's request register (``g_tile[0].u_tile/req[50]``, the bank
field of its first request), 17 to 19 levels and 1.15 to 1.24 ns. The worst
spends 94 ps in the placeholder's clock to output, 457 ps of wire and five
buffers to the middle of the spine with the bit fanned out to all sixteen
arbiters (fanouts 9, 26, 28), 590 ps in 13 levels of bank check, priority and
grant (one AND4 at 294 ps slew driving 9 loads) and 130 ps in the credit
count update. The tag and credit state is updated from the grant in the same
cycle. That arbitration cycle is the requirements' known risk, not a
placement setting, and it was left to the architecture rather than repaired
in the flow.
