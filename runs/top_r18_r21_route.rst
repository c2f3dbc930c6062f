Top: legalization without regions, memory clock buffers, track-aligned macros, first detailed routes (R18 to R21)
=================================================================================================================

Four runs after R17, each started from the stage that its change touched.
Thread count 8 up to the clock tree in R18 and R19, 6 in R20 and 12 in R21;
detailed routing of R19 at 8, R20 at 14 and R21 at 12 threads. All timing figures before sign-off are the
flow's own, at the slow corner for setup, with placement or global-route
parasitics.

R18: regions released before legalization, memory clock buffers
-----------------------------------------------------------------

R18 restarted R17's placement at detailed placement (variant of the same
synthesis, floorplan and global placement).

The layout picture of R17's placement showed the east end's cells packed
into the four corners of the east-end region box, at close to full density,
with the band between the memory rows, where the channel pins and the
memory pins are, almost empty. Pictures of each placement stage put the move
in detailed placement: after global placement and resizing the cells sat in
the band, and the legalizer, given the exclusive regions, moved them out::

   R17 legalization (regions kept)        R18 legalization (regions released)
   average displacement   6.3 um          average displacement   0.4 um
   max displacement      94.0 um          max displacement      14.0 um
   delta HPWL              20 %           delta HPWL               1 %

The regions now guide global placement only (``flow/top/region_end.tcl``
releases them ahead of the legalizer).

The clock tree's worst paths in R17 ran through ``clkbuf_leaf_14_clk``,
which drove 19 loads over 378 fF at 422 ps of slew: the memories' clock pins,
held off the tree and hung on the nearest register leaf afterwards, all went
to the same leaf, 5 to 69 um from its driver, and the channel ports' clock
gates shared it (the gate of port 3 then arrived at 754 ps and its registers
at 927 to 951 ps). Each memory now gets a ``BUFx4f`` beside its clock pins
before the tree is built, and the builder balances the buffer's input as it
does a clock gate's. The macro tree's sinks (tiles, gates, memory buffers)
are clustered four at most within 40 um (``CTS_ARGS``), against the builder's
default of 218 um; that setting came in the same run, so its own share of the
gain is not known.

::

   R18 cts: before repair    worst slack max -160.6   tns max -1989.7   worst slack min -217.2
   R18 cts: after repair     worst slack max   -1.9   tns max    -4.0   worst slack min  -50.5

against -168.7 ps, -25.7 ns and -128.1 ps after repair in R17.

A global route of R18's tree database with a layer adjustment of 0.15 (a
script of its own, eight rip-up rounds) ended with no overflow in 1 min
30 s. The flow's own global-route stage then stopped in pin access::

   [ERROR DRT-0073] No access point for g_tile\[3\].u_tile/bank_busy[0] (vlsu_tile).
   [ERROR DRT-0073] No access point for g_tile\[2\].u_tile/ring_clk (vlsu_tile).

(one pin of each tile). With the top's supply straps taken off M5, pin
access failed on the same eight pins, so the straps were not the cause. The
tile origins were off the 0.048 um track grid (tile 0 at x = 95.796 um, 0.036
past a track), so every tile pin stood off the top's M4 and M5 tracks.

R19: tiles on the track grid, global route at 0.15
--------------------------------------------------

R19 ran from synthesis with the tile origins on the grid
(``flow/top/floorplan_plan.tcl``): columns 119.04 um apart from the head edge
rounded up onto the grid, so the channels are 9.96 um; the north row on the
grid (y = 135.792 um) and the R180 south row 0.012 um past it (y = 1.116 um),
since its pins mirror about the tile's 54.54 um height. Pin access then
found every pin, and the flow's global-route stage runs with an adjustment of
0.15 (``flow/top/fastroute.tcl``)::

   R19 cts: after repair     worst slack max   -7.8   tns max  -154.5   worst slack min  -46.4
   R19 global route          Total overflow 0 (2 min 39 s)
   R19 after its repair      setup -11.8 ps (3 endpoints), hold -44.2 ps (port 15 response tags)

Detailed routing stopped in its first pass, after 7 min 54 s::

   [ERROR DRT-0255] Maze Route cannot find path of net clknet_1_0__leaf_clkmem_5_net in worker of routeBox ( 630420 39900 ) ( 634410 43890 ).
   Failed to find a path between pin u_channels/g_port\[6\].u_port/u_track_ram/u_macro/wdata_in[42] and source aps:

Every failing net lay in the 4.32 um gap west of memory 6 of one row or the
other. About 200 cells stood in each gap, nearly all tie cells: the flow
gives every tied input its own tie cell, and each tracking memory has 46
write-mask inputs tied high and its unused write-data bits tied low. A
pre-global-route hook (``flow/top/tie_merge.tcl``) now leaves one tie cell
of each kind per memory (1,008 removed, 32 kept). Run again from global
route (R19b: setup -50.8 ps, TNS -588 ps and hold -41.7 ps after the
global-route repair), detailed routing stopped on the same gap after
7 min 40 s. The gap still held its rows, and with them M1 and M2 rails, 61
M2-to-M5 via stacks and an M5 strap pair 2.1 um from memory 6's pin edge
(the other gaps have their strap pair 2.7 um or more from the pins).

