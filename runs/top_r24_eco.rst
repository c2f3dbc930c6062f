Top: timing ECO on the routed top, with clock and tile-input repairs (R24)
==========================================================================

R24 is the timing ECO of ``flow/top/eco.tcl`` on R23's routed database
(``make top-eco`` at 12 threads, variant ``eco``, kept as ``eco_r24``). The
ECO of the R23 record had stopped in its third detailed-route pass on
DRT-1231. R24 adds three repairs that R23's sign-off and flat timing asked
for, and routes every signal net again on its guide.

What the ECO changed
--------------------

Flat timing of R23 read -302.6 ps inside ``g_tile[7]``. The worst path runs
from ``g_arbiter[0].u_arbiter/bank_busy[2]`` over a long top net into the
tile's input delay cell ``hold2523`` (``HB4xp67``), which took 995 ps. The
tile's timing view gives scalar setup and hold at its inputs, so the top's
own timing never saw how slowly the net reached the tile. The tile was
closed with a ``BUFx4`` driving its inputs (15 ps at its first cell at
SS). The ECO now puts a ``BUFx4`` one micron outside the tile, beside every
tile input that is slower than 60 ps at SS::

   eco: before: 2077 tile inputs slower than 60.0 ps, slowest 3363.5 ps
   eco: after: 0 tile inputs slower than 60.0 ps, slowest 59.8 ps

Sign-off of R23 read the clock slew at 158.8 ps at TT (limit 60) on 105
pins, nearly all ``u_dispatch/broadcast`` registers. The slew was the same
at SS and TT, so it came from the wire: the leaf buffers of
``broadcast_clk`` all stood at x = 163 um, 60 to 75 um from their
registers. The ECO splits the loads of every clock net with a sink over 55
ps into groups no wider than 30 um, each behind a new ``BUFx12`` at its
centre::

   eco: 40 clock buffers on 22 nets with sinks over 55.0 ps
   eco: after: 0 clock sinks over 55.0 ps

Sign-off of R23 read the port registers up to 99.8 ps from the mean clock
arrival (limit 55.6 ps), all early. The ECO finds the registers on port
paths by tracing the netlist from the inputs and back from the outputs
(2,641 of them, against sign-off's 2,639), and gives each one more than 30
ps ahead of the mean a chain of ``BUFx12`` in front of its clock pin, one
for each 24 ps. The arrivals below are late arrivals at SS with the 5%
derate, so the mean is higher than sign-off's::

   eco: before: 2641 port registers of clk at 562.8 to 750.0 ps, mean of all registers 668.8 ps
   eco: 273 clock buffers delay 1782 early port registers
   eco: after: 2641 port registers of clk at 638.1 to 750.0 ps, mean of all registers 677.5 ps

The early side came within 40 ps of the mean. The late side did not move:
the east port registers (channel credits, responses and the arbiters next
to them) stay 72 ps after the mean, and only a shorter tree to the east
end can bring them in.

Slew, setup and hold repair followed as before (602 repeaters, 174
resized, 97 delay cells at hold endpoints). Before the reroute the ECO read
-21.3 ps setup (TNS -105.6 ps) and +0.7 ps hold against the parasitics of
R23's extraction, with no parasitics yet on its new nets.

Detailed route
--------------

With 3,588 new or resized cells, every one of the 72,068 signal wires was
removed and routed again on its guide (0 nets without a guide), so that no
pin is left without an access point::

   pass   0       1       2       3      4     5    6    7    8    9
   R24    61,116  15,128  13,274  1,073  178   32   15   12   12   0

It took 2 h 21 min at 12 threads (peak 34.5 GB), beside a CI run for
part of the time.

The miss
--------

Extracted, the routed R24 read -548.3 ps setup at SS (TNS -32,260 ps)
and -16.4 ps hold before the final threshold swap. The worst path::

   u_channels/grant[15]$_DFF_P_/QN     103.4   828.2
   u_channels/_0442_/Y (INVx3)          38.1   866.4
   wire42906/Y (HB1xp67)               252.6  1119.0
   wire42905/Y (HB1xp67)               322.5  1441.5
   wire42904/Y (HB1xp67)               343.1  1784.5
   eco_tile_.../Y (BUFx4)              184.4  1968.9
   g_tile[7].u_tile/grant[1]

The ECO had freed the ``HB*xp67`` delay cells for its hold step before
``repair_design``, which then used ``HB1xp67`` as repeaters on long nets:
339 of the final netlist's cells named ``wire`` are delay cells. Their
estimate without parasitics hid the cost until the reroute.

Clock and electrical checks of R24
----------------------------------

The clock repairs do not depend on the miss, so the sign-off command's
``clocks`` and ``electrical`` groups ran on R24's final database
(``signoff run --only clocks,electrical``, with a copy of the configuration
that names ``eco_r24``; folder ``build/signoff/vlsu_r24_clocks``)::

                                   R23                       R24
   clock slew at TT (limit 60 ps)  158.8 ps, 105 pins over   passes
   port registers at SS (55.6 ps)  99.8 ps, 732 of 2,639     61.9 ps, 47 of 2,639
   port registers at TT            70.9 ps                   passes
   data slew at SS (0.32 ns)       795 pins over             1,596 pins over, worst 1.93 ns
   capacitance                     passes                    183 pins over (the delay cells)

The port registers left over are late ones at the east end
(``g_port[3].u_port/ch_req_data[44]`` at 698 ps against a mean of 636 ps).
The worst slews are at the inputs of the new tile-input buffers, behind the
delay-cell repeaters.

Fix and what was not run
------------------------

The delay cells are now freed just before the hold repair, and the ECO runs
again as R25. R24's final report and GDS were stopped. Apart from the two
groups above, neither the sign-off nor the project's checks ran on R24.

A weakness remains in the ECO's own estimate: the net from a driver to a
new buffer keeps the extracted parasitics of the net it was cut from, in
which the buffer's input has no node, so the slew that a long wire adds at
its far end is not seen until the reroute is extracted.
