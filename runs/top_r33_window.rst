Top on the window and arbiter change (R33a to R33f)
===================================================

The top was built again from synthesis by ``make top`` on the tile of
the window's hold-back (runs R21 and R21b, ``runs/tile_r20_window.rst``),
with the arbiter that round-robins over tiles and keeps a waiting tile's
turn (plan, section Channel arbiters, credits and tags). The floorplan,
flow and thread counts are those of R32.

Placement
---------

R33a (commit ``8a6af9b``, on R21's first tile) placed with its setup repair
to -21.7 ps at SS, against R32's -0.8 ps, on paths from a tile's request
through an arbiter to the grant registers::

   g_tile[0].u_tile/req[50] (vlsu_tile)            424.4  (tile's clock to output)
   place36068 .. place36066 (three buffers)        609.0
   u_channels/g_arbiter[7].u_arbiter (10 cells)    961.2
   u_channels/_1284_ .. _1288_ (OR over channels) 1058.2
   u_channels/grant[13]$_DFF_P_/D                  -21.7   slack (VIOLATED)

The round robin over tiles puts an OR of a tile's two candidates ahead of
its prefix and an AND with the candidate behind it. R33b (commit
``b527dcc``) ran the round robin over the sixteen requesters with each
tile's pointer and hold bit on both, which chooses the same tile without
those two levels, but it placed worse: -404.0 ps before the repair, against
-269.9 ps, and the repair stalled near -250 ps (-245.3 to -260.7 ps over
its last 150 moves). It was stopped, and the arbiter of R33a came back
(commit ``78d9db6``). R33a had been stopped too, since R21's tile then
changed its slew ECO (R21b).

R33c, R33a's arbiter on R21b, placed at -308.2 ps and repaired to -140.3
ps, on the loop from a ``winner_valid`` register through the tag free
list's look-ahead and the channel's open term into the candidates, the
round robin and the grant registers::

   u_channels/g_arbiter[15].u_arbiter/winner_valid$_DFF_P_/QN   123.8
   u_channels/g_arbiter[15].u_tags/_500_ .. _507_              420.6
   u_channels/g_arbiter[15].u_arbiter/_1406_ (AND3, candidates) 530.7
   place26691 (BUFx10), place26690 (BUFx2, 12 loads)           696.2
   ... round robin (6 cells) .. _2126_ (AO32)                  989.9
   u_channels/_1320_, _1323_ (OR over channels)               1163.0
   u_channels/grant[6]$_DFF_P_/D                               -140.3   slack (VIOLATED)

R33d (commit ``e42fdbf``) runs the round robin on the bank check alone and
gates its result with the open term, which takes the loop out of the round
robin. It placed at -498.1 ps before the repair, with a new worst path: from
``u_ring/load_busy[2]``, whose nets now reach the eight tiles as well as the
sixteen arbiters, through five placement buffers (500 ps) to an arbiter's
busy-time decode. The tiles read the timings from a register copy of their
own since commit ``7403716``; R33e is that build. It placed at -515.6 ps,
its worst path again from ``u_ring/load_busy[1]``, now through seven
placement and wire buffers (457 ps) to the far arbiter's busy-time select.
Each arbiter keeps a copy of the timings beside its timers since commit
``81d7501``, and R33f is that build.

=================================  =========  =========  =========  =========  =========  =========  =========
placed top, SS, ideal clocks       R32        R33a       R33b       R33c       R33d       R33e       R33f
=================================  =========  =========  =========  =========  =========  =========  =========
detailed placement, ps             -110.3     -269.9     -404.0     -308.2     -498.1     -515.6     -369.1
after the setup repair, ps         -0.8       -21.7      stopped    -140.3     stopped    stopped    -157.5
=================================  =========  =========  =========  =========  =========  =========  =========

The placed results swing by more than the logic that changed between the
runs, so they read the arbiter's loop through the placement of its
registers and of the timing registers as much as through its depth. The
design review's row C4 stays open until R33f's routed timing is known.

R33f
----

With the timing copies in place, R33f's worst placed path is again the
request path of R33a, from a tile's request through the channel decode and
an arbiter to the grant registers (447.4 ps of the tile's clock to output,
then 210 ps of placement buffers to the channel decode)::

   g_tile[0].u_tile/req[51] (vlsu_tile)                 447.4
   place36111 .. place36109, u_channels/_1139_ (AND3)   770.4
   u_channels/g_arbiter[7].u_arbiter (9 cells)         1136.5
   wire36560, wire36559, place23709                    1255.7
   u_channels/_1284_ .. _1288_ (OR over channels)      1423.1
   u_channels/grant[13]$_DFF_P_/D                      -369.1   slack (VIOLATED)

Its placement repair ended at -157.5 ps (TNS -22,231.7 ps), against R33a's
-21.7 ps on the same kind of path. After the tree the repair began at
-199.7 ps setup and -109.9 ps hold and ended at -98.6 ps setup (TNS
-4,080.6 ps) and -17.4 ps hold, in 33 minutes; R33a, stopped at the same
step, had gone from -69.0 to +0.3 ps, and R32 ended it at +0.5 ps setup and
-18.0 ps hold. The run goes on into global route as ``make top`` does. The grant path
crosses from a tile's request pin over the spine twice (to its arbiter and
back from the OR over channels to the grant registers), which the placement
of the grant registers and of the channel decode decides as much as the
arbiter's depth.

Global route ended with no overflow (30.8% of the resources used), and its
repair began at -223.6 ps setup (TNS -61,190 ps on 2,260 endpoints). It
stood near -145 ps after 1,280 iterations when the session's end stopped
it. After the tree, the worst paths had come from two places::

   held[51] (staging, clock 826.3 ps) -> winner's bank select -> grant[10]   -123.2 ps
   g_tile[*].u_tile/req[*] -> channel decode -> arbiter -> grant[10]          -100.1 ps

The staging registers sit behind the requesters' clock gates and were
clocked 142 ps after the grant registers (684 ps), and the bank of last
cycle's winner came from them through a select over sixteen requesters.
The paths on from the grant registers reached the tiles with +364 ps.
R34 takes both up (record: Top arbiter registers and useful skew).
