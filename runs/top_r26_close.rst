Top: closing ECO on the timing ECO's routed top (R26)
=====================================================

R26 is the stage ``make top-eco-close`` (``flow/top/eco_close.tcl``,
variant ``eco_close``) on run R25's routed database, at 12 threads.

Why the flow read R25 better than sign-off
------------------------------------------

Sign-off of R25 read setup -18.4 ps at SS on the channel response inputs
(``ch_rsp_tag[20]`` to ``g_port[4].u_port/response_tag[0]``), where the
flow's final report read +5.1 ps. The port budgets count from the register
nearest the mean clock arrival (``at_mean_arrival``), and the SDC that the
flow writes keeps the reference register chosen when the tree was built
(``u_command_queue/g_entry[0].stored[18]``). The timing ECO's clock-buffer
chains then moved the mean by 8.5 ps, and sign-off, which sources the SDC
on the final layout, counts from ``u_channels/u_completion/fields[1282]``.
A first load of R25 in this stage, with the functional SDC read again after
the extracted parasitics, read -14.9 ps at that endpoint, near sign-off's
figure.

The same load read -77.3 ps setup at SS in all, at tile inputs behind the
timing ECO's tile-input buffers (``u_spine/command[54]`` to
``g_tile[4].u_tile/cmd[54]`` through ``eco_tile_121041866``, 518 ps for
the buffer and its input wire, with 0.92 ns of slew at its input), where
sign-off reads +66.8 ps at that pin. Both see the same slew at the buffer's
input; the difference in the path's delay was not traced further.

What the stage does
-------------------

- Reads R25's extracted parasitics, then the functional SDC (so that the
  reference registers are chosen on the routed tree: ``clk`` from
  ``u_dispatch/store_outstanding``), then the parasitics again.
- Estimates only the nets that it changes from their placement
  (``est::set_parasitics_src placement``); every other net keeps its
  extraction. In R25 the nets that the timing ECO cut kept no estimate of
  their new far ends.
- repair_design, repair_timing for setup, then for hold with the delay
  cells freed, then a delay cell at each hold endpoint still short
  (``flow/top/hold_cells.tcl``, shared with the timing ECO).
- Legalizes only new and resized cells, and removes the wires of the nets
  on touched cells and on every cell within 4 um of one, and of the net of
  R25's spacing marker (``u_channels/u_crossbar/net26519``), before the
  detailed route.

Attempts that stopped (R26a)
----------------------------

=====  ==========================================  ==============================================
try    where it stopped                            what followed
=====  ==========================================  ==============================================
1, 2   Tcl errors in the step that moved late       the new buffer is found through the
       port registers (no instance by the name      registers' net
       given, once the buffer took its module's
       prefix)
3      ``GRT-0703`` (no segment at a pin            no incremental global route during the
       position) at the first setup move, with      repairs
       ``global_route -start_incremental``
4      ``DRT-0222`` at the start of the detailed    the move of late port registers dropped
       route: the input net of a leaf clock         (it had moved the latest register only from
       buffer, to which the move had joined a new   744.4 to 737.1 ps); delay cells added after
       buffer, had no guide at its driver. Before   the hold repair
       it, the flow read +1.1 ps setup at SS and
       -5.1 ps hold at FF (``RSZ-0064``)
=====  ==========================================  ==============================================

The run
-------

::

   eco: before: slow setup -77.3 ps, hold -5.1 ps
   eco: before: fast setup 164.1 ps, hold -16.0 ps
   eco: before: 670 cell inputs A over 320 ps, slowest 1976.4 ps
   eco: before: slow setup at g_port[4] response_tag[0] -14.9 ps
   [INFO RSZ-0038] Inserted 637 buffers in 367 nets.
   eco: after repair_design: 0 cell inputs A over 320 ps, slowest 288.0 ps
   [INFO RSZ-0059] Removed 79 buffers.
   [INFO RSZ-0051] Resized 75 instances: 21 up, 0 up match, 0 down, 54 VT
   eco: after setup repair: slow setup 5.0 ps, hold -5.1 ps
   eco: after setup repair: fast setup 173.5 ps, hold -44.6 ps
   eco: 49 delay cells at hold endpoints
   eco: after hold repair: slow setup 1.1 ps, hold 10.2 ps
   eco: after hold repair: fast setup 173.5 ps, hold 5.0 ps
   eco: 851 new or resized cells, 851 touched; 1410 nets on them, 32210 with their neighbours'
   eco: 31438 wires removed

