Top: the tile's hand-off views, the closing ECO's fourth round (R30) and placement repair (R31)
===============================================================================================

Why the tile's view was optimistic
----------------------------------

The flat timing of run R29c (``scripts/flat_timing.py``) read -9.2 ps setup
at SS on one register path from the spine into ``g_tile[4]``
(``u_spine/command[17]`` to ``command_base[17]``), which the flow and
sign-off at the top passed by +46.4 ps with the tile as its timing view
(``runs/top_r26_close.rst``). The view is written by ``write_timing_model``
(``flow/tile/abstract.tcl``), one session a corner, from the tile's
functional SDC without its driving cell. Two things in it differ from the
flat path; both were measured in a session on the routed tile with one
input (``cmd[17]``, fall) and the tile's clock:

.. list-table::
   :header-rows: 1

   * - setup value of cmd[17] (fall) at SS
     - ps
   * - hand-off view (ideal transitions, no derates)
     - 34.8
   * - input at 170 ps, clock pin at 150 ps, no derates (``write_timing_model``)
     - 62.4
   * - the same measured from the worst setup slack, no derates
     - 62.4
   * - the same with the mode's 5% derates
     - 89.2
   * - flat path of R29c (303 ps to the register, 232 ps of clock, 19.9 ps setup)
     - about 90

- The view gives each input one setup and one hold value, valid for an
  ideal transition at the input and at the clock pin. The top drives
  ``cmd[17]`` with 166 ps of slew and the clock pin with 147 ps at SS.
  A slower input lengthens the tile's input delay cells; a slower clock
  pin delays the tile's own clock.
- ``write_timing_model`` leaves out the timing derates of the mode (the
  values above are the same with the ``set_timing_derate`` lines removed
  from the SDC, and with the clock uncertainty set to 0). At the top the
  tile's clock-to-output arcs are derated like any cell's, but its setup
  and hold values are not, although the paths behind them lie inside the
  tile. That leaves out 5% of the tile's input path and 5% of its clock
  latency, 27 ps at this input.

The hold values err the same way for the derates (9.4 ps without, 34.0 ps
with them at the same transitions), so the view was also optimistic for
hold at the tile's inputs.

The hand-off view with tables
-----------------------------

``flow/tile/abstract.tcl`` now also writes, in each corner's session,
``write_timing_model``'s view at every pair of a clock-pin transition (0,
40, 80, 120, 160, 200 and 260 ps) and a data-input transition (0, 40, 80,
120, 160, 200, 260 and 330 ps), 56 views a corner, and measures every
input's setup and hold at the same pairs: with the input at time 0 of its
clock, the clock's source latency and uncertainty at 0, the worst setup
slack from the input is the period less the setup value, and the worst
hold slack is the hold value negated. It measures them once with the
mode's derates and once without. ``scripts/tile_view_tables.py`` writes
the hand-off view ``abstract/tables/vlsu_tile_CORNER.lib`` from them:

- setup and hold of each input as tables over the clock pin's transition
  and the input's own, holding the values with the derates;
- clock-to-output of each output as tables over the clock pin's
  transition and the load (the data inputs' transition leaves them
  unchanged, which the script checks);
- the clock pins' insertion delays as tables over their transition.

It fails unless the views of the grid share every arc, every input with a
check has values and none without, and the values without the derates
equal ``write_timing_model``'s at every pair to within 0.5 ps. On the
routed tile (``make tile-abstract``, three sessions of about 100 s)::

   tile_view_tables: slow: underated values within 0.0019 ps of write_timing_model
   tile_view_tables: slow: 604 check arcs, 122 output arcs and 4 clock tree arcs ...;
                     the derates add up to 31.2 ps of setup and 31.3 ps of hold
   tile_view_tables: fast: underated values within 0.0019 ps ...; 23.0 ps of setup and 17.7 ps of hold
   tile_view_tables: typical: underated values within 0.0024 ps ...; 23.0 ps of setup and 23.0 ps of hold

The comparison was seen to fail on a bad input: with one value of the
measurement without derates raised by 1 ps (``cmd[17]``, setup fall, clock
120 ps, data 160 ps) the script stopped::

   tile_view_tables: cmd[17] setup fall at clock 120 ps, data 160 ps: measured
   64.674 ps without derates, write_timing_model 63.674 ps

The scalar views of ``abstract/`` are unchanged (the same bytes), and the
top's stages up to the closing ECO's third round (R29c) still read them, so
those runs rebuild as recorded. The fourth round (R30) and sign-off read the
tables (``TOP_TREE_VIEWS``; ``[[macro]] vlsu_tile`` in
``signoff/vlsu.toml``).

R29c timed on the tables
------------------------