R20: no rows in the memory gaps
-------------------------------

R20 ran from the floorplan with the gaps between tracking memories treated as
the channels between tiles are: no rows, end caps or taps
(``flow/top/channels.tcl``, 22 channels and 2,448 row segments). The grid
then leaves the gaps free below M6. A wider memory grid halo (2.2 um), tried
first to clear the strap pairs as well, stopped the grid builder on rows it
could no longer reach (PDN-0179) and was not kept.

::

   R20 cts: before repair    worst slack max -257.9   tns max -18847.7  worst slack min -209.2
   R20 cts: after repair     worst slack max   -1.8   tns max     -2.1  worst slack min  -51.7

Global route of R20 ended with no overflow (3 min 17 s), and its repair left
setup at -7.6 ps (TNS -16.6 ps) and hold at -30.2 ps, the hold miss again on
port 15's response-tag registers, which are clocked 170 ps after the
registers that the port budgets count from at the fast corner. Detailed
routing stopped once more on memory 6 of each row, after the gaps had lost
their rows and their via stacks::

   [ERROR DRT-0255] Maze Route cannot find path of net u_channels/g_port\[6\].u_port/_131_ in worker of routeBox ( 630420 143640 ) ( 634410 147630 ).

What stays in that gap and in no other is an M7 strap 0.22 um west of the
memory's pin edge, with its via pads on the M6 straps. At a memory pitch of
10.4 um against the grid's 5.4 um M7 pattern, each memory's pin edge stands
0.4 um closer to a strap than the one before (2.24, 1.82, 1.42, 1.02, 0.62,
0.22 um, then under the next strap), and the memories' M4 pins were 0.018 um
off the top's M4 tracks in y as well. R21 places every memory so that its pins
lie on the M4 and M5 grids, and the tracking memories 10.8 um apart, so that
each pin edge keeps 2.24 um from the nearest M7 strap; the east margin shrinks
from 8.64 to 5.83 um to keep the die's width.

R21: memories on the track grid, one M7 strap pair apart
--------------------------------------------------------

R21 ran from the floorplan (synthesis of R19), at 12 threads. Pin access
found every pin. Every memory's pins now lie on the M4 and M5 tracks, and
every tracking memory's pin edge stands 2.24 um from the nearest M7 strap::

   R21 cts: before repair    worst slack max -237.1   tns max -1908.4   worst slack min -232.6
   R21 cts: after repair     worst slack max   -0.6   tns max    -0.8   worst slack min  -59.2
   R21 global route          Total overflow 0
   R21 after its repair      setup -33.5 ps, TNS -301.6 ps (15 endpoints), hold -57.7 ps (port 15 response tags)

Port-register clocks after the global route of R21 (``scripts/clock_report.tcl``,
with the database's placement estimate, the tiles' and memories' pins left
out)::

   clock_report: slow clk: 9123 registers, insertion 521.0 to 752.6 ps, mean 593.0, skew 231.7 ps
   clock_report: slow clk: 1408 port registers, insertion 521.0 to 752.5 ps, skew 231.6 ps, farthest 159.5 ps from the mean (u_channels/g_port[15].u_port/response_tag[4]$_DFF_P_/CLK), limit 30
   clock_report: fast clk: 1408 port registers, insertion 313.7 to 484.6 ps, skew 170.9 ps, farthest 124.7 ps from the mean (u_channels/g_port[15].u_port/response_tag[4]$_DFF_P_/CLK), limit 30

The clock path to that register runs down the register tree and then, after
its level-5 buffer, through three buffers that the repair after the tree put
on a long wire (``max_length33195``, ``wire33194``, ``wire33193``, 190 ps at
SS with the leaf) before its leaf. The same registers are the ones whose
input hold the repairs cannot mend (-57.7 ps). A tree built with buffers
every 60 um (``-distance_between_buffers 60``, variant c4 from R21's
placement, not kept) brought the farthest port register only to 148.3 ps
from the mean at SS and 114.3 ps at FF, with setup -10.6 ps and hold
-80.0 ps after its repair, so it is no cure; the east end needs a trunk of
its own or skewed leaves.

Detailed route of R21 (12 threads), violations at the end of each pass::

   pass 0   56,777   21 min 07 s
   pass 1   18,471   about 19 min
   pass 2   15,833   19 min 20 s (peak memory 30.8 GB)

Pass 2's violations were mostly end-of-line keep-out and spacing on M2 to M4
(M2 eolKeepOut 3,804, M4 2,521, M3 1,388; shorts M2 1,148, M3 674, M4 488).
At some 2,600 fewer a pass the route was not converging, and the run was
stopped in pass 3, so R21 has no
routed database. Where the violations lie was not mapped; that and the
route's settings (the flow's default passes, no layer adjustment for
detailed routing) are the next things to read.
