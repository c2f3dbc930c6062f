Top on the arbiter of the kept-bank turns (R38)
===============================================

R38 lays out the top on commit ``cc72caf``, whose arbiters rank the due
tile, then the overdue tiles, then the rest (plan, section Channel
arbiters, credits and tags). It is the first top to run on the tile's views
from its tree stage (``make tile-abstract-tree``, commit ``924c68a``), which
let it start while the tile run R26c, a clean rebuild of R26b on this
machine, was still in its global route.

Scouting run on the first version of the order
----------------------------------------------

The first version of the order (commit ``2c31220``) selected the due tile,
then an overdue tile, then the round robin's pick, one after the other, and
the hold depended on the due tile's own request. A placement of the top on
it, in a folder of its own and on the same tile views, read::

   worst slack max -498.4
   tns max -238586.6

and its placement repair stood at -354.0 ps after 1,610 iterations, on the
grant registers (``u_channels/grant[6]``), when it was stopped. R37b had
read -347.2 ps before the same repair and -116.5 ps after it. The worst
path ran from tile 7's ``req[56]`` at 501 ps through 16 cells of arbiter 7
to ``u_channels/grant[3]``.

The arbiter alone, mapped as the flow maps it (Yosys and ABC at speed, SS
libraries) and timed with its requests at 500 ps, showed the cost:

=====================================  ==========================
arbiter                                request to register, ps
=====================================  ==========================
``0c22754`` (before the change)        311
``2c31220`` (selections in series)     410
``cc72caf`` (rank from registers)      298 to 326
=====================================  ==========================

The range on ``cc72caf`` is ABC's: the same logic mapped twice, once with
an unused wire left in, gave both figures. Commit ``cc72caf`` keeps the
function and computes every tile's rank from registers, so that the pick is
one AND-OR deep, and forms it with and without the hold, which selects at
the end. The bench and 1,200 exploratory kept-bank draws gave the same
figures on both versions.

Placement and tree
------------------

R38 (``make top-grt`` at 8 threads from an empty top folder) read, at
placement with ideal clocks::

   worst slack max -438.8
   tns max -193834.5

and after its placement repair::

   worst slack max -208.9
   tns max -85648.4

Part of the gap to R37b (-116.5 ps) is the tile's views. The tree stage's
views give the tile's outputs their clock-to-output with the tree's
insertion delay estimated on placement parasitics: ``req[56]`` of tile 7
leaves at 501 ps, where R26b's routed views gave 469 ps. The rest was not
separated from the placement's own variation.

The tree step's clock fixes and repair read::

   clock: 47 clock buffers on 24 nets with sinks over 55.0 ps
   clock: 103 clock buffers delay 544 arbiter and grant registers in 17 groups
   clock: 164 clock buffers delay 959 early port registers
   tile inputs: 10 buffers at tile inputs slower than 250 ps (slowest 265.8 ps)
   cts: before repair
   worst slack max -163.1
   tns max -3005.0
   worst slack min -173.2
   cts: after repair
   worst slack max -8.8
   tns max -60.5
   worst slack min -17.4

against R37b's -1.6 ps setup and -15.9 ps hold after the same repair. The
hold repair stopped on RSZ-0064 after 14 buffers, at
``u_channels/g_port[9].u_port/response_tag[2]`` (-16.6 ps), the same kind
of endpoint as R37b's, which the post-route ECO takes up.

Global route
------------

The global route (``make top-grt``, the flow of ``229f0b4`` with the worst
fifth of the nets first and resistance-aware layers) took 57 minutes,
nearly all in its 30 rounds of rip-up and reroute. The gcells over
capacity after every fifth round went 328, 132, 28, 8 and 4, and it ended
with none::

   Total         11814305       3299362           27.93%             0 /  0 /  0

From the tenth round on, the overflow lay over the arbiters alone, all of
it horizontal and on two columns of tap cells at x = 400.7 and 411.5 um,
y = 57 to 127 um, where the taps lower each gcell's horizontal capacity
to 18 to 25 tracks. About 12,500 of the arbiters' 48,800 cells stand
within x = 380 to 430 um and y = 50 to 135 um. The final report of the
stage, on the global route's parasitics at SS:

============================  ==============  ==============
global route                  R37b            R38
============================  ==============  ==============
WNS                           -25.4 ps        -40.2 ps
TNS                           -988 ps         -1,657 ps
setup / hold / slew misses    88 / 45 / 296   120 / 119 / 479
worst hold                    not recorded    -25.7 ps
worst slew                    837 ps          1,255 ps
wire length                   2,023,736 um    2,144,890 um
============================  ==============  ==============

The worst slews are on the staging registers of requester 10
(``u_channels/u_staging/g_requester[10].held[44]``, 1,255 ps), on nets
that the rounds detoured. The post-route ECO's slew buffers are meant for
them, as in R32.

Tile R26c
---------

The tile was built again from an empty folder on this machine (``make
tile`` at commit ``924c68a``, 2 h 11 min at its fixed 4 and 8 threads, of
which 39 minutes detailed route) while the top was scouted and placed. Its
final report, routed utilization, threshold shares, port-register clocks
and flat timing equal R26b's (setup +5.5 ps at SS, hold +8.9 ps at FF,
57.2%, 12.9% SLVT of 19,929 cells, 21.6 and 22.1 ps from the mean at SS
and FF, IR 0.197% and 0.203% at 1.25 times). The sign-off command's whole
run on it with the RTL and bench of commit ``c6f898b`` gave SIGNOFF PASS
in 28 checks (``runs/excerpts/vlsu_tile_r26c_signoff.txt``); the tile's
power in the gather workload is 4.25 mW, against R26b's 4.29 mW on the
earlier arbiter's activity.

RTL after R38's synthesis
-------------------------

Icarus could not compile ``cc72caf``'s rank matrix for the four-state reset
check, so commit ``7a5ec1e`` writes the same ranks as generate loops. Yosys
proves that arbiter equivalent to ``cc72caf``'s (815 of 815 equivalence
cells with five-cycle induction), so R38's netlist stands for the present
RTL's function. A rebuild from ``7a5ec1e`` may still map it differently.

Detailed route
--------------

The detailed route (``make top-route``, 12 threads) started at 10:02 from
that global route. Its first pass took about 52 minutes, against 35 to 40
in R37b, and reached 60% in 17 minutes, then spent most of the rest on the
last 40%. The violations after each pass went::

   [INFO DRT-0199]   Number of violations = 141314.
   [INFO DRT-0199]   Number of violations = 68787.

against R37b's 112,491 and 44,850. The second pass took about 50 minutes
as well.

The route was still running when this record was written. The ECO, the
final report and the sign-off of the top have not run.

Open and unchecked
------------------

- R38's detailed route, its post-route ECO and patch route, the final
  report, the closing ECO and the sign-off of the top.
- Where the detailed route's slow regions lie; the arbiters' hot spot of
  the global route is the likely place and was not confirmed.
- A density limit over the arbiters, or a placement that spreads them
  across the spine's height, was not tried.
- How much of the placement gap to R37b comes from the tile's tree-stage
  views and how much from the placement itself.