The port registers stay as in R25 (48 more than 45 ps after the mean in
the flow's measure).

The global route after the repairs ran with every wire still in place, so
it routed only the 772 new nets (``GRT-0014``; no overflow), and every
other net, the resized cells' nets among them, kept R25's guides. The
wires of the 32,210 nets were then removed and the detailed route began::

   pass     0       1       2
   R26      69,464  10,053  6,657 (after 32, 42 and 25 minutes)
   R25      60,718  15,230  13,476

After its third pass it stopped on its connectivity check::

   Error: ch_req_valid[14] 1 pin not visited #guides = 33
   [ERROR DRT-0206] checkConnectivity error.

The run wrote no routed database. The stage now removes the wires before
its global route, so that every net to be routed again gets fresh guides,
and writes ``5_4_eco_guided.odb``; the detailed route is a stage of its
own (``flow/top/eco_close_route.tcl``, ``make top-eco-close-route``). A
run of the first part on R25 (7 minutes at 4 threads) routed all 32,210
nets globally with no overflow (1,069,657 um). ``make top`` ends at the
timing ECO (R25) until this stage has routed.

The first pass took 32 minutes, as long as for a whole reroute: the router
visits every part of the die in its passes, so removing 31,438 of about
72,000 wires saved little against R25's whole reroute (2 h 11 min).

With the shared parts moved to ``flow/top/eco_wires.tcl`` and
``scripts/port_registers.tcl``, the first part ran again on R25 (8 minutes
at 4 threads) with the same figures and wrote ``5_4_eco_guided.odb``. The
route stage (``make top-eco-close-route``, 8 threads) read it and passed
its first pass with no guide error: 87,415 violations after 50 minutes,
against R26's 69,464 with R25's guides (the fresh guides were made without
the remaining wires as obstacles). It was stopped there, since the rest of
the route did not fit this session; whether it converges is open.


R26b: the route stage with the untouched nets' wires kept
---------------------------------------------------------

The route stage ran again from ``5_4_eco_guided.odb`` at 12 threads, with
the wires of the 46,138 untouched nets in place and the 32,210 others on
fresh guides::

   pass     0       1
   R26b     87,415  9,522 (after 37 and 53 minutes)

Seven minutes into the third pass the router stopped on a pin of a net
that had kept its wire::

   [ERROR DRT-1231] Pin u_channels/u_staging/g_requester\[12\].held\[21\]$_DFF_P_/D does not have access point

This is the fault that stopped the timing ECO's first route in run R23,
whose reroute of only the touched nets had left kept nets' pins without an
access point; the timing ECO's route with every signal wire removed (R25)
met none. The stage's retry, which was to remove that net's wire and route
again, did not find the instance by the unescaped name and stopped
(``FLW-0762``), and a retry would have started the route again from its
first pass. There is no routed database from R26b.

The route stage now removes every signal wire before the detailed route,
as the timing ECO does, and routes all nets on their guides: the fresh
ones of the ECO's 32,210 nets and R25's for the rest (``check_guides``
finds every net guided). The retry is gone. That run is R26c, at 14
threads.

R26c: the route stage with every signal wire removed
----------------------------------------------------

``make top-eco-close-route THREADS=14`` from ``5_4_eco_guided.odb``
removed the 46,138 remaining signal wires (every signal net then had a
guide) and routed all 78,703 nets on their guides in 1 h 39 min::

   pass     0       1       2       3    4    5    6   7   8  9  10  11
   R26c     53,929  12,852  11,341  924  303  103  44  10  2  2  2   0
   R25      60,718  15,230  13,476  (0 after 64 passes in all)

No antenna violation, every net routed, 1,656,568 um of wire (R25:
1,639,147 um). Fill, extraction, the threshold swap ahead of the final
report (154 cells on paths under 5 ps) and the GDS merged with the tile's
followed, about 15 minutes. The flow's final report read setup +5.2 ps and
TNS 0 at SS, hold -26.6 ps at SS and 41 pins over the 0.32 ns slew limit.

Sign-off of R26c
----------------

Whole sign-off, both modes (``signoff run signoff/vlsu.toml -j 9 --record``,
build/signoff/vlsu_r26); excerpt in ``runs/excerpts/vlsu_r26_signoff.txt``::

                          R25 (sign-off at b3e0dd2)        R26c
   setup at SS            -18.4 ps, 38 endpoints           -0.04 ps, 1 endpoint (ch_rsp_tag[71]
                                                           to g_port[14] response_tag[1])
   hold SS / TT / FF      -5.2 / -3.2 / -16.0 ps           -26.6 / -9.2 / -8.5 ps (5, 5, 16
                                                           endpoints, all at scan inputs SI)
   slew over 0.32 ns      694 / 527 / 470 pins             41 / 6 / 4 pins, worst 0.435 ns
   port registers at SS   62.9 ps, 48 of 2,639             63.2 ps, 48 of 2,639
   static IR              8.45% VDD, 7.54% VSS             8.45%, 7.54% (grid unchanged)

Every hold miss at SS and TT ends at a scan input of the spine's
``g_table[0]`` registers, whose clock comes through the clock gate
``u_spine/g_table[0].u_gate/u_icg``. That gate (ICGx1, x 500.2 um) drives
its subtree's root buffer 34 um away (x 534.5 um); in R25 the net ran
straight along M4, and in R26c the router took it south on M5 to y 97 um
and back, so the gate's output slew rose to 179 ps in the flow's final report and the table's clock
came late: the capture clock at ``g_table[0].info[8]`` arrives at 728.8 ps
against the launch at ``g_port[3] release_tag[2]`` at 619.8 ps. The
closing ECO's own timing had read +10.2 ps hold at SS on estimated
parasitics for the changed nets, and the gate's output net was not
changed by it, only rerouted.

The slew misses are at inputs of the ECO's and the earlier stages'
repeaters (``eco_tile_189042546/A`` 0.435 ns, ``place24864/A``,
``place25706/A``), whose nets the ECO estimated from placement and the
router made longer.

The one setup miss is 0.04 ps at a channel response input, the path that
read -18.4 ps in R25.

The project's own checks on R26c::

   scripts/vt_share.py          SLVT 18.0% of 76,088 cells (at most 28%): pass
   scripts/check_floorplan.py   utilization 16.8% of the rows, chains and floorplan: pass
   scripts/clock_report.tcl     SS: port registers up to 63.2 ps from the mean (55.6): fail
                                FF: 34.5 ps: pass
   scripts/scan_shift.py        all eight chains pass (2,572 s, 2 runs at once)
   scripts/flat_timing.py       inside the tiles +4.7 ps setup at SS, -12.4 ps hold at FF
                                (g_tile[0]); the top's own -57.3 ps setup and -26.6 ps hold
                                at SS; gap of the mean clock arrivals -53.8 ps at SS, the
                                input paths moved by it -3.5 ps
   scripts/ir_map.py            9.84% VDD, 8.49% VSS as sign-off counts the memories;
                                1.993% and 1.700% at their stated power (limit 2.0%)

The reference measurement of ``scripts/flat_timing.py`` was run once on a
bad input, an SDC with no clock (``FLAT_SDC`` set to a file holding only
``set_load``), on R26c's netlists at func SS: it failed with ``no reference
of the port budgets measured`` among the other faults of such an SDC (no
derates, no timed path, 113,233 unconstrained endpoints).

R27: a second round of the closing ECO on R26c, repair stage only
-----------------------------------------------------------------

``make top-eco-close2-prepare THREADS=4`` (12 minutes) ran the same stage
(``flow/top/eco_close.tcl``) on R26c's routed database and its
extraction, into variant ``eco_close2``::

   eco: before: slow setup -22.1 ps, hold -26.6 ps
   eco: before: fast setup 147.2 ps, hold -8.5 ps
   eco: before: 25 cell inputs A over 320 ps, slowest 435.1 ps
   [INFO RSZ-0038] Inserted 99 buffers in 89 nets.
   eco: after setup repair: slow setup 5.0 ps, hold -26.6 ps
   eco: 32 delay cells at hold endpoints
   eco: after hold repair: slow setup 0.5 ps, hold 8.2 ps
   eco: after hold repair: fast setup 168.4 ps, hold 5.1 ps
   eco: after hold repair: 1 cell inputs A over 320 ps, slowest 323.2 ps
   eco: 231 new or resized cells, 231 touched; 466 nets on them, 32718 with their neighbours'

Its setup before repair (-22.1 ps) is that of the routed database ahead of
the final report's threshold swap, which sign-off's -0.04 ps includes. The
global route of the 32,718 nets had no overflow. Its detailed route
(``make top-eco-close2-route``, about 1 h 40 min at 14 threads, then the
final steps) was started at low priority, 14 threads, while R26c's
sign-off and checks ran, and had not finished when this record was
written, so R27 has no routed database here and the sign-off's figures
stay those of R26c. The one input still over
320 ps in the flow (323.2 ps) and the clock gate's detour are for that
route to settle.

That route ended with its session, in its second pass. Started again
(``make top-eco-close2-route THREADS=14``), it was stopped by hand in its
second pass (53,725 violations after the first, 32,154 at 60% of the
second), so that the machine could route R28 instead, which carries the
same repairs and the clock tap below. R27 has no routed database.

R28: the second round with a clock tap for g_port[3]
----------------------------------------------------

Every port register more than 45 ps after the mean in R26c sits behind
one clock gate, ``u_channels/g_port[3].u_port/u_request_gate/u_icg`` (48
registers of ``ch_req_data``, +57.3 to +63.2 ps at sign-off). Its clock path
from the port, as extracted (arrival at each buffer's output, late, SS)::

   clkbuf_0_clk 69.5 ps -> clkbuf_1_1_0/1/2_clk -> clktap_3 255.8
   -> clkbuf_0_clktap_3_net 285.8 -> delaybuf_74_clk 314.9
   -> clkbuf_1_1_0_clktap_3_net 345.4 -> delaybuf_43/44/45/46/41/42/40_clk
      374.4 / 398.5 / 422.5 / 456.7 / 498.9 / 548.0 / 600.6
   -> u_request_gate/u_icg 662.6 -> clkbuf_0_.../request_clk 706.8
   -> clkbuf_2_0__f_.../request_clk 739.6 -> registers

The seven delay buffers are the tree builder's, put in to meet the tiles'
insertion delay. The gate sits at the end of the chain; its neighbours
on the same branch hang from earlier buffers of it. The stage
``flow/top/eco_close.tcl`` now takes ``ECO_CLOCK_TAPS``, pairs of a clock
gate and a buffer upstream of it, and moves the gate's clock input to
that buffer's output net after repair_design, estimates both nets again
from placement and adds them to the nets that are routed again, so that
the setup and hold repairs that follow see the new clock. The whole gated
group moves together, so the paths among its registers keep their skew.
The step stops (FLW-0766) unless the buffer drives the gate's present
clock net through buffers. Run with the gate and a buffer below it, its
own subtree's leaf buffer ``clkbuf_2_0__f_.../request_clk``, it stopped
there (``make top-eco-prepare FLOW_VARIANT=probe_tap_bad`` with that pair in
``ECO_ARGS``, on R26c)::

   [ERROR FLW-0766] eco: clkbuf_2_0__f_u_channels/g_port[3].u_port/request_clk does not drive
   u_channels/g_port[3].u_port/u_request_gate/u_icg's clock through buffers

Before the step, the estimate of one net in an ECO that has not yet run a
repair stopped the tool on a segmentation fault (in the estimate's cut
resistance), and a database edit alone left the moved pin outside its
net's extracted parasitics (one partially annotated driver, seen on the
tile's database); after repair_design the estimate works and the net is
fully annotated. So the step follows repair_design.

``make top-eco-close3-prepare THREADS=3`` on R26c, variant ``eco_close3``,
with the tap ``delaybuf_42_clk`` (one buffer up)::

   eco: before: 2641 port registers of clk at 631.9 to 747.6 ps, mean 680.4 ps; 48 later and 5 earlier than 45 ps from it
   eco: clock gate u_channels/g_port[3].u_port/u_request_gate/u_icg moved from delaynet_40_clk to delaynet_42_clk: clock at 581.6 ps, was 608.5 ps at SS
   eco: after clock taps: 2641 port registers of clk at 631.9 to 730.6 ps, mean 680.4 ps; 76 later and 5 earlier than 45 ps from it
   eco: after setup repair: slow setup 5.0 ps, hold -26.6 ps
   eco: after hold repair: slow setup 0.5 ps, hold 8.2 ps
   eco: after hold repair: fast setup 168.4 ps, hold 5.1 ps
   eco: after hold repair: 1 cell inputs A over 320 ps, slowest 323.2 ps
   eco: 284 new or resized cells, 284 touched; 572 nets on them, 34192 with their neighbours'

The gate's clock came 26.9 ps earlier, not the 52.6 ps between the two
buffers' outputs, since the new net is 40 um longer to the gate; the
latest port register moved from +67.2 to +50.2 ps in the flow's measure
(late arrival against the mean, where sign-off read +63.2 ps for the
first). The count over 45 ps rose from 48 to 76: the added wire loads
``delaybuf_42_clk``, whose other nine sinks come a little later. The
repairs end where R27's did.

R28's route and final steps
---------------------------

``make top-eco-close3-route THREADS=14``: every signal wire removed and
every net routed on its guides, 54,228 / 12,255 / 10,441 / 709 / 210 /
120 / 103 / 97 / 62 / 62 / 15 / 3 / 3 / 0 violations in 14 passes (1 h 40
min, peak 32.4 GB), no antenna violation, 1,659,716 um of wire (R26c:
1,656,568 um). The final report's threshold swap read -45.2 ps setup at
SS before it and +5.3 ps after it (190 cells in three rounds), with hold
-10.7 ps, on the flow's own extraction.

Sign-off of R28
---------------

Whole sign-off, both modes (``signoff run signoff/vlsu.toml -j 9 --record``,
build/signoff/vlsu_r28, commit 0507930); excerpt in
``runs/excerpts/vlsu_r28_signoff.txt``::

                          R26c                              R28
   setup at SS            -0.04 ps, 1 endpoint              +4.9 ps (ch_rsp_tag[77] to
                                                            g_port[15] response_tag[2])
   hold SS / TT / FF      -26.6 / -9.2 / -8.5 ps            +6.5 / -0.46 / -10.6 ps (0, 1, 8
                          (5, 5, 16 endpoints)              endpoints)
   slew over 0.32 ns      41 / 6 / 4 pins                   25 / 5 / 2 pins, worst 0.421 ns
   port registers of clk  63.2 ps at SS, 48 of 2,639 over   44.9 ps at SS, 33.4 TT, 27.4 FF,
                                                            none over (limit 55.6 ps)
   static IR              8.45% VDD, 7.54% VSS              8.45%, 7.54% (grid unchanged)
   power (gather)         185.2 mW                          185.2 mW

It passes 25 checks, among them drc, lvs, routing, equiv, rtl, gatesim,
power, mutants, coverage and levels. The clocks check failed only on its
pending row (nothing failed under it); with the row removed,
``signoff run signoff/vlsu.toml --only clocks`` (build/signoff/vlsu_r28_clocks)
passes 16 of 16 items.
The port registers farthest from the mean are now the early ones,
``g_port[5] ch_req_data``, at -44.9 ps.

Every hold miss is on one kind of path: a scan input of a ``g_port[5]``
response register fed straight from a ``g_port[3]`` request register,
whose gate the tap moved earlier (``ch_req_data[4]`` QN to
``response_tag[1]`` SI at FF: launch clock 372.6 ps through the gate at
330.2 ps, capture 425.9 ps, 0.6 ps of wire between them). The stage's own
timing read +5.1 ps hold at FF after its repairs, so the flow's estimate of
this path, with the tap's two nets estimated from placement, was at least
15.6 ps better than the extraction. The hold at SS behind
``g_table[0]``'s clock gate, R26c's miss, passes (+6.5 ps at
``g_table[0].info[12]`` SI).

The slew misses are at inputs such as ``g_arbiter[3].u_arbiter/_0885_/A``
(0.421 ns at SS), ``place32229/A`` and ``eco_tile_74541401/A``, on nets
whose new wires the reroute made longer than the stage's estimate.

The project's own checks on R28::

   scripts/vt_share.py          SLVT 17.9% of 76,331 cells (at most 28%): pass
   scripts/check_floorplan.py   utilization 16.9% of the rows, chains and floorplan: pass
   scripts/clock_report.tcl     SS: port registers up to 44.9 ps from the mean (55.6): pass
                                FF: 27.4 ps: pass
   scripts/scan_shift.py        all eight chains pass (2,400 s, 2 runs at once)
   scripts/flat_timing.py       inside the tiles +4.6 ps setup at SS, -0.9 ps hold at FF
                                (g_tile[0]); the top's own -53.7 ps setup at SS and -10.6 ps
                                hold at FF; gap of the mean clock arrivals -55.0 ps at SS,
                                the input paths moved by it +1.3 ps
   scripts/ir_map.py            9.84% VDD, 8.49% VSS as sign-off counts the memories;
                                2.000% (14.000 mV, judged over) and 1.700% at their stated
                                power (limit 2.0%; R26c 1.993%)

Fixing these needs one more round of the stage with delay cells on the
``g_port[5]`` scan inputs and the slow nets repaired on R28's extraction,
and so a whole detailed route again (1 h 40 min); it was not run here.

R29: a third round on R28, repair stage
---------------------------------------

``make top-eco-close4-prepare THREADS=5`` (variant ``eco_close4``) ran the
stage on R28's routed database and extraction, with no clock tap (R28's
database holds it)::

   eco: before: slow setup -45.0 ps, hold 6.5 ps
   eco: before: fast setup 160.6 ps, hold -10.6 ps
   eco: before: 20 cell inputs A over 320 ps, slowest 420.6 ps
   eco: before: 2641 port registers of clk at 631.7 to 708.4 ps, mean 679.4 ps; 0 later and 5 earlier than 45 ps from it
   eco: after repair_design: 2 cell inputs A over 320 ps, slowest 352.7 ps
   eco: after setup repair: slow setup 5.1 ps, hold -18.9 ps
   eco: after setup repair: fast setup 169.6 ps, hold -33.5 ps
   eco: u_channels/g_port[4].u_port/response_valid$_SDFF_PN0_/D keeps hold -1.5 ps, setup slack 16.0 ps
   eco: after hold repair: slow setup 3.0 ps, hold 6.5 ps
   eco: after hold repair: fast setup 169.6 ps, hold -1.5 ps
   eco: 122 new or resized cells, 122 touched; 272 nets on them, 22769 with their neighbours'

Its setup before repair (-45.0 ps) is that of the routed database ahead of
the final report's threshold swap. Its global route of 22,769 nets had no
overflow. The stage's own timing leaves 1.5 ps of hold at FF at one
response register and two inputs over 320 ps (352.7 ps), so even its own
figures do not close. ``make top-eco-close4-route THREADS=14``: 52,037 / 11,734 / 9,448 / 596 /
127 / 25 / 14 / 13 / 13 / 0 violations in 10 passes (1 h 30 min, peak
32.8 GB), no antenna violation, 1,659,742 um of wire. The final report
reads -17.6 ps setup at SS before the threshold swap and +5.4 ps after it,
and -10.2 ps hold at FF at a new place: ``u_index/odd_q[177]`` to
``u_index/data_mask[14]`` in the index buffer's controller at the west
end, whose capture clock leaf buffer's input net (``clkbuf_leaf_23``)
came out of the reroute with 22 ps of wire delay and 69 ps of slew. No
sign-off was run on R29, and ``make top`` ends at R28.

Each round's reroute has left about 10 ps of hold at some endpoint that
the round's own repair had passed with its 5 ps margin (R26c -8.5 ps at
FF, R28 -10.6 ps, R29 -10.2 ps in the flow), each time at a different
place, on nets that the repair did not change. The next round wants a
hold margin above that spread.

