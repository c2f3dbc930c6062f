Top on the present RTL (R37 to R37c)
====================================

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
afterwards.

Clock tree
----------

The tree step (``make top-cts``, same commit) took 13 minutes at 8 threads.
Its clock fixes and repair read, at the placement estimate::

   clock: 31 clock buffers on 16 nets with sinks over 55.0 ps
   clock: 103 clock buffers delay 544 arbiter and grant registers in 17 groups
   clock: 143 clock buffers delay 1470 early port registers
   tile inputs: 3 buffers at tile inputs slower than 250 ps (slowest 253.0 ps)
   cts: before repair
   worst slack max -83.3
   tns max -1968.3
   worst slack min -175.6
   cts: after repair
   worst slack max -1.6
   tns max -3.3
   worst slack min -15.9

against R36's -59.5 ps setup and -164.0 ps hold after the same repair. The
hold repair stopped on RSZ-0064 after 77 buffers, at
``u_channels/g_port[7].u_port/response_tag[3]`` (-15.8 ps, TNS -506.5 ps),
which the post-route ECO takes up.

Global route
------------

The first global route (``make top-grt``, 20 minutes) ended with no
overflow, but its parasitics read -373.4 ps setup (TNS -18,127 ps) with 344
setup, 332 hold and 309 slew misses. The worst path ends at tile 5's
``cmd[87]``, whose last leg from the spine's command buffers takes 367 ps
with a transition of 1,128 ps. Its guides leave the spine channel, run
along the die's south edge below tiles 4 and 5 on M2 and climb back on M3,
M5 and a staircase of M2 and M3 to the pin: 115 um of half-perimeter, over
400 um routed. The congestion reports of the rip-up rounds put the overflow
(35 gcells after five rounds, two after fifteen) over the arbiters at
x = 400 to 425 um, where the placed cells stand at 0.55 of the area, the
placement density, and most of them are the arbiters' own. The tile-input
nets that cross that area on their way to tiles 3 and 5 were the ones moved
out of it.

Two variants ran from the tree's database, each in a folder of its own:

====================================================  =========  =========  ======  ======  ======
global route                                          WNS ps     TNS ps     setup   hold    slew
====================================================  =========  =========  ======  ======  ======
flow's arguments                                      -373.4     -18,127    344     332     309
worst 20% of nets first, resistance-aware layers      -25.4      -988       88      45      296
CUGR (``-use_cugr``)                                  170,037 wire overflow, not timed
====================================================  =========  =========  ======  ======  ======

The second now stands in the flow (``GLOBAL_ROUTE_ARGS`` and
``ENABLE_RESISTANCE_AWARE`` in ``flow/top/config.mk``), and its database
became the base folder's global route, from which the detailed route
started. Its worst slew is still 837 ps (``u_channels/u_completion``
``fields[1022]``), on nets that are not among the worst fifth by slack;
the post-route ECO's slew buffers take them up. The arbiters' density was
not changed, since a new placement would have cost the route in this
session.

Detailed route
--------------

The detailed route (``make top-route``, 12 threads) started at 22:02 from
that global route. Its passes took 35 to 40 minutes each, against about five
in R32's route, and the operating system showed the router at about 2 of its
12 threads for most of them: a few regions held the work. The violations
went::

   [INFO DRT-0199]   Number of violations = 112491.
   [INFO DRT-0199]   Number of violations = 44850.
   [INFO DRT-0199]   Number of violations = 40654.
   [INFO DRT-0199]   Number of violations = 13179.

The regions were not located, since the router writes its violation report
only at its end; the arbiters' congestion of the global route is the likely
cause and was not confirmed.

After the sixth pass the count stood at 6,082, and at 4,834 after the
seventh (passes of about eight minutes by then). The route was still
running when this record was written.

R37c: placement density 0.42
----------------------------

R37c runs R37b's flow again from its floorplan in a folder of its own
(``FLOW_VARIANT=dens``) with ``PLACE_DENSITY`` at 0.42 in place of 0.55,
to spread the arbiters and so lower the routing demand over them. It ran
beside R37b's detailed route, at 8 threads.

=========================================  ===========  ===========
stage, SS                                  R37b (0.55)  R37c (0.42)
=========================================  ===========  ===========
placed, after repair (ideal clocks)        -116.5 ps    -154.7 ps
after the tree's repair, setup             -1.6 ps      +0.1 ps
after the tree's repair, hold              -15.9 ps     -51.7 ps
global route, WNS                          -25.4 ps     -23.3 ps
global route, TNS                          -988 ps      -210 ps
global route, setup / hold / slew misses   88 / 45 /    25 / 58 /
                                           296          205
global route, wire length                  2,023,736    2,137,443
                                           um           um
gcells over capacity after 5 / 10 / 15     35 / 7 / 2   45 / 13 / 2
rip-up rounds
=========================================  ===========  ===========

The congestion stayed where it was (21 of the 45 gcells at x = 375 to
400 um, y = 60 to 80 um) and grew a little, the wire grew by 5.6%, and the
tree left a hold miss of -51.7 ps on a scan input of the grant registers
(``u_channels/grant[3]`` ``SI``), where its repair stopped. Spreading the
whole spine therefore does not remove the arbiters' hot spot, and R37b's
route is the one carried on. A density limit over the arbiters alone, or
padding of their cells, was not tried.

Open and unchecked
------------------

- R37b's detailed route, the post-route ECO and its patch route, the final
  report, the closing ECO and the sign-off of the top. The ECO has to take
  up about 300 slew misses on detoured nets and R37b's hold misses.
- Where the detailed route's slow regions were; whether they are the
  arbiters' hot spot was not checked.
- Hold after R37b's tree was read only at its worst endpoint.
