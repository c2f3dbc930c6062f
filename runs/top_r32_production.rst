Top production flow on the second tile outline (R32)
====================================================

R32 is the first run of ``make top`` as one sequence: synthesis, the
floorplan scripts on the tile of the second outline, placement with setup
repair feeding the tree (``flow/top/place_repair.tcl``), the clock tree with
its fixes and repair (``flow/top/cts_repair.tcl``), global route with repair
on its parasitics, one detailed route at 12 threads, one post-route ECO in
the variant ``eco`` (``flow/top/eco_close.tcl`` with ``ECO_PATCH``, then
``flow/top/eco_patch_route.tcl``), and the final report. It ran at 8
threads outside the routes, on the tile's views of R19 up to the route and
on those of R19e from the ECO on (``runs/tile_r19_outline.rst``).

A first start at 08:05 was stopped at placement: the tile's views were
written again while the top ran, and the flow's make, which compares
dates, started the top over from synthesis. The second start (08:45) is
the run recorded here.

Floorplan and placement
-----------------------

The floorplan scripts built a die of 649.89 x 188.73 um (122,654 um2,
against the goal of at most 126,500 um2) with 13 x 4 bumps. Every one of
the 3,408 tile pins stands on a top track, the south row's origin now
0.012 um past the grid in x and 0.018 um in y (``mirrored_offset`` in
``flow/top/floorplan_plan.tcl``).

======================================  ===========  ===========
placed top, SS, ideal clocks            WNS          TNS
======================================  ===========  ===========
detailed placement                      -110.3 ps    -2,117.8 ps
after the setup repair (own script)     -0.8 ps      -0.8 ps
======================================  ===========  ===========

The repair took 3 min 36 s with 11 buffers, 4 removed, 194 cells resized
and 14 pin swaps, and no hold buffers (run R31's stock step put in 646
with ideal clocks).

Clock tree and global route
---------------------------

After the tree the fixes of ``flow/top/clock_fixes.tcl`` put 39 clock
buffers on 18 nets with sinks over 55 ps and 122 delay buffers in front of
1,016 port registers more than 30 ps early. The repair then read +0.5 ps
setup and -18.0 ps hold at its own estimate; its hold repair stopped on
RSZ-0064 after 215 buffers.

Global route ended with no overflow. Its repair found 622 setup and 619
hold endpoints on the global-route parasitics and left -165.8 ps setup
(TNS -303.9 ps) and -28.4 ps hold::

   g_tile[4].u_tile/cmd[60] (vlsu_tile) 1473.1 1638.9 -165.8 (VIOLATED)
   g_tile[0].u_tile/cmd[42] (vlsu_tile)  498.2  470.6  -27.6 (VIOLATED)

Two causes show in the paths. First, the last leg of the command net into
``g_tile[4]`` arrives with 838 ps of transition (the tile's view is
measured up to 330 ps), because the tile's Liberty views had no
``max_transition``, so no repair saw a slow tile input; a probe on this
database counted 882 tile inputs over 250 ps on the placement estimate.
The views now carry the grid's largest transition on every input, and slow
tile inputs get a buffer at the pin after the tree and in the ECO
(``flow/top/tile_inputs.tcl``). Second, the tiles' registers are clocked
late against the top's: the tile clock pins arrive at about 620 ps at SS
against a mean of about 760 ps at the top's registers, and the tile adds
about 245 ps inside, so the tiles' registers sit about 105 ps after the
top's (R29c: 65 ps). That costs hold at the near tiles' inputs (116.6 ps
of hold requirement at ``g_tile[0]`` ``cmd[42]`` at FF) and setup on the
paths out of the tiles.

Detailed route and post-route ECO
---------------------------------