Sign-off of R29
---------------

With ``make top`` ending at R29 (commit 4c40a65), ``signoff run
signoff/vlsu.toml -j 9 --record --out build/signoff/vlsu_r29`` passed 26
checks and left three open::

   SIGNOFF OPEN vlsu (not signed off): 26 passed; open: ir, slack, electrical
   pass setup/func/SS +0.0075 ns, u_spine/command[6] QN to g_tile[4].u_tile/cmd[6]
   fail hold/func/SS -0.009159 ns, u_index/odd_q[38] QN to u_spine/command[46] SI; 1 of 22452 endpoints miss
   pass hold/func/TT +0.003357 ns
   fail hold/func/FF -0.009436 ns, u_index/odd_q[177] QN to u_index/data_mask[14] SI; 6 of 22452 endpoints miss
   fail slew/func/SS 22 pins over; worst u_channels/u_crossbar/place29051/A 0.3485 ns (at most 0.32)
   fail slew/func/TT 1 pins over; worst wire43813/A 0.3259 ns
   pass port_skew/func/SS/clk 0.047613 ns (at most 0.05555)

The clocks, drc, lvs, routing and power (185.2 mW) checks pass, as on
R28; the IR check reads 8.45% and 7.54% as before. Each of the seven hold
misses is a scan input fed straight from a register through one delay
cell, with no logic between: the misses that a fourth round would chase
in the same way. The flow's own checks were started on this database and
stopped once the threshold swap below was ready (flat timing had run: the
top's own -51.4 ps setup at SS and -12.5 ps hold at FF).

R29b: slew and hold by threshold swap on the routed database
------------------------------------------------------------

The final report's threshold swap (flow/common/final_vt_swap.tcl) already
closed setup on the routed database by moving cells on slow paths to a
faster flavour, which keeps footprint, pins and wires. The flavours
apply as well to the other two misses, which the reroute leaves each
round: flow/top/final_vt_hold.tcl, sourced after it by the top's final
report, moves

- the driver of each net with an input over 320 ps (the kit's
  max_transition and sign-off's limit) to the next faster flavour, kept
  only if hold through it stays over 2 ps;
- every cell on a hold path under 2 ps, the launching register among
  them, to the next slower flavour, kept only if setup through it stays
  over 4 ps, its own inputs' hold does not get worse under 2 ps and no
  input on its net goes over 320 ps;
- where a path under 2 ps has no cell left to slow, the capture register's
  leaf clock buffer to the next faster flavour, kept only if every
  register on that leaf keeps setup over 4 ps and hold over 2 ps (or no
  worse than before).

A trial on R29's filled database, without writing it, read::

   vt_swap: before slew and hold: setup 5.4 ps, hold -10.2 ps, 22 inputs over 320.0 ps
   vt_swap: slew round 1, 7 drivers faster, 0 kept back for hold
   vt_swap: slew round 2, 1 drivers faster, 0 kept back for hold
   vt_swap: after slew swap: setup 5.4 ps, hold -10.2 ps, 2 inputs over 320.0 ps
   vt_swap: hold round 1, 13 paths under 2.0 ps, 18 cells slower, 0 kept back for setup, hold or slew
   vt_swap: hold round 2, 1 paths under 2.0 ps and no cell on them to slow
   vt_swap: after hold swap: setup 5.4 ps, hold -1.0 ps, 2 inputs over 320.0 ps
   vt_swap: capture clock round 1, 1 leaf buffers faster, 0 kept back
   vt_swap: after capture clock swap: setup 5.4 ps, hold 2.0 ps, 2 inputs over 320.0 ps

On ``u_index/odd_q[177]`` to ``data_mask[14]`` the launching register went
from LVT to RVT (42.6 ps clock to QN at FF, 34.4 ps before), which left
-1.0 ps with the delay cell already at RVT; the capture leaf buffer at SLVT
took the rest. The two inputs left over the limit are ``wire43813/A``
(323.8 ps) and ``u_channels/u_completion/_1326_/A`` (321.6 ps), at the far
ends of long wires: the first is driven by ``load_slew43814``, already
moved to SLVT (BUFx16f), the second by a completion register's QN, and
registers keep their flavour in this direction, so that no shift path
gets faster (that net also feeds a delay cell on a hold path).

The final report stage ran again on R29's routed database with the swap
in it (variant ``eco_close4``, ``do-6_final.sdc do-6_report do-gds``, 4
threads, 20 minutes), the same figures as the trial, and a GDS streamed
again: run R29b. ``signoff run ... --out build/signoff/vlsu_r29b`` at
commit 56381d4 passed 26 checks; slack failed only on its stale pending
row, and electrical and ir stayed open::

   SIGNOFF FAIL vlsu (not signed off): 26 passed; failed: slack; open: ir, electrical
   pass setup/func/SS +0.007515 ns, u_spine/command[6] QN to g_tile[4].u_tile/cmd[6]
   pass hold/func/SS +0.002454 ns, u_dispatch/broadcast[11] QN to u_spine/command[11] D
   pass hold/func/TT +0.008021 ns
   pass hold/func/FF +0.000959 ns, ch_rsp_valid[4] to g_port[4] response_valid D
   fail pending/* nothing fails under the pending row vlsu:slack: remove the row
   fail slew/func/SS 2 pins over; worst wire43813/A 0.3238 ns, u_channels/u_completion/_1326_/A 0.3216 ns
   fail slew/func/TT 1 pins over; worst wire43813/A 0.3219 ns
   fail slew/func/FF 1 pins over; worst wire43813/A 0.3232 ns

Every setup and hold item of both modes at all three corners passes. The
vlsu:slack row is removed from signoff/pending.

A probe on R29b's database (one swap at a time, each read on the same
extraction) found that the completion register ``cp_tag[70]`` at SLVT
brings ``_1326_/A`` from 321.6 to 281.2 ps with hold unchanged (+2.0 ps),
while nothing mends ``wire43813/A``: the driver upstream of
``load_slew43814`` at SLVT leaves it at 323.8 ps, and either of the net's
two loads at SLVT raises it to 326.2 or 326.4 ps. The slew swap now may
make a register faster as well, kept only if hold through it and its own
hold and setup times keep their floors.


R29c: the final report with registers among the slew swap's drivers
--------------------------------------------------------------------

The final report stage ran once more on R29's routed database (commit
b710765), as R29b, with the register allowed among the slew swap's
drivers::

   vt_swap: before slew and hold: setup 5.4 ps, hold -10.2 ps, 22 inputs over 320.0 ps
   vt_swap: slew round 1, 8 drivers faster, 0 kept back for hold or setup
   vt_swap: slew round 2, 1 drivers faster, 0 kept back for hold or setup
   vt_swap: after slew swap: setup 5.4 ps, hold -10.2 ps, 1 inputs over 320.0 ps
   vt_swap: hold round 1, 13 paths under 2.0 ps, 18 cells slower, 0 kept back for setup, hold or slew
   vt_swap: hold round 2, 1 paths under 2.0 ps and no cell on them to slow
   vt_swap: after hold swap: setup 5.4 ps, hold -1.0 ps, 1 inputs over 320.0 ps
   vt_swap: capture clock round 1, 1 leaf buffers faster, 0 kept back
   vt_swap: after capture clock swap: setup 5.4 ps, hold 2.0 ps, 1 inputs over 320.0 ps

R29c is the top's final (``make top`` ends with ``top-eco-close4``, whose
final report runs these swaps). ``signoff run signoff/vlsu.toml -j 9
--record --out build/signoff/vlsu_r29c`` at commit 4f82abc (excerpt
``runs/excerpts/vlsu_r29c_signoff.txt``)::

   SIGNOFF OPEN vlsu (not signed off): 27 passed; open: ir, electrical
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   pass setup/func/SS +0.007515 ns; TT +0.131 ns; FF +0.191 ns
   pass hold/func/SS +0.002454 ns; TT +0.008021 ns; FF +0.000959 ns
   pass output_setup/func/SS +0.004587 ns; output_hold/func/FF +0.021059 ns
   fail slew/func/SS 1 pins over; worst wire43813/A 0.3238 ns (at most 0.32)
   fail slew/func/TT 1 pins over; worst wire43813/A 0.3219 ns
   fail slew/func/FF 1 pins over; worst wire43813/A 0.3232 ns
   fail drop/VDD 8.4487 % (at most 1.6); drop/VSS 7.5396 %

Shift mode passes as well (setup +888 ps at SS, hold as in func). drc,
lvs, routing (0 violations, 0 of 79,036 nets open), equiv, rtl, gatesim,
mutants, coverage, bench, power (185.2 mW) and the port-register clocks
(47.6 ps at SS against 55.6) pass.

The project's own checks on R29c::

   scripts/vt_share.py          SLVT 17.9% of 76,421 cells (at most 28%): pass
   scripts/check_floorplan.py   utilization 16.9% of the rows, chains and floorplan: pass
   scripts/clock_report.tcl     SS: port registers up to 47.6 ps from the mean (55.6): pass
                                FF: 30.2 ps: pass
   scripts/scan_shift.py        all eight chains pass (2 runs at once)
   scripts/flat_timing.py       inside the tiles -9.2 ps setup at SS (one endpoint,
                                g_tile[4] command_base[17]), +5.5 ps hold at FF; the top's
                                own -51.4 ps setup at SS and -12.4 ps hold at FF; gap of the
                                mean clock arrivals -56.4 ps at SS, the input paths moved
                                by it +5.0 ps
   scripts/ir_map.py            9.844% VDD, 8.490% VSS as sign-off counts the memories;
                                2.000% (14.000 mV, judged over) and 1.700% at their stated
                                power (limit 2.0%), as on R28

The flat miss inside ``g_tile[4]`` is new (R28 +4.6 ps inside the tiles)
and is a whole register-to-register path, with no port budget in it::

   u_spine/command[17] CLK 652.8 ps, QN 720.5 ps
   top repeaters and one delay cell (hold38731)          to 1430.4 ps
   g_tile[4] hold2235 (HB4xp67, its input at the pin)     1641.2 ps
   g_tile[4] input145, hold2236                           1778.1 ps (arrival)
   g_tile[4] command_base[17] CLK 1810.9 ps, required     1768.9 ps: -9.2 ps

The same run with sign-off's netlist and SPEF in place of the flow's
(``--netlist``, ``--spef``; build/flat_timing/vlsu_r29c_signoff_views)
reads the same -9.2 ps. The flow, timing the tile by its view, reads
+46.4 ps at ``g_tile[4].u_tile/cmd[17]``: the pin is reached with 166 ps
of slew and the tile's clock pin with 147 ps at SS, and the view
(flow/tile/abstract.tcl, ``write_timing_model`` from an SDC without
``set_driving_cell``) gives the pin scalar constraints, setup 34.8 ps
(fall) and hold 41.4 ps (rise), that hold for an ideal input transition.
On the flat path the tile's delay from the pin to the register is about
303 ps and its clock latency from its clock pin about 232 ps, which with
the register's 19.9 ps make a setup value near 90 ps. The view's optimism
at slow input transitions is a weakness of every tile input; a view
written with the top's input transitions (``set_input_transition`` at
each corner) and the top timed again on it would show and repair it. That
needs the top's setup repair and a route, and was not run.

A probe view of the tile (slow corner only, written by flow/tile/abstract.tcl
into a build folder of its own from the functional SDC with
``set_input_transition 170`` on every input and 150 on ``clk``, the
slews that the top delivers at SS, in place of an ideal transition) gives
``cmd[17]`` setup values of 22.6 ps (rise) and 62.4 ps (fall) against the
hand-off view's -9.2 and 34.8 ps, and hold values of 9.4 and -25.5 ps
against 41.4 and 2.2 ps. R29c timed in the flow with that view (its own
extraction, no change to the database) reads -24.3 ps setup at SS and
-42.3 ps TNS over three endpoints, all inputs of ``g_tile[4]`` from the
spine (``cmd[6]`` -24.3 ps, ``cmd[24]`` -9.2 ps, ``cmd[83]`` -8.8 ps),
and +18.9 ps at ``cmd[17]`` (+46.4 ps with the hand-off view), where the
flat run reads -9.2 ps. One transition for every pin is too harsh for
some pins and too mild for others, so neither view matches the flat
paths pin by pin; both show that the tile's inputs from the spine at
``g_tile[4]`` are where the hand-off view is optimistic. The probe view
was not used by the flow or by sign-off.
