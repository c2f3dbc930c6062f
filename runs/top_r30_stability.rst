Route stability: R29 against R30
================================

R29 and R30 came from nearly the same placement and repairs, each with a
closing ECO that removed the wires of the changed cells' nets and of every
net within 4 um of them (about 11,000 nets) and routed those again around
the rest. R29 ended at +5.4 ps setup at SS and R30 at -56.2 ps. We compared
the two final DEFs net by net and global-routed R30's ECO database again
under several settings (global route only, no detailed route).

Between the two runs, 198 nets with the same pins came out at least 20 um
longer in R30, 7,605 um in all. None sits on a new, resized or moved cell,
so the neighbour rule alone put them in the reroute. Their detours were
already in the ECO's global-route guides (21,832 um in R29's, 29,667 um in
R30's), and the detailed router followed the guides.

=====  ======  ======  ======
layer  R29 um  R30 um  change
=====  ======  ======  ======
M2     3,370   7,383   +4,013
M3     1,613   6,703   +5,090
M4     6,375   8,026   +1,651
M5     1,326   3,282   +1,956
M6     9,205   3,859   -5,346
M7     36      276     +241
=====  ======  ======  ======

The nets lost M6 in the spine band and took M2 through M3 and M5 doglegs.
Thirteen of them left the band up the gaps beside tiles 2 and 5 and ran
about 109 um along the tile's far edge, in the strip that the tile's
abstract leaves between its obstruction and its outline. Three went
negative, all in ``u_channels/g_arbiter[3]``: ``_0444_`` (the worst path,
+67.2 to -56.2 ps, sink slew 240 to 558 ps), ``_0214_`` and ``net23877``.

.. image:: ../doc/images/top_r30_detours.png
   :width: 100%

The cause is the global route of part of the design around kept wires. The
kept wires of R29 fill 43 to 45% of the M6 tracks and 48 to 50% of the M4
tracks over x 396 to 436 um in the band, and the flow's layer adjustment of
0.15 is then taken off what is left, so the router counts M6 and M4 as full
there. Every route ended with zero overflow, so the router reported none of
it.

=================================================  ===================  ====================
global route of R30's ECO database                 guides, 198 nets um  nets 20 um over R29
=================================================  ===================  ====================
as run                                             29,667               185
again, 0.15 (as the flow)                          26,255 to 26,555     94 to 122
again, 0.15, ``-critical_nets_percentage 10``      26,255               122
again, 0.05                                        24,462               64
again, 0.15 on M2 to M5, 0 on M6 and M7            23,155               29
again, 0 on M2 to M7                               21,845 to 21,917     10 to 11
whole design, every wire removed, 0.15             21,848               8
R29 with only these nets' wires removed, 0.15 / 0  22,906 / 21,008      23 / 4
=================================================  ===================  ====================

The fix is in the flow: the global route of a partial reroute
(``flow/top/eco_close.tcl``, ``flow/top/eco_patch_route.tcl``) runs with
no layer adjustment, since the kept wires already count their tracks, and
the post-route ECO reroutes only the nets on changed cells. The whole
design's route keeps 0.15. This OpenROAD's ``create_ndr`` has no layer
range, so the spine nets could not be held to M6 by rule. The effect on
wire length and slack after a detailed route has not been measured here;
the next routed run's ECO is the check.