The detailed route ended with no violation in 27 passes (2 h 13 min at 12
threads, 31.8 GB at its peak). Its parasitics (the route's own extraction)
gave the ECO its starting point::

   eco: before: slow setup -57.9 ps, hold -29.5 ps
   eco: before: fast setup 171.6 ps, hold -31.7 ps
   eco: before: 12 cell inputs A over 320 ps, slowest 362.9 ps
   eco: before: 2641 port registers of clk at 629.7 to 734.9 ps, mean 699.0 ps; 0 later and 946 earlier than 45 ps from it

The ECO read the tile's views of R19e, with ``max_transition`` on every
input, and ran at 8 threads. Its first try stopped on a syntax fault of the
new tile-pin test in its slew-buffer step, after its first repairs; the
second ran through.

==========================================  ==========  ==========  ==========
ECO step                                    setup SS    hold SS     hold FF
==========================================  ==========  ==========  ==========
as routed                                   -57.9 ps    -29.5 ps    -31.7 ps
962 tile-input buffers, repair_design       -57.9 ps    -29.5 ps    -31.7 ps
clock fixes                                 -57.9 ps    -10.5 ps    -31.7 ps
setup repair                                +6.3 ps     -10.5 ps    -31.7 ps
hold repair, 242 buffers, 99 delay cells    -1.8 ps     +13.7 ps    +10.0 ps
==========================================  ==========  ==========  ==========

Every port register then sat within 45 ps of the mean clock arrival. The
ECO changed or added 2,712 cells, and their 4,163 nets (1,480 of them with
wires) were routed again with every scan-enable net; every other wire was
kept.

The patch route passed pin access and its first two passes (39,582 and
4,532 violations, 34 and 24 minutes at 12 threads), then stopped in its
third pass on a pin of a kept net::

   [ERROR DRT-1231] Pin u_channels/g_arbiter\[11\].u_arbiter/timer_zero\[7\]$_SDFF_PN1_/SI does not have access point
   Error: eco_patch_route.tcl, 54 DRT-1231

This is the third time that the router, ripping up wires beside a change,
has left a kept net's scan pin without an access point (R30b twice on SE
pins, now an SI pin, net ``u_channels/g_arbiter\[11\].u_arbiter/_0011_``).
Every scan-enable net was already routed again with the patch, so the
fault has moved to the scan inputs. No routed database came out, so R32 has
no final report, GDS or sign-off. The prepared database
(``5_4_eco_guided.odb`` of the variant ``eco``) is kept in the build folder.

Three ways on, none run yet: the same patch with that net added
(``ECO_PATCH_NETS``), at the risk of another pin in a later pass; the
patch with the nets of every scan pin within a few microns of a changed
cell routed again too; or every signal wire removed and every net routed
again on guides, the base route's for the unchanged nets and fresh ones at
no layer adjustment for the changed (the stability analysis found a
whole-design reroute reproduced R29's guide lengths). With 2,712 changed
cells, the neighbour rule of the earlier rounds would reroute most of the
spine.

The patch route again (make top, 15:03)
---------------------------------------

The stop made the route a scripted retry: ``flow/top/eco_patch_retry.sh``
runs the patch route and, when it stops on DRT-1231, adds that pin to a
list whose nets lose their wires too and routes again (three tries at
most), as the router's own advice for that error goes. The list starts
from the pins already met (``flow/top/eco_patch_pins.txt``, the SI pin
above), so that ``make top`` takes the route that passed. Its first try
routed the same 4,578 nets as the hand-started try before it (the same
log up to the pin's net), passed its third pass where the first try had
stopped, and ended with no violation after 8 passes (39,270, 4,580, 3,363,
91, 20, 19, 19 and 0 violations; 1 h 52 min at 12 threads, 35.1 GB at its
peak). The final report (28 min, 19.2 GB) then read the routed ECO::

   vt_swap: before                      setup -81.0 ps (TNS -1,192.7 ps), hold -2.6 ps
   vt_swap: after                       setup -16.0 ps (TNS -47.8 ps)
   vt_swap: before slew and hold: setup -16.0 ps, hold -2.6 ps, 31 inputs over 320.0 ps
   vt_swap: after hold swap: setup -16.0 ps, hold 6.4 ps, 19 inputs over 320.0 ps

The ECO had estimated -1.8 ps. The worst paths end at the sixteen
``u_channels/grant[*]`` registers (-81.0 to -47.4 ps) and at
``g_arbiter[8]`` bank timers, launched from the staging registers behind
the requester's clock gate (launch clock 768.9 ps, capture 678.0 ps), and
pass a NOR3x1 driving 25.7 fF (270.5 ps out) and an AO21x1 driving eleven
loads: nets that the ECO had timed on their placement estimate and the
router made longer. The slow inputs (365 to 372 ps) were those of the
ECO's own tile-input buffers, at the far end of long nets from the spine.
This database was not signed off; a closing ECO follows.

Probes of the ECO's database
----------------------------

Before the closing ECO the sign-off command ran some layout checks on the
ECO's final database (``runs/excerpts/vlsu_r32_eco_probe.txt``; not a
sign-off run): placement, grid, LVS, routing and drc passed (drc 4,659 s).
Its power and drop checks stopped at once: the command refuses the
tracking memory's negative figure when it runs (``power.macro_mw:
fakeregfile_32x46 must be a macro of the layout, with a power above
zero``), though ``signoff validate`` accepts it. With that figure left out
(each tracking memory at its kit view's 4.99 mW, 3.99 mW above the
stated power) the power check passed at 159.77 mW and the drop read 7.06%
on VDD and 6.74% on VSS at the workload, at the tracking memories; the
first try had also found the configuration's bump points still those of
the first outline (``scripts/check_bump_sources.py`` now compares them in
``make top-checks``). ``scripts/ir_map.py --stated-power`` on the same
database at 1.25 times the gather power, each memory at its stated
power, read 1.871% on VDD and 1.932% on VSS (share 2.5%) and 1.05 to
1.86% for the tile instances with their own drop (limit 3.0%).

