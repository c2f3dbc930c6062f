Top on the present RTL (R37, R37b)
==================================

R37 is the top of commit ``045cd08`` from an empty top folder with the flow
of R36 (``make top-cts``), started as soon as the tile run R26 had placed,
so that its tile views (``make tile-abstract``) came from R26's placed
database, ``3_place.odb``, which has no clock tree.

Placement
---------

Synthesis, floorplan and placement took 16 minutes at 8 threads. The
placement repair (``flow/top/place_repair.tcl``), with ideal clocks and the
tile views without their clock arcs, went from::

   worst slack max -119.6
   tns max -5049.8

to -4.3 ps (TNS -15.1 ps) with 31 buffers and 117 resized cells. R36 on its
routed tile's views read -252.0 ps after the same repair. The two are not
comparable: the placed tile's views give its outputs the delays of a tile
without wires or tree, while R36's worst placed path started at 469 ps out
of the routed tile's view.

Clock tree
----------

The tree step's clock fixes then read the tile's clock arrivals from the
same views and placed::

   clock: 36 clock buffers on 18 nets with sinks over 55.0 ps
   clock: 103 clock buffers delay 544 arbiter and grant registers in 17 groups
   clock: 1872 clock buffers delay 1930 early port registers
   cts: before repair
   worst slack max -637.5
   tns max -290692.3
   worst slack min -796.8

against R36's 106 buffers for 866 early port registers on routed views. A
tile view without a clock tree says nothing of the arrivals that the port
registers are balanced against, so R37 was stopped in the tree's repair,
and the top is to be run again on the routed tile's views. Which registers
the fixes took as early was not traced.

R37b: on the routed tile's views
--------------------------------

R37b starts the top again from an empty top folder (``make top-place``,
commit ``1073c12``) once the tile run R26b had routed and written its views
from ``6_final.odb``. Placement read::

   worst slack max -347.2
   tns max -114800.4

and the placement repair ended with 197 buffers and 3,304 resized cells
(2,607 of them threshold swaps)::

   final | 40 | 3304 | 197 | 5 | 259 | +0.1% | -112.847 | -11152.3 | -25734.3 | 611 | u_channels/grant\[6\]$_DFF_P_/D
   worst slack max -116.5
   tns max -27875.4

against R36's -252.0 ps (TNS -116,770 ps) on the earlier arbiter and the
R21c tile. The worst endpoints are the grant registers after the arbiters'
decision, which the tree's useful skew (``flow/top/clock_fixes.tcl``) delays
afterwards. R37b was not taken through its tree in this session; the paths
were not read beyond the repair's worst endpoint.