R29c's final database with its own extraction, in the closing ECO's
diagnosis mode (``ECO_DRY=1``, variant ``close5_dry``)::

   eco: before: slow setup -7.2 ps, hold 2.5 ps
   eco: before: fast setup 164.2 ps, hold 1.9 ps

   u_spine/command[17] ... g_tile[4].u_tile/cmd[17]    arrival 1475.5 ps (slew 166.1 ps)
   g_tile[4].u_tile/clk                                1556.7 ps after uncertainty and CRPR
   library setup time                                  -88.4 ps
   slack                                               -7.2 ps

where the hand-off view of R29c read +46.4 ps at this pin and flat timing
-9.2 ps: the view and the flat path now agree within 2 ps. Hold at the
tiles' inputs did not bind (+2.5 ps at SS and +1.9 ps at FF, elsewhere).

Sign-off agrees. Its timing group on R29c's final database with the
tables (a scratch configuration, ``signoff/vlsu.toml`` with the database
and GDS of ``eco_close4``; ``--only timing -j 4``, commit f50247f; excerpt
``runs/excerpts/vlsu_r29c_tables_probe.txt``)::

   FAIL  slack        38 of 39 items passed
         fail setup/func/SS: -0.007198 ns (at least 0), u_spine/command[17]$_DFF_P_/QN to
         g_tile[4].u_tile/cmd[17]; 1 of 22455 endpoints miss, by 0.007198 ns in all
   FAIL  electrical   7 of 13 items passed (wire43813/A, as in R29c's whole sign-off)
   PASS  corners, clocks, constrained, exceptions, sdc, parasitics
   figures: setup_slack_ns=-0.007198 hold_slack_ns=0.000959

So R29c, signed off at +7.5 ps with the hand-off view, misses by 7.2 ps
at one endpoint with the view that follows the transitions and carries
the derates; every hold item still passes (+0.96 ps at FF).

The whole sign-off with the committed configuration (the tables in
``[[macro]] vlsu_tile``, R29c's database; ``signoff run signoff/vlsu.toml
-j 4 --record --out build/signoff/vlsu_r29c_tables`` at commit f838954,
72 minutes; excerpt ``runs/excerpts/vlsu_r29c_tables_signoff.txt``)::

   SIGNOFF OPEN vlsu (not signed off): 26 passed; open: ir, slack, electrical
   open setup/func/SS -0.007198 ns, u_spine/command[17] QN to g_tile[4].u_tile/cmd[17] (row vlsu:slack)
   open slew wire43813/A 0.3238 ns at SS (row vlsu:electrical); drop/VDD 8.4487 %, drop/VSS 7.5396 % (row vlsu:ir)
   PASS drc, lvs, routing, equiv, rtl, gatesim, mutants, coverage, bench, clocks, power (185.22 mW), ...
   figures: setup_slack_ns=-0.007198 hold_slack_ns=0.000959

R30: the closing ECO's fourth round
-----------------------------------

``make top-eco-close5`` runs ``flow/top/eco_close.tcl`` on R29c's final
database (``ECO_SOURCE_DB=6_final``, which holds its final report's
threshold swaps) with R29c's extraction, against the tables, at 5
threads, and with ``ECO_SLEW_BUFFERS=300``: repair_design judges a net
that it has not changed on the extracted parasitics as read, and left
``wire43813/A`` at 323.8 ps in a first try, so every cell input over
300 ps at any corner now gets a BUFx4f placed at its cell::

   eco: slew buffer eco_slew_1 at place32490/A, slew was 317.3 ps
   eco: slew buffer eco_slew_2 at u_channels/u_completion/fields[1134]$_DFF_P_/D, slew was 309.8 ps
   eco: slew buffer eco_slew_3 at eco_tile_74541401/A, slew was 318.0 ps
   eco: slew buffer eco_slew_4 at eco_tile_11940775/A, slew was 318.8 ps
   eco: slew buffer eco_slew_5 at wire43813/A, slew was 323.8 ps
   eco: after slew buffers: 0 cell inputs A over 320 ps, slowest 286.8 ps
   eco: after setup repair: slow setup 6.7 ps, hold 2.5 ps
   eco: after hold repair: slow setup 6.7 ps, hold 6.4 ps
   eco: after hold repair: fast setup 164.2 ps, hold 5.0 ps
   eco: 59 new or resized cells, 59 touched; 119 nets on them, 10875 with their neighbours'

The detailed route (``flow/top/eco_close_route.tcl``, every signal net
routed again, 14 threads) follows.

The route took 1 h 26 min at 14 threads, 0 violations after nine passes
(52,448, 11,133, 9,375, 466, 28, 7, 4, 4, 0). The final report, on the
flow's extraction with the tables::

   worst slack max -102.6, tns max -1429.4, worst slack min -1.5   (before its swaps)
   vt_swap: round 1, 99 cells on paths under 5.0 ps ...
   vt_swap: before slew and hold: setup -56.2 ps, hold -1.5 ps, 41 inputs over 320.0 ps
   vt_swap: after capture clock swap: setup -56.2 ps, hold 2.5 ps, 34 inputs over 320.0 ps

The reroute, not the repair, lost the setup: with R29's placement of the
same cells, about a hundred nets came out 30 to 127 um longer than in R29
(102 nets over 30 um longer, 46 of them over half as long again; 50 nets
over 30 um shorter; total wire 1,659,701 um against R29's 1,666,854 um,
counted from the two final DEFs). The worst path
(``g_requester[4].held[53]`` to ``u_channels/grant[15]``) runs through
``g_arbiter[3]``'s net ``_0444_``, an OR4x1 output routed 186.5 um
against R29's 81.1 um between the same two cells, with 335 ps of slew at
its driver and 129 ps of wire delay. Each round of the closing ECO routes
every signal net again, so each round draws its detours anew; R29's draw
left +5.4 ps, R30's -56.2 ps. R30 was not signed off.

R30b: a patch on R30 with every other wire kept
-----------------------------------------------

``make top-eco-patch`` (variant ``eco_patch``) runs the same repairs on
R30's final database and extraction against the same views, with
``ECO_PATCH=1``: only the nets on new, resized or moved cells lose their
wires and get fresh guides, and ``flow/top/eco_patch_route.tcl`` routes
them with every other net's wires kept::

   eco: before: slow setup -56.2 ps, hold 2.6 ps; fast hold 1.9 ps; 18 cell inputs A over 320 ps, slowest 377.1 ps
   eco: after repair_design: slow setup -11.4 ps; 13 cell inputs A over 320 ps, slowest 356.0 ps
   eco: 32 cell inputs over 300 ps got a buffer
   eco: after slew buffers: slow setup -11.4 ps; 0 cell inputs A over 320 ps, slowest 295.4 ps
   eco: after setup repair: slow setup 5.5 ps
   eco: after hold repair: slow setup 5.5 ps, hold 6.6 ps; fast hold 5.1 ps
   eco: 87 new or resized cells, 87 touched; 164 nets on them

The first try of the route stopped after pin access on a scan-enable pin
of a kept net (``DRT-1231``, ``u_command_queue/g_entry[2].stored[83]``
SE, net ``net43336``), as R23 and R26b had; that net loses its wires as
well (``ECO_PATCH_NETS``), and the second try went on.

The second try stopped in the router's second optimization pass on
another scan-enable pin of a kept net (``DRT-1231``,
``u_channels/u_staging/g_requester[5].held[6]`` SE), after its first pass
had left 3,869 violations and its second 1,391. The third try routes every
scan-enable net again with the patch as well
(``ECO_PATCH_SCAN_ENABLE=1``: 255 nets that reach an SE pin, 419 nets in
all), at 10 threads. Its pin access passed; its first pass left 9,046
violations, and 21 minutes into its second pass (4,311 violations at 70%,
31 GB) the kernel killed it for memory, when a whole sign-off run had been
started beside it. R30b was not run again in this stop, so it has no
routed database.

R31: placement-stage repair of the base placement
-------------------------------------------------

The trial-netlist target asks for placed timing at SS within 5% of the
period (-55 ps). The placement that R23 to R30 grew from (variant w1 of
R22, results ``base``) read -113.6 ps before any repair, and the routed
chain repairs only from the clock tree on (``make top-cts`` starts from
``3_place.odb``). The flow's own placement-stage repair
(``make top-place-repair``, ORFS step ``3_6_place_repair_timing``:
``repair_timing`` on placement parasitics, then legalization) was run on
that placement at 4 threads with the views the placement used (the tile's
scalar views without their clock tree arcs, ideal clocks; excerpt
``runs/excerpts/vlsu_r31_place_repair.txt``)::

   repair_timing -repair_tns 5: 298 endpoints with setup violations
        0* | ... | -113.551 | ... | 298 | u_channels/grant[7]$_DFF_P_/D
     final | 13 removed, 355 resized (270 threshold swaps), 22 inserted | +0.117 | ... | 0
   hold: 486 endpoints, -58.746 ps at g_tile[2].u_tile/idx_data[33]; 646 hold buffers; +0.002
   after legalization: setup worst slack -1.93 ps, TNS -6.5 ps; hold -0.05 ps

The placed top is therefore within the target once the flow's placement
stage has repaired it: -1.9 ps at SS, with 22 buffers, 355 resized cells
and 646 hold buffers, 0.1% of the area. The routed runs did not grow from
this database (the clock tree stage starts from the placement before it
and makes its own repair), so it measures the placement and the RTL's
paths, not the routed top.