Closing ECO (variant close)
---------------------------

``make top`` now ends in a second, closing ECO on the first ECO's final
database and its final parasitics, in which every net is extracted as
routed: ``flow/top/eco_close.tcl`` with tile-input buffers over 250 ps,
slew buffers halfway between the driver and each input over 300 ps
(``ECO_SLEW_MIDPOINT``; a buffer at the pin, as the first try of this
stage put it, leaves a long wire as slow), setup repair to a 20 ps margin
(``ECO_SETUP_MARGIN``) and hold repair to 10 ps, then the patch route of the
changed nets alone with the same retry, and the final report::

   eco: before: slow setup -16.0 ps, hold 7.4 ps
   eco: before: fast setup 159.7 ps, hold 6.4 ps
   eco: before: 18 cell inputs A over 320 ps, slowest 401.3 ps
   eco: after slew buffers: 0 cell inputs A over 320 ps, slowest 299.7 ps
   eco: after setup repair: slow setup 20.1 ps, hold 6.3 ps
   eco: after setup repair: fast setup 167.5 ps, hold -24.8 ps
   eco: after hold repair: slow setup 0.6 ps, hold 12.2 ps
   eco: after hold repair: fast setup 167.5 ps, hold 10.0 ps
   eco: 221 new or resized cells, 221 touched; 456 nets on them

The hold repair took back most of the setup margin (20.1 to 0.6 ps at SS),
so the final report's threshold swap has to make up what the route loses.
The first try of the patch route (456 nets) stopped after 53 minutes in its
second pass on a scan-enable pin of a kept net (DRT-1231 at
``u_channels/g_port\[13\].u_port/response_tag\[2\]$_DFF_P_/SE``); the
retry added that pin's net and routed again, and the pin is now in the
stage's committed seed (``flow/top/close_patch_pins.txt``).

The closing ECO's patch route, second try
-----------------------------------------

The second try (the scan-enable pin's net added, 18:34) passed the first
try's stop and ended its fourth pass with 17 violations (5,678, 1,103,
998 before), then stopped::

   Error: net39922 1 pin not visited #guides = 5
   ... (8 nets)
   [ERROR DRT-0206] checkConnectivity error.

