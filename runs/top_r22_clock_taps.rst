Top: clock taps by quarter of the die (R22)
===========================================

R22 restarts R21's placement at the clock tree. Clock tree and global route
ran at 3 threads, detailed routing at 12. Timing figures before sign-off are
the flow's own, at the slow corner for setup, with placement or global-route
parasitics.

Cause
-----

R21's port registers at the east end were clocked up to 159.5 ps after the
mean of all registers at SS (``scripts/clock_report.tcl`` on the global-route
database). Tracing the clock path of the late leaves showed why::

   clkbuf_leaf_247_clk_regs  x 655.8  arrival 750 ps   (east end)
   wire33193                 x 536.3           685
   wire33194                 x 433.9           632
   max_length33195           x 320.6           580
   clkbuf_5_5_0_clk_regs     x 319.7           546   (level 5 of the tree)
   clkbuf_3_1_0_clk_regs     x 271.4           472
   clkbuf_1_0_1_clk_regs     x 269.8           362
   clkbuf_0_clk_regs         x 350.8           290   (root of the register tree)

The builder's register tree for ``clk`` split its 3,212 register sinks (258
clusters) into sub-regions of equal count at each level (``Sinks per
sub-region: 129`` at level 1), while the registers are spread unevenly along
the die (2,680 in the west head's first 120 um, fewer than 200 between 120
and 280 um). Clusters at the east end were then matched to branches near the
die's middle, and the 300 um wires to them were buffered by the clock-net
repair after balancing (``Found 37 long wires``), outside the balance.

Trials on the clock tree alone
------------------------------

Each trial ran the flow's clock tree step on R21's placement, with the memory
clock buffers, and the clock report without repair. The trial script was not
kept; only the chosen structure is in the flow, and R22 reproduces its
figures by make. Port-register figure is the farthest port register from the
mean of all registers at SS::

   trial                                   all registers skew   farthest port register
   R21 settings                            231.7 ps             159.5 ps
   without obstruction avoidance           226.0 ps             153.8 ps
   3 taps                                  254.8 ps              61.5 ps
   4 taps                                  139.2 ps              51.7 ps
   4 taps, with level balancing            139.2 ps              51.7 ps
   5 taps                                  212.6 ps              54.8 ps
   6 taps                                  185.9 ps             113.9 ps

Four taps, one at the centre of each quarter of the die's length in the
middle of the spine, gave the lowest skew. With three the west quarter's
dense head and the sparse stretch after it share a tap; with five and six
the taps' subtrees differ more in size and the builder balanced them less
well. In the four-tap tree the taps' inputs arrive at 234, 273, 414 and 257
ps, and the builder has evened out their subtrees: mean register arrival
684, 720, 753 and 697 ps.

Fix
---

``flow/top/cts_prepare.tcl`` now places four ``BUFx12`` clock taps and moves
every sink of ``clk`` other than the tiles onto the tap of its quarter (3,338
sinks). ``scripts/clock_report.tcl`` now holds each clock to 5% of its
period, the sign-off's bar for port registers, instead of a fixed 30 ps
(R21 still fails it at 159.5 ps against 55.6 ps).

Results
-------

::

                                  R21                    R22
   after the tree, before repair  -237.1 ps, TNS -1908   -77.3 ps, TNS -1446
                                  hold -232.6 ps         hold -122.5 ps
   after the tree's repair        -0.6 ps, hold -59.2    +0.7 ps, hold -15.3
   global route overflow          0                      0
   after global-route repair      -33.5 ps, TNS -301.6   +0.8 ps, TNS 0
                                  hold -57.7 ps          hold +9.9 ps
   hold buffers                   366                    823
   port registers, SS             159.5 ps from mean     51.7 ps (limit 55.6)
   port registers, FF             124.7 ps               37.6 ps (limit 55.6)

The hold miss of R21 on port 15's response-tag inputs was the late clock of
those registers and is gone. The margin of the port registers at SS is
small (3.9 ps), and the figure is with placement parasitics. The port
registers sit early against the mean: the spine's middle quarter, with
no port registers, is the latest (mean 753 ps).

