Tile on the mended window (R25 to R26b)
=======================================

Both runs take the flow and rows of R24c (``runs/tile_r24_core.rst``)
unchanged, from an empty tile folder, on the window whose second pick
passes over a channel only when that channel requested in the previous
cycle has refused the tile's last answered request there.

R25: marks per channel, two age networks
----------------------------------------

R25 ran the window of commit ``7a864af``, which kept the second pick's two
age networks (the oldest lead off the passed-over channels, and the oldest
lead of all) and chose between them at the end. Synthesis gave 2,682.7 um2
against R24c's 2,655.8, and global route ended at::

   repair_timing ... final | ... |    0.025 |        0.0 |        0.0 |      0 | u_window.req\[97\]$_DFF_P_/D
   Design area 3298 um^2 59% utilization.

3,298 um2 of the 5,566.5 um2 core is 59.2%, over the floorplan check's
59%. R25 was stopped in its detailed route.

R25b: one age network
---------------------

Commit ``96f83ed`` selects the second pick's candidates first and runs one
age network on them, which gives the same pick. Synthesis came back to
2,655.9 um2, but the selection sits in front of the network on the path to
the request registers, and the repairs took the area back::

   stage                 R24c        R25         R25b
   synthesis um2         2,655.8     2,682.7     2,655.9
   placed um2            2,970       2,994       2,988
   after the tree um2    3,105       3,129       3,126
   global route um2      3,278.6     3,298       3,296

The route of R25b ended with no violation, and the final report's
threshold swap left setup +8.4 ps at SS and hold +5.3 ps at FF. The
sign-off command's whole run on it (``signoff run signoff/vlsu_tile.toml -j 4
--record``) ended ``SIGNOFF PASS vlsu_tile: 27 passed``, with 3,270.7 um2
of cells, 4.277 mW in the gather workload and 18,337 cells at synthesis.
Of the project's checks (``make tile-checks``) every one passed but the
routed floorplan check::

   check_floorplan: FAIL utilization 59.2% is outside 57 to 59%

3,296 um2 of cells and taps over the 5,566.5 um2 core. Flat timing
(function SS setup +8.4 ps, FF hold +5.3 ps; shift SS +914.4 ps) and the
IR map at 1.25 times (VDD 0.197%, VSS 0.207%) passed. R25b's build folder
did not survive the session, so no excerpt of its logs is kept; its
figures above were read off its logs while it stood.

R26: the refusal marks written out
----------------------------------

Icarus could not compile the loop over the two grant slots that sets the
refusal marks (an lvalue part select indexed by the loop variable), so the
four-state reset check failed in CI. Commit ``045cd08`` writes the two
slots out. A first form with a compare per channel synthesized to 2,687.0
um2 and was stopped at the tree; the form with constant indices gives
2,655.9 um2 again, and R26 (an empty build folder) placed exactly as R25b
(2,988 um2 placed, 3,126 um2 after the tree before hold repair).

Where the area goes
-------------------

R26's tree step put in 1,512 hold buffers (154.3 um2, 4.7% of the routed
tile), while R25b's repair on global-route parasitics, after the same tree
database, added about 10 um2 (3,286.5 to 3,296 um2). A
trace of each hold buffer to its load on R26's tree database::

   hold buffers: 1512
     SDFH/SI 1216
     BUF/A 291
     ...

and of every scan hop, by whether its two flops share a clock leaf net::

   links same leaf: 1049 (buffered 0); different leaf: 2527 (buffered 1214)

The chains were stitched after global placement, in strips by location,
so two thirds of the hops crossed between leaves, and half of those needed
a hold buffer at FF with the 10 ps margin; no hop inside one leaf did.
R26 was stopped in its global route.

R26b: chains stitched again by clock leaf
-----------------------------------------

After the tree, ahead of the hold repair, each chain is stitched again
(``scan_restitch_by_leaf`` in ``flow/common/scan_insert.tcl``, called from
``flow/tile/cts_repair.tcl``): the same flops and ends, the flops of one
leaf net in a row, the leaves in the order of their first flop on the old
chain. R26b starts from R26's placement::

   scan: chain scan_in[0] to scan_out[0] stitched again by clock leaf, 1660 flops on 209 leaves
   scan: chain scan_in[1] to scan_out[1] stitched again by clock leaf, 1660 flops on 178 leaves
   scan: chain scan_in[2] to scan_out[2] stitched again by clock leaf, 259 flops on 24 leaves
   [INFO RSZ-0046] Found 423 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 424 hold buffers.

=================================  ==============  ==============
after the tree's repair            R26             R26b
=================================  ==============  ==============
hold buffers                       1,512           424
cells and taps, um2                3,286.5         3,174.9
setup at SS (placement RC)         -0.2 ps         -0.7 ps
hold (placement RC)                +9.6 ps         +10.1 ps
=================================  ==============  ==============

Global route's repair took 72 minutes, several hundred of its iterations
at -10.0 ps on one clock gate's test-enable pin
(``u_commands.g_slot[0].u_gate.u_icg/SE``; the path was not traced); it ended
at +0.2 ps setup, 20 hold buffers more, and::

   Design area 3182 um^2 57% utilization.

Detailed routing (8 threads) ended with no violation, and the final
report's threshold swap moved setup from -13.9 to +5.5 ps, with hold at
+8.9 ps. The project's checks on the routed tile (``make tile-checks``,
``make flat-timing-tile``, ``make ir-map-tile``) passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization (``check_floorplan.py --routed``)
     - 57.2% (3,182 of 5,566.5 um2) against 57% to 59%
   * - SLVT share
     - 12.9% of 19,929 cells (LVT 30.2%, RVT 57.0%)
   * - scan chains
     - 1,660, 1,660 and 259 flops; every chain shifts
   * - clock, slow corner
     - 3,320 registers, insertion 216.7 to 261.8 ps (mean 240.2), skew
       45.1 ps; port registers at most 21.6 ps from the mean (22.1 ps at
       the fast corner), limit 55.6 ps
   * - flat timing
     - function SS setup +5.5 ps, hold +28.0 ps; FF setup +146.8 ps, hold
       +8.9 ps; shift SS +873.2 ps, FF +998.4 ps
   * - IR map at 1.25 times
     - VDD 1.380 mV (0.197%), VSS 1.422 mV (0.203%) against 0.5%

``signoff run signoff/vlsu_tile.toml -j 6 --record`` on R26b ended
``SIGNOFF PASS vlsu_tile: 27 passed`` (excerpt
``runs/excerpts/vlsu_tile_r26b_signoff.txt``): setup +5.5 ps at SS (TT
+189.5, FF +237.8 ps), hold +28.0, +17.0 and +8.9 ps at SS, TT and FF,
4.289 mW in the gather workload, drop 0.162% at the workload, 3,156.1 um2
of cells as the command counts them and 18,337 cells at synthesis.