The eight nets are kept nets (they kept their wires) of the first ECO's
hold buffers near the east edge, whose stored guides end short of a pin
(``net39922``: its guides span x = 644.7 to 647.5 um, its load
``input1116/A`` stands at 639.6 um). When the router ripped them up beside
a change it could route them again only inside those guides. A scan of
the closing ECO's guided database found 14 routed nets with a pin off
their guides, the eight among them; the first ECO's guided database had
none. ``flow/top/eco_patch_route.tcl`` now takes every such net's wires
off and gives it fresh guides with the changed nets
(``nets_with_pins_off_guides`` in ``flow/common/eco_wires.tcl``). The retry
script gives up on any error other than DRT-1231, as it did here. The
route has not been run again.

Whole sign-off of the first ECO's database
------------------------------------------

With the closing ECO unrouted, the sign-off command ran whole on the first
ECO's final database, with the committed configuration's ``[files]``
pointed at the variant ``eco`` (``signoff run ... -j 8 --out
build/signoff/vlsu_r32_eco``, 19:50 to 20:37; excerpt
``runs/excerpts/vlsu_r32_eco_signoff.txt``). It passed 26 checks (drc in
2,260 s, mutants, gatesim, LVS, clocks among them) and failed slack,
electrical, ir (above: the tracking memories at their kit view's power)
and record (the copied configuration's name has no row in
``runs/signoff.csv``)::

   FAIL  electrical   7 of 13 items passed, 428 s
           fail slew/func/SS: 19 pins over; worst eco_tile_slew_340225/A 0.4013 ns (at most 0.32)
   FAIL  slack        38 of 39 items passed, 432 s
           fail setup/func/SS: -0.015992 ns (at least 0), u_channels/u_staging/g_requester[15].held[52]$_DFF_P_/QN
           to u_channels/grant[15]$_DFF_P_/D; 7 of 22455 endpoints miss, by 0.04785 ns in all

=====  ==============  ==============  ==============
mode   SS setup/hold   TT setup/hold   FF setup/hold
=====  ==============  ==============  ==============
func   -16.0 / +7.4    +101.3 / +12.5  +159.4 / +6.4
shift  +862.7 / +7.4   +936.7 / +12.5  +974.1 / +6.4
=====  ==============  ==============  ==============

(ps, from the command's timing reports of that run.) The figures equal the
final report's, so the flow's final timing stands for sign-off's on this
database. The project's scripts on the same database: SLVT 18.4% of 75,376
cells (at most 28%), utilization 17.4% of the rows between the macros
(10 to 35%), floorplan check passes, port-register clocks within 39.8 ps
of their mean at SS and 27.6 ps at FF (limit 55.6 ps), scan shift through
all eight chains passes (40 min); flat timing
(``runs/excerpts/vlsu_r32_eco_flat_timing.txt``) fails only at the top's
-16.0 ps, with the tiles at +1.8 ps setup (SS) and +5.3 ps hold (FF) and
the ports at +1.2 and +12.8 ps; the drop at the stated memory power above.

The closing ECO's patch route was started again at 20:37 with the stale-
guide nets (471 nets: 14 with a pin off their guides, the seed pin's net).
It passed the second try's stop and ended with no violation after 7
passes (5,666, 1,082, 974, 49, 5, 5, 0; 1 h 10 min at 12 threads, 33.7 GB
at its peak), but the check after it found nets without wires and stopped
with nothing written::

   [INFO ANT-0002] Found 0 net violations.
   [ERROR FLW-0741] eco: the design has unrouted nets

The fourteen nets with a pin off their guides are all two-pin nets of
hold-buffer chains at input-port buffers near the east edge (``input1116/A``
from ``hold39923/Y``, ``hold39671/A`` from ``hold39670/Y``, x = 637 to
649 um), nets that kept a wire while their pins changed, which points at
the closing ECO's hold repair splitting a routed net whose wire then stayed
on the old part. The check did not name the unrouted nets, so their cause
is not known; a likely one is a
net among the fourteen whose wires went and that the global route left
without guides, which the detailed router then skips. The stage now
prints the unrouted nets (``design_is_routed -verbose``) and keeps the
database as ``5_route_unrouted.odb`` before it stops. Not run again.


R32f: the closing ECO routed, and its sign-off
----------------------------------------------

``make top-final`` (commit ``fcff99d``) resumed at the closing ECO's patch
route on the kept ``5_4_eco_guided.odb``. The first detailed route gave the
same 471 nets and ended with no violation; the check after it now names the
nets left without wires, and there was one::

   eco: unrouted ch_rsp_tag[31], 6 guides: hold39619/A, port ch_rsp_tag[31]
   eco: 1 nets without wires after the detailed route

It is one of the fourteen nets with a pin off its guides (the port on M4
at the east edge, x = 649.70 um, and the first ECO's hold buffer 1.8 um
inside it), whose wire the patch route removed. Read from the kept
database, its six new guides cover both pins (M1 to M4 boxes from the
buffer to the port), so the router skipped a guided two-pin net without a
message; the cause inside the router is not known. With
``ECO_UNROUTED_RETRY`` (now set for the closing ECO) the stage ran the
router once more with every other net kept; that route took 57 minutes
(its first pass sweeps the whole die: 4 violations, then 0 after the
second pass) and left every net routed. The final report's threshold swap
took setup from -6.6 to +8.2 ps; 4 inputs stayed over 320 ps.

Whole sign-off (``signoff run signoff/vlsu.toml -j 6 --record``, 48 min,
excerpt ``runs/excerpts/vlsu_r32f_close_signoff.txt``): 26 passed; slack
passed in every item and failed only on its pending row (nothing fails under
it any more); electrical and ir open.

=====  ==============  ==============  ==============
mode   SS setup/hold   TT setup/hold   FF setup/hold
=====  ==============  ==============  ==============
func   +10.6 / +12.5   +110.4 / +11.9  +164.6 / +7.1
shift  +862.7 / +12.5  +936.7 / +11.9  +974.1 / +7.1
=====  ==============  ==============  ==============

(ps; TNS 0 in every item; the func TT and FF setup figures are the
output-setup items, the worst of each corner.) The worst setup path is
``g_arbiter[13]`` ``winner_valid`` to ``u_channels/grant[4]`` (+10.6 ps at
SS); the grant paths of R32 (eco) now pass. Electrical: at SS four inputs
over the limit, worst ``eco_tile_slew_9040312/A`` 0.401 ns and
``eco_tile_slew_33140553/A`` 0.355 ns; at FF ``g_tile[6].u_tile/ring_clk``
0.2675 ns against the tile view's 0.26 ns. IR at the kit views' memory
power 7.06% VDD, 6.74% VSS (the ``tool:`` row). Power 159.8 mW; drc 0
violations; die 122,654 um2.

The slow inputs are at the far ends of nets that the closing ECO made and
timed on their placement estimate: ``net42924`` from a new repair_design
buffer (``wire42925``, BUFx16f at x = 356 um) to two tile-input buffers at
x = 289 and 173 um; ``net25748`` from ``place25749`` (BUFx3 at x = 289 um)
to three tile-input buffers from x = 223 to 456 um; ``net42926`` from
``wire42927`` at x = 329 um to x = 276 and 160 um. The ECO estimated these
at up to 299.7 ps, and they routed at up to 400.8 ps, a third more. The
ring_clk input is the end of a 250 um leaf of the ring tree (a BUFx12 at
x = 406 um, the tile pin at x = 212 um on the die's south edge), 270 ps by
the flow's reading, under the limit in R32 (eco) and over it once the
patch route had rerouted around it.

The memory's stated power was tried again on the command (signoff 1.6d),
with ``macro_mw.fakeregfile_32x46 = -3.99`` in a copy of the configuration
and ``--only power``; it stopped as before::

   ERROR power        0 of 1 items passed, 342 s
           error run: power.macro_mw: fakeregfile_32x46 must be a macro of the layout, with a power above zero

R32g: the closing ECO with estimated nets and the ring clock leaf
-----------------------------------------------------------------

The closing ECO gets two steps (commit ``c018506`` and the next):
inputs on a net that holds a new or resized cell (its parasitics estimated)
get a slew buffer halfway to their driver from 220 ps
(``ECO_SLEW_BUFFERS_ESTIMATED``; 300 ps stays the bound on extracted nets),
and a block's clock input over 230 ps (``ECO_TILE_CLOCK_SLEW``; the 16 tile
clock pins and the 4 index buffers' ``clk``) gets a BUFx12 halfway between
its driver and the pin. The ECO put 27 slew buffers in (16 before) and one
clock buffer, at ``g_tile[6].u_tile/ring_clk`` (270.2 ps); its estimate
after the repairs equals R32f's (+0.6 ps setup at SS, +10.0 ps hold at
FF); 233 changed cells and 469 nets. Its patch route started at 02:29.
Its patch route (484 nets: the 469, the 14 with a pin off their guides and
the seed pin's net) ended with no violation after 7 passes (5,660, then
974 after the second, 9, 3, 3, 0; 1 h 27 min at 12 threads, 33.5 GB at its peak) and
left the same net as R32f without wires::

   eco: unrouted ch_rsp_tag[31], 6 guides: hold39619/A, port ch_rsp_tag[31]

So the skip is systematic for this net, not the draw of one route: the
hold buffer's A pin (x = 648.072 to 648.127 um) straddles the edge of the
gcell that holds its only M1 guide (to x = 648.090 um), the rest of its
guide on M2 to M4 up to the port. The stage's second route was running at
this record's commit; finding the router's reason for this net (and so
saving the second route's 57 minutes) is left for the next round.

R32's pre-route stages read the earlier tile's views
----------------------------------------------------

A clean build (a fresh clone, empty build folder, commit ``1a0cb8f``)
rebuilt the tile exactly (the same final netlist as R19e) and the top's
netlist exactly (but for its source-path attributes). Its global placement
follows R32's to the timing-driven step and then differs (repair_design
inserted 8,112 buffers against R32's 8,025; final HPWL 1.3499e6 against
1.3555e6 um), alike at 4 and at 8 threads. The cause is the tile's timing
views in R32's build folder: the top's own copy of them
(``build/vlsu/tile_views``, made by ``scripts/top_tile_views.py`` at 08:39)
is of the tile before R19e (area 3,069.3 um2, no 330 ps input limit),
since the tile's views were made again for R19e with their dates set back
so that the top would not start again, and that copy was never renewed.
R32's placement, clock tree, global and detailed route read those views;
its ECOs, final reports and sign-off read R19e's. R32 (eco, close, f and g)
therefore cannot be rebuilt from the committed files. The clean build reads
R19e's views throughout; its figures will replace R32's.

The second route routed it and left every net routed. The final report's
threshold swap took setup from -3.6 to +8.2 ps; one input stayed over
320 ps. The sign-off command on slack and electrical only (6.5 min;
excerpt ``runs/excerpts/vlsu_r32g_close_quick.txt``):

=====  ==============  ==============  ==============
mode   SS setup/hold   TT setup/hold   FF setup/hold
=====  ==============  ==============  ==============
func   +8.7 / +12.5    +110.0 / +11.7  +164.7 / +7.1
shift  +862.7 / +12.5  +936.7 / +11.7  +974.1 / +7.1
=====  ==============  ==============  ==============

(ps; TT and FF func setup are the output-setup items, the worst of those
corners.) Worst setup ``ch_rsp_valid[12]`` to ``g_port[12]``
``response_valid`` at SS. Electrical: one pin over, ``eco_tile_slew_2440246/A``
at 0.3289 ns at SS (0.3233 TT, 0.3206 FF; limit 0.32 ns), a first-ECO
tile-input buffer not among R32f's misses; the three slow inputs of R32f
and the ring_clk pin pass. The other checks of the whole run (drc, LVS,
ir, mutants and the rest) were not run on R32g.