R21's detailed route was restarted from its global-route database at the
start of the session and reproduced its earlier passes exactly (56,777 and
18,471 violations); it was stopped in its third pass once R22's global route
had met timing, since R22 replaces it.

Detailed route
--------------

R22's detailed route (12 threads) ran eleven passes and was stopped in its
twelfth, to leave the session time for CI, without a routed database::

   pass        0       1       2      3      4      5      6      7      8      9     10
   R21    56,777  18,471  15,833      (stopped)
   R22    66,039  22,249  19,220  5,717  4,290  3,748  3,287  2,722  2,555  2,323  2,032

The first pass took 27 minutes, the later ones 8 to 30. After pass 5 the
router's report (``5_route_drc.rpt-5.rpt``, 3,748 markers) put 3,300 of them
in the two index-buffer channels of the west head, between each pair of
``fakeram7_64x256`` (x 36 to 53 um, 2,088 in one 10 um square at x 40, y 30),
and about 430 over the channel arbiters in the spine's middle (x 420 to 430,
y 80 to 110). Kinds: end-of-line keep-out 1,681, shorts 1,003, end-of-line
spacing 381, metal spacing 372, cut spacing 295. After pass 10
(``5_route_drc.rpt-10.rpt``) 2,000 of the 2,032 markers were in the index
channels and 32 over the arbiters: the rest of the die had routed.

The cell area in 10 um squares of R22's global-route database reads 97%,
97%, 93% and 86% in those channels, against 50 to 63% at the densest places
elsewhere. The channels hold the index entries' flops beside the memories'
pin edges, and R22's hold repair added 1,085 ``HB`` delay cells there
(R21: 829), on the entries' paths into the memories' write data, address and
enables. Every memory input has a 50 ps hold check in its Liberty view, and
the tree clocks each memory one buffer after its registers.

A trial of reordering the top's scan chains by clock leaf after the tree
(hold endpoints after the tree 5,270 to 4,679, hold cells 220 to 210) was
not kept, since the hold cells are not on the shift paths.

Memories clocked ahead (for the next run)
-----------------------------------------

``flow/top/memory_clock_skew.tcl`` (after the tree, ahead of its repair)
moves each memory clock buffer's input up the tree to the node about 80 ps
earlier. The read side keeps its hold, since the memories' clock to output is
218 ps. On R22's placement (variant m1, clock tree and global route at 3
threads)::

                                     R22             m1
   memory clocks at SS               668 to 733 ps   570 to 654 ps
   hold endpoints after the tree     5,270           4,558
   delay cells in index channels     1,085           360
   after global-route repair         +0.8 / +9.9     +0.1 / +9.6 ps (setup / hold)
   overflow                          0               0
   densest 10 um squares             97, 97, 93, 86% 96, 86, 84, 77%

Two squares of the channels stay above 85%, so the next run also needs more
room there (a wider index channel, or the entries' flops let out into the
west head's spine part). m1 was not routed.

R22's global-route database is drawn in ``doc/images/vlsu_r22_grt.png``
(``scripts/top_picture.tcl``): the two wedges of cells between each pair of
index buffers at the west end are the channels named above.

Index channels left out of the west-head region (for the next run)
------------------------------------------------------------------

``flow/top/port_regions.tcl`` now leaves the channel of each index-buffer
pair out of the west-head region, so the index entries are placed between
the pairs. Variant w1 ran from R22's floorplan through global route with
this change and the memory clocks above (placement at 6 threads, tree at 6,
global route at 12)::

                                       R22                  w1
   densest 10 um square, placed        86%                  61%
   densest square, global route        97%                  77%
   delay cells in index channels       1,085                26
   placed, before repair               -90.6 ps, TNS -1685  -113.6 ps, TNS -6799
   after the tree's repair             +0.7 / -15.3 ps      -4.0 / -16.3 ps
   after global-route repair           +0.8 / +9.9 ps       -0.6 / +10.0 ps (setup / hold)
   hold cells                          823                  772
   overflow                            0                    0

The entries now sit farther from the memories' pin edges, which costs setup
before repair; after the global-route repair one endpoint is 0.6 ps short.
w1 was not routed.
