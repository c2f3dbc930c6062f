Run records
===========

These are the implementation runs of ``vlsu_tile`` and ``vlsu`` in run order,
each level numbered on its own. Timing is setup at the slow corner and hold at
the worst corner the run reported. Every top timing figure is an estimate,
since it passes through tile views (the placeholder tile up to R10) and SRAM
views for the typical corner only. An empty cell means the run did not
measure that figure.

.. list-table::
   :header-rows: 1
   :widths: 5 8 20 10 10 8 9 12 12 14

   * - level
     - run
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area um2
     - utilization or cells
   * - tile
     - R0
     - stand-in body, floorplan check failed
     -
     -
     -
     -
     -
     -
     - 68.5% (check failed), 1,813 flops
   * - tile
     - R1
     - synthesis, floorplan repair
     - -677
     -
     -
     -
     -
     - 2,380.6 (synthesis)
     - 17,855 cells
   * - tile
     - R2
     - global placement
     - -63.86
     - -2,910.67
     -
     -
     -
     - 3,058.55 (placed)
     - 18,785 cells
   * - tile
     - LANES sweep
     - synthesis, RTL still changing
     -
     -
     -
     -
     -
     - 2,498.1 / 2,500.8 / 2,156.6
     - 18,785 / 18,836 / 15,859 cells (LANES 4 / 3 / 2)
   * - tile
     - R3
     - placement, pin check failed (204 faults)
     -
     -
     -
     -
     -
     - 2,591.6 (synthesis)
     - 19,514 cells
   * - tile
     - R4
     - placement
     - +61.3
     - 0
     - -0.4 (before the tree)
     -
     -
     - 2,474.2 (synthesis)
     - 49.6%, 17,284 cells
   * - tile
     - R5
     - global placement, scratch, two settings
     - +89.7 / -264.8
     - 0 / -6,264
     -
     -
     -
     - 2,530.5 / 2,521.1
     - 17,517 / 17,925 cells (ours / stock)
   * - tile
     - R6
     - placement, abstract
     - +65.4
     - 0
     -
     -
     -
     - 2,497.0 (synthesis)
     - 50.0%, 17,433 cells
   * - tile
     - R7
     - static drop estimate, scratch
     -
     -
     -
     -
     -
     -
     -
   * - tile
     - R8
     - placement, early sign-off PARTIAL
     - +65.4
     - 0
     -
     -
     -
     - 2,497.0 (synthesis)
     - 50.0%, 17,433 cells
   * - tile
     - R9
     - synthesis, LANES on one RTL
     -
     -
     -
     -
     -
     - 2,497.0 / 2,504.7 / 2,126.9
     - 17,433 / 17,685 / 14,301 cells (LANES 4 / 3 / 2)
   * - tile
     - R10
     - final placement
     - +65.4
     -
     -
     -
     -
     -
     -
   * - tile
     - R11
     - clock tree, hold repair failed (RSZ-0060)
     - +3.0
     - 0
     - -5.4
     -
     -
     - +9.5% from repair
     -
   * - tile
     - R12
     - clock tree
     - +6.6
     - 0
     - +9.8
     -
     -
     - +5.7% from repair
     -
   * - tile
     - R13
     - global route
     - +2.7
     - 0
     - +10.0
     - 0
     -
     - 3,103.7
     - 55.4%
   * - tile
     - R14
     - detailed route, final report
     - -6.0
     - -32.4
     - +5.9
     -
     - 0 (router)
     - 3,103.7
     - 55.4%
   * - tile
     - R15
     - sign-off FAIL
     - -6.0
     - -32.4
     -
     -
     -
     -
     -
   * - tile
     - R16
     - threshold swap, final report
     - +10.6
     - 0
     - +5.9
     -
     -
     -
     - SLVT 9.2%
   * - tile
     - R17
     - sign-off PARTIAL (five groups)
     - +10.6
     - 0
     - +8.0
     -
     - 0 (router), 21,299 stock-rule markers not judged
     -
     -
   * - tile
     - R18
     - sign-off OPEN (record only)
     -
     -
     -
     -
     -
     -
     -
   * - tile
     - recorded
     - sign-off PASS
     - +10.6
     -
     - +8.0
     -
     - 21,299 stock-rule markers not judged
     - 3,078.1 (cells)
     - 16,207 counted cells
   * - top
     - R1
     - synthesis
     -
     -
     -
     -
     -
     - 52,220 with macros
     - 68,334 own cells
   * - top
     - R2
     - floorplan
     -
     -
     -
     -
     -
     - die 0.1079 mm2
     - 68,334 own cells
   * - top
     - R3
     - placement, failed (DPL-0036)
     -
     -
     -
     - 0.226 (placer, not converged)
     -
     - +11.8% from repair
     -
   * - top
     - R4
     - placement, failed (DPL-0033)
     -
     -
     -
     -
     -
     - 10,397.04 (placed)
     -
   * - top
     - R5
     - placement, failed (DPL-0004, 4 cells)
     -
     -
     -
     -
     -
     -
     -
   * - top
     - R6
     - detailed placement
     - -186.4 (flow) / -280.4 (script)
     - -6,089 / -123,906
     - +38.9 (script)
     -
     -
     - 54,154 with macros
     - 51%, 72,075 own cells
   * - top
     - R7
     - global route
     -
     -
     -
     - 71,984
     -
     -
     -
   * - top
     - R8
     - static drop estimate, scratch
     -
     -
     -
     -
     -
     -
     -
   * - top
     - R9
     - synthesis, eight settings
     -
     -
     -
     -
     -
     -
     - 57,093 counted (base), 54,701 at best
   * - top
     - R10
     - timing views of the tile
     - -186.40 (tile paths dropped)
     - -6,089.07
     -
     -
     -
     -
     -
   * - top
     - R11 base
     - detailed placement, real tile, regions
     - -748.4
     - -333,056
     - +11.1
     -
     -
     - 65,394 with macros
     - 52%
   * - top
     - R11 keeparea
     - detailed placement, real tile, regions
     - -1,183.5
     - -429,273
     -
     -
     -
     - 65,190 with macros
     -
   * - top
     - R12a
     - global route, two rounds
     -
     -
     -
     - 224,359
     -
     -
     -
   * - top
     - R12b
     - detailed placement, port buffers in their regions
     - -804.4
     - -46,296
     - -61.5
     -
     -
     - 65,156 with macros
     - 52%
   * - top
     - R12c
     - global route, no rip-up
     -
     -
     -
     - 174,713
     -
     -
     -
   * - top
     - R13
     - global route, five rounds (pins moved by the pin placer)
     - -281.7
     - -25,709.7
     -
     - 22,604
     -
     -
     - 51,489 counted cells
   * - top
     - R14
     - placement and placement repair
     - -102.7 (after repair)
     - -364.8
     - +0.2
     -
     -
     -
     - 51,341 counted cells
   * - top
     - R15
     - placement, stopped in repair
     - -381.7 (before repair)
     - -19,467.1
     -
     -
     -
     -
     - 54,083 counted cells
   * - top
     - R16
     - placement with the pin plan fixed, global route stopped (GRT-0228)
     -
     -
     -
     -
     -
     -
     - 51,153 counted cells
   * - top
     - R17
     - clock tree and its repair
     - -168.7
     - -25,737.3
     - -128.1
     - 6,400 (adjustment 0.10, ten rounds, placement)
     -
     -
     - 51,153 counted cells
   * - top
     - R18
     - R17's placement legalized without regions, memory clock buffers, clock tree; flow's global route stopped in pin access (DRT-0073)
     - -1.9
     - -4.0
     - -50.5
     - 0 (own script, adjustment 0.15)
     -
     -
     - 51,153 counted cells
   * - top
     - R19
     - from synthesis, tiles on the track grid; global route; detailed route stopped (DRT-0255), also after the tie merge (R19b)
     - -11.8 (global route; R19b -50.8)
     - -22.8 (R19b -588)
     - -44.2 (R19b -41.7)
     - 0
     -
     -
     - 51,153 counted cells
   * - top
     - R20
     - from the floorplan, no rows in the memory gaps; detailed route stopped (DRT-0255)
     - -7.6 (global route)
     - -16.6
     - -30.2
     - 0
     -
     -
     - 51,153 counted cells
   * - top
     - R21
     - from the floorplan, memories on the track grid and 10.8 um apart; detailed route past its first pass (56,777 violations), not finished in the session
     - -33.5 (global route; -0.6 after the tree)
     - -301.6
     - -57.7
     - 0
     -
     -
     - 51,153 counted cells
   * - top
     - R22
     - R21's placement, clock taps by quarter; global route; detailed route at 2,032 violations after eleven passes (2,000 in the index channels), stopped
     - +0.8 (global route; +0.7 after the tree)
     - 0
     - +9.9
     - 0
     - 2,032 (router, pass 10)
     -
     - 51,153 counted cells
   * - top
     - R23
     - w1 routed (R22's synthesis and floorplan, channels out of the west-head region, memories clocked ahead); final, GDS; whole sign-off, both modes
     - -19.4 (sign-off, after the final threshold swap; -92.3 before it)
     - -74.1 (flow)
     - -32.8 (sign-off, SS)
     - 0
     - 0 (router); sign-off drc passes
     - 65,371 (flow, macros in)
     - 15.9% of the rows (`check_floorplan.py`); SLVT 18.8%
   * - top
     - R24
     - timing ECO on R23 with tile-input buffers, clock-sink splitting and delayed early port registers; every signal net rerouted; delay cells used as repeaters
     - -548.3 (flow, before the final threshold swap; -21.3 before the reroute)
     - -32,260 (flow)
     - -16.4 (flow)
     -
     - 0 (router)
     -
     - sign-off clocks: slew passes, port registers 61.9 ps at SS
   * - top
     - R25
     - R24's ECO with the delay cells held back until hold repair; final, GDS; whole sign-off, both modes
     - -18.4 (sign-off; flow -77.3 before the final swap, +5.1 after)
     - -411.1 (sign-off, 38 endpoints)
     - -16.0 (sign-off, FF)
     - 0
     - 1 (router, M3 spacing at a tile edge); sign-off drc passes
     - 10,068 um2 cells (sign-off)
     - 16.5% of the rows; SLVT 18.2%; port registers 62.9 ps
   * - top
     - R26a
     - closing ECO on R25 (SDC read again on the extracted parasitics, changed nets estimated), four tries stopped before a routed database (Tcl errors, GRT-0703, DRT-0222)
     - +1.1 (flow, after repair; -77.3 before)
     -
     - -5.1 (flow, FF)
     - 0
     -
     -
     - late port registers moved one tree stage: 744.4 to 737.1 ps, dropped
   * - top
     - R26
     - R26a with delay cells after the hold repair and no register move; detailed route stopped after three passes (DRT-0206, R25's guides kept)
     - +1.1 (flow, after repair)
     -
     - +5.0 (flow, FF)
     - 0 (772 new nets)
     - 6,657 (router, pass 2)
     -
     - no routed database
   * - top
     - R26b
     - R26's first part again with fresh guides; detailed route with the untouched nets' wires kept, stopped in its third pass (DRT-1231 at a kept net's pin)
     - +1.1 (flow, after repair)
     -
     - +5.0 (flow, FF)
     - 0 (32,210 nets)
     - 9,522 (router, pass 1)
     -
     - no routed database
   * - top
     - R26c
     - R26b's route with every signal wire removed first; final, GDS; whole sign-off, both modes
     - -0.04 (sign-off, 1 endpoint; flow +5.2)
     - -0.04 (sign-off)
     - -26.6 (sign-off, SS, scan inputs)
     - 0
     - 0 (router, 12 passes); sign-off routing passes
     -
     - 16.8% of the rows; SLVT 18.0%; port registers 63.2 ps; 41 slew pins at SS
   * - top
     - R27
     - second round of the closing ECO on R26c, repair stage; route stopped in its second pass for R28
     - +0.5 (flow, after repair; -22.1 before)
     -
     - +5.1 (flow, FF)
     - 0 (32,718 nets)
     -
     -
     - 231 new or resized cells
   * - top
     - R28
     - as R27, with g_port[3]'s request gate clocked one delay buffer earlier; every signal net rerouted; final, GDS; whole sign-off, both modes
     - +4.9 (sign-off; flow +0.5 after repair, +5.3 final)
     - 0 (sign-off)
     - -10.6 (sign-off, FF, scan inputs; SS +6.5)
     - 0 (34,192 nets)
     - 0 (router, 14 passes); sign-off routing passes
     -
     - 16.9% of the rows; SLVT 17.9%; port registers 44.9 ps (pass); 25 slew pins at SS
   * - top
     - R29
     - third round on R28; every signal net rerouted; final, GDS; whole sign-off, both modes
     - +7.5 (sign-off; flow +5.4 final, +3.0 after repair)
     - 0 (sign-off)
     - -9.4 (sign-off, FF, 6 endpoints; SS -9.2, 1; flow -10.2)
     - 0 (22,769 nets)
     - 0 (router, 10 passes); sign-off routing passes
     -
     - 122 new or resized cells; 22 slew pins at SS
   * - top
     - R29b
     - R29's final report again with the slew and hold threshold swaps; GDS; whole sign-off, both modes
     - +7.5 (sign-off)
     - 0 (sign-off)
     - +0.96 (sign-off, FF; SS +2.5, TT +8.0)
     - 0 (no reroute)
     - sign-off routing passes
     -
     - 2 slew pins at SS, 1 at TT and FF
   * - top
     - R29c
     - as R29b, with registers among the slew swap's drivers; GDS; whole sign-off, both modes
     - +7.5 (sign-off)
     - 0 (sign-off)
     - +0.96 (sign-off, FF; SS +2.5, TT +8.0)
     - 0 (no reroute)
     - sign-off routing passes
     -
     - the top's final; 1 slew pin at each corner; SLVT 17.9%; port registers 47.6 ps
   * - top
     - R29c on the tables
     - R29c's whole sign-off again, both modes, with the tile's table views (setup and hold over transitions, with the derates); no change to the database
     - -7.2 (sign-off, g_tile[4] cmd[17], 1 endpoint)
     - -7.2 (sign-off)
     - +0.96 (sign-off, FF)
     -
     -
     -
     - SIGNOFF OPEN, 26 passed (commit f838954); flat timing on R29c -9.2 ps at the same path; the hand-off view had read +46.4 ps in the flow
   * - top
     - R30
     - the closing ECO's fourth round on R29c against the tables, with slew buffers; every signal net rerouted; final report
     - -56.2 (flow final, after its swaps; -102.6 before; +6.7 after repair)
     - -490.9 (flow)
     - +2.5 (flow, after the swaps)
     - 0 (10,875 nets)
     - 0 (router, 9 passes)
     -
     - 59 new or resized cells; about a hundred nets rerouted 30 to 127 um longer than in R29; 34 slew pins (flow); not signed off
   * - top
     - R30b
     - patch on R30: the same repairs, only the changed nets (and in the third try every scan-enable net) routed again, every other wire kept
     - +5.5 (flow, after repair)
     -
     - +5.1 (flow, FF, after repair)
     - 0 (164 nets)
     - stopped: DRT-1231 twice on scan-enable pins of kept nets, then killed for memory in the third try's second pass
     -
     - 87 new or resized cells, 32 slew buffers; no routed database
   * - top
     - R31
     - the flow's placement-stage repair (3_6_place_repair_timing) on the base placement that R23 to R30 grew from
     - -1.9 (flow, placed; -113.6 before repair)
     - -6.5 (flow)
     - -0.05 (flow, 646 hold buffers)
     -
     -
     - 64,502.5 (macros included)
     - 22 buffers, 355 resized; the routed runs did not use this database
   * - tile
     - R19
     - second outline 106.38 x 53.19 um, synthesis to GDS (make tile)
     - +5.7 (flow, after the final report's swaps)
     - 0
     - +6.8 (flow)
     - 0
     - 0
     - 3,069.1 (sign-off R19b)
     - 58.2% routed, 19,817 cells
   * - tile
     - R19b
     - R19 with the slew swap in its final report; whole sign-off FAIL on electrical only
     - +5.7
     - 0
     - +7.7 (sign-off FF)
     - 0
     - 0
     - 3,069.1
     - 17 inputs over 320 ps at FF (334.9 ps)
   * - tile
     - R19c
     - final report's swaps with parasitics at every corner
     - +5.7 (flow)
     - 0
     - +7.7 (flow)
     - 
     - 
     - 
     - 16 inputs still over at FF after a faster driver
   * - tile
     - R19d
     - route again, repair on global-route parasitics 20% inside the slew limits
     - +6.6 (flow)
     - 0
     - +5.4 (flow)
     - 0
     - 0
     - 
     - one input at 320.08 ps at FF in sign-off
   * - tile
     - R19e
     - post-route slew ECO (19 buffers, 20 nets rerouted), final, whole sign-off PASS
     - +6.7 (sign-off SS)
     - 0
     - +5.3 (sign-off FF)
     - 0
     - 0
     - 3,071.8
     - 58.2% routed, 19,840 cells
   * - top
     - R32
     - production sequence on the second outline: placement repair, tree, global route, one detailed route, post-route ECO repairs; its patch route stopped in the third pass on DRT-1231 (an SI pin of a kept net)
     - -57.9 routed and extracted; -1.8 after the ECO's repairs (flow; -165.8 at global route, placed -0.8 after repair)
     - -303.9 (global route)
     - -29.5 SS, -31.7 FF routed; +13.7 SS, +10.0 FF after the ECO's repairs (flow)
     - 0
     - 0 (detailed route, 27 passes)
     - 122,654 die
     - 80,162 instances at global route
   * - top
     - R32 (eco)
     - the first ECO's patch route again by make top with the DRT-1231 retry and its seed pin: 0 violations in 8 passes (1 h 52 min at 12 threads, 35.1 GB); final report with threshold swap; whole sign-off of this database with the committed configuration pointed at it
     - -16.0 (sign-off SS, 7 endpoints; -81.0 before the final swap)
     - -47.9 (sign-off)
     - +7.4 SS, +12.5 TT, +6.4 FF (sign-off)
     - 0
     - 0; drc, LVS and routing pass
     - 122,654 die
     - 19 inputs over 0.32 ns; SLVT 18.4%; drop at the stated memory power 1.932% at 1.25 times
   * - top
     - R32 (close)
     - closing ECO on the first ECO's final parasitics: 16 slew buffers halfway along slow nets, setup repair to 20 ps, hold repair; 221 changed cells, 456 nets; patch route stopped on DRT-1231 (retried with the pin's net), then after its fourth pass on DRT-0206 (8 kept nets with stale guides); a third try with those nets given fresh guides routed to 0 violations (7 passes, 1 h 10 min) and stopped on FLW-0741 (unrouted nets, not named) with no database written
     - +0.6 (flow estimate after repair)
     - 
     - +12.2 SS, +10.0 FF (flow estimate)
     - 0
     - 0 in the third try, then unrouted nets found
     - 122,654 die
     - no routed database
   * - top
     - R32f
     - the closing ECO of R32 (close) routed again from its kept database by make top-final: one net (the port net ch_rsp_tag[31], two pins 1.8 um apart, guides covering both) left without wires after 7 passes, so the stage ran the router once more (0 violations, 57 min); final report with threshold swap; whole sign-off with the committed configuration
     - +10.6 (sign-off SS; -6.6 before the final swap)
     - 0 (sign-off)
     - +12.5 SS, +11.9 TT, +7.1 FF (sign-off)
     - 0
     - 0; drc, LVS and routing pass
     - 122,654 die
     - 4 inputs over their slew limit (worst 0.401 ns at eco_tile_slew_9040312/A; g_tile[6] ring_clk 0.2675 ns against 0.26 at FF)
   * - top
     - R32g
     - closing ECO again with two more steps: inputs on nets with a new or resized cell buffered from 220 ps (27 slew buffers), and a clock buffer halfway along g_tile[6]'s ring_clk leaf; 233 changed cells, 469 nets; patch route (484 nets) to 0 violations in 7 passes (1 h 27 min), the same net ch_rsp_tag[31] left without wires and routed by the second route (57 min); final report with threshold swap; sign-off command on slack and electrical only
     - +8.7 (sign-off SS; -3.6 before the final swap)
     - 0 (sign-off)
     - +12.5 SS, +11.7 TT, +7.1 FF (sign-off)
     - 0
     - 0 (detailed route); drc and LVS not run on it
     - 122,654 die
     - 1 input over 0.32 ns (eco_tile_slew_2440246/A 0.329 ns at SS); the ring_clk pin passes
   * - tile
     - R20
     - RTL with the window's hold-back over every pair of entries and the bank-timing inputs; routed clean, timing met; the floorplan check failed on utilization
     - +10.3 (final report)
     - 0
     - +7.2 (final report)
     - 0
     - 0
     - 3,353
     - 63.0% routed (check failed)
   * - tile
     - R21
     - hold-back against the four places in flight, binary place per entry; sign-off failed electrical only (16 inputs of slew buffers at 0.331 ns at FF)
     - +6.6 (final report)
     - 0
     - +8.0 (final report)
     - 0
     - 0
     - 3,242
     - 61.0% routed (check failed)
   * - tile
     - R21b
     - R21's route with the slew ECO one buffer per twelve inputs of a net; whole sign-off PASS
     - +6.6 (sign-off SS)
     - 0
     - +8.0 (sign-off FF)
     - 0
     - 0
     - 3,210.9
     - 60.8% routed (check failed), 20,769 cells
   * - top
     - R33a
     - make top on R21, arbiter over tiles with kept turns; stopped after placement (tile changed)
     - -21.7 (placed, after repair; -269.9 before)
     - -162.7
     -
     -
     -
     -
     -
   * - top
     - R33b
     - round robin over requesters with tile masks; stopped in the placement repair
     - about -250 (placed, repair stalled; -404.0 before)
     - -19,800
     -
     -
     -
     -
     -
   * - top
     - R33c
     - arbiter of R33a on R21b; stopped at the tree
     - -140.3 (placed, after repair; -308.2 before)
     - -16,591
     -
     -
     -
     -
     -
   * - top
     - R33d
     - round robin on the bank check, the channel's open term after it; stopped in the placement repair (worst path from u_ring/load_busy, now also reaching the tiles)
     - -242 (placed, repair stopped; -498.1 before)
     - -23,496
     -
     -
     -
     -
     -
   * - top
     - R33e
     - the tiles read a copy of the bank timings; stopped in the placement repair (worst path from u_ring/load_busy to the far arbiter)
     - -515.6 (placed, before repair)
     - -179,210
     -
     -
     -
     -
     -
   * - top
     - R33f
     - each arbiter keeps a copy of the bank timings; stopped in the global route's repair
     - about -145 (global route, repair stopped; -223.6 before it, -98.6 after the tree)
     - -56,180 (global route)
     -
     -
     -
     -
     -
   * - top
     - R34
     - each arbiter registers its winner's bank and store flag; grant registers seven clock buffers late; stopped after the tree
     - -100.8 after the tree's repair (placed -164.8 after repair, -418.7 before)
     - -15,441 (after the tree)
     - -20.2 (after the tree)
     -
     -
     -
     -
   * - top
     - R34b
     - R34's placement; winner, bank, store and busy registers four clock buffers late too; global route's repair failed to legalize (DPL-0036)
     - -29.2 after the tree's repair (-75.9 before it)
     - -714 (after the tree)
     - -20.2 (after the tree)
     - 0 (global route)
     -
     -
     -
   * - top
     - R34c
     - R34b's tree; global route without repair; detailed route running when this row was written
     -
     -
     -
     - 0 (global route)
     - 138,684 and 73,648 after the first two detailed-route passes
     -
     -
   * - tile
     - R21c
     - R21b's flow rebuilt from an empty build folder on the arbiter with the kept bank and the lane check (commit 8e60172); sign-off PASS
     - +6.6
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 5,658.4
     - 60.8%, 18,119 cells at synthesis
   * - top
     - R35
     - the kept bank (commit 8e60172); skew as a branch per group before the tree, which bought no skew; stopped at global route
     - -129.1 after the tree's repair (-235.3 before it; -194.0 placed)
     - -18,781 (after the tree)
     - -17.0 (after the tree)
     -
     -
     -
     -
   * - top
     - R36
     - the present arbiter (commit c0f0663); skew as a subtree per group after the tree (commit a8991b5), two arbiters 230 ps late; stopped after the tree
     - -59.5 after the tree's repair (-211.1 before it; -252.0 placed)
     - -14,240 (after the tree)
     - -164.0 (after the tree)
     -
     -
     -
     -
   * - top
     - R36b
     - R36's placement; each skew group's chain grown to its target arrival (commit 4f9987d); three arbiters past target with no chain; stopped in the tree's repair, not converging
     - -124.7 in the tree's repair after 1,540 iterations (-199.0 before it)
     - -33,407 (in the repair)
     - -278.5 (before the tree's repair)
     -
     -
     -
     -
   * - tile
     - R23
     - R21c's flow on the window whose second pick prefers a channel not requested in the previous cycle; not finished, and its build folder did not survive
     -
     -
     -
     -
     -
     -
     -
   * - tile
     - R24
     - core rows out to the die edge; placed check failed, supply pins on M1, M2 and M6 at the die edge
     -
     -
     -
     -
     -
     -
     -
   * - tile
     - R24b
     - core inset 0.054 um west and east, one row north and south; detailed route stopped at 57 M5 faults under the straps at the south edge
     - +1.0 (global route)
     -
     - +10.0 (global route)
     - 0
     - 57 (stopped)
     - 3,272.4 (global route)
     - 53.1% (placed)
   * - tile
     - R24c
     - core inset 0.054 um west and east, one row north, two south (commit 12786c3); routed, final, SIGNOFF PASS
     - +7.5
     - 0
     - +7.2
     - 0
     - 0
     - 3,278.6
     - 58.9% (routed)
   * - tile
     - R25
     - window with the refusal marks and two age networks (commit 7a864af); stopped in detailed route
     - +0.025 (global route)
     -
     -
     - 0
     -
     - 3,298 (global route)
     - 59.2% (global route)
   * - tile
     - R25b
     - window with one age network (commit 96f83ed); routed, final, SIGNOFF PASS; routed floorplan check failed
     - +8.4
     - 0
     - +5.3
     - 0
     - 0
     - 3,296
     - 59.2% (routed, check failed)
   * - tile
     - R26
     - R25b's flow on the refusal marks written out (commit 045cd08); 1,512 hold buffers at the tree; stopped in global route
     - -0.2 (after the tree)
     -
     - +9.6 (after the tree)
     -
     -
     - 3,286.5 (after the tree)
     -
   * - tile
     - R26b
     - R26's placement, chains stitched again by clock leaf after the tree (424 hold buffers)
     - +5.5
     - 0
     - +8.9
     - 0
     - 0
     - 3,182
     - 57.2% (routed); SIGNOFF PASS (commit 1073c12)
   * - top
     - R37
     - present RTL (commit 045cd08) on R26's placed tile views; placement repair -119.6 to -4.3; stopped in the tree, whose clock fixes read views without a tree
     - -637.5 (tree, before its repair)
     - -290,692 (tree, before its repair)
     - -796.8 (tree, before its repair)
     -
     -
     -
     -
   * - top
     - R37b
     - present RTL on R26b's routed tile views (commit 1073c12); tree; global route with the worst fifth of nets first, resistance-aware (commit 229f0b4); detailed route not finished at landing
     - -25.4 (global route; -1.6 after the tree, -116.5 placed)
     - -988 (global route)
     - -15.9 (after the tree)
     - 0 (global route)
     - 4,834 after seven detailed-route passes
     -
     -
   * - top
     - R37c
     - R37b's flow at a placement density of 0.42 (0.55 in R37b); stopped at global route
     - -23.3 (global route; +0.1 after the tree, -154.7 placed)
     - -210 (global route)
     - -51.7 (after the tree)
     - 0 (global route)
     -
     -
     -

The overflow of R3 is the placer's gcell overflow, and that of R7 and R12a is
the global router's total. Area is the figure the run reported, which is the
synthesized area in early tile runs and includes the macros at the top. The
R6 flow report dropped the tile paths (see the R10 record), so its -186.4 ps
is not a real slack.

Records:

- `Tile first runs (R0 to R2) <tile_r01_first_runs.rst>`_
- `Tile pin plan (R3, R4, R6) <tile_r03_pins.rst>`_
- `Tile synthesis settings and LANES (R5, R9) <tile_r05_r09_synthesis.rst>`_
- `Tile grid pitch (R7, R8) <tile_r07_grid.rst>`_
- `Tile clock tree and hold repair (R10 to R12) <tile_r11_cts.rst>`_
- `Tile route and threshold swap (R13 to R16) <tile_r14_route.rst>`_
- `Tile sign-off (R17, R18 and the recorded run) <tile_r18_signoff.rst>`_
- `Top first floorplan (R2) <top_r02_floorplan.rst>`_
- `Top first placement (R3) <top_r03_place.rst>`_
- `Top end caps in the channels (R4 to R6) <top_r04_endcaps.rst>`_
- `Top global route with the port registers mid-spine (R7) <top_r07_grt.rst>`_
- `Top static drop estimate (R8) <top_r08_ir.rst>`_
- `Top synthesis settings and cell breakdown (R1, R9) <top_r09_synthesis.rst>`_
- `Top timing views of the tile (R6, R10) <top_r10_tile_views.rst>`_
- `Top real tile and port regions (R11) <top_r11_regions.rst>`_
- `Top global route of the port regions (R12a) <top_r12_grt.rst>`_
- `Top port buffers in their regions (R12b, R12c) <top_r12c_port_buffers.rst>`_
- `Top RTL cuts, east-end region, pin plan lost at placement (R13 to R16) <top_r13_r16_east_end.rst>`_
- `Top first clock tree and global route settings (R17) <top_r17_clock_tree.rst>`_
- `Top legalization, memory clock buffers, track grid, first detailed routes (R18 to R21) <top_r18_r21_route.rst>`_
- `Top clock taps by quarter of the die, detailed route hot spots (R22) <top_r22_clock_taps.rst>`_
- `First routed top, its sign-off and the timing ECO (R23) <top_r23_route.rst>`_
- `Timing ECO with clock and tile-input repairs (R24) <top_r24_eco.rst>`_
- `Timing ECO with the delay cells kept for hold (R25) <top_r25_eco.rst>`_
- `Closing ECO on the timing ECO's routed top (R26a to R26c, R27 to R29c) <top_r26_close.rst>`_
- `Tile hand-off views with tables, the closing ECO's fourth round and its patch, placement repair (R30, R30b, R31) <top_r30_views.rst>`_
- `Supply grid study at the tracking memories (on R23) <top_grid_study.rst>`_
- `Tile second outline (R19 to R19e) <tile_r19_outline.rst>`_
- `Route stability, R29 against R30 <top_r30_stability.rst>`_
- `Top production flow on the second tile outline (R32) <top_r32_production.rst>`_
- `Tile with the window's hold-back (R20, R21, R21b) <tile_r20_window.rst>`_
- `Top on the window and arbiter change (R33a to R33f) <top_r33_window.rst>`_
- `Top arbiter registers and useful skew (R34, R34b, R34c) <top_r34_arbiter.rst>`_
- `Top on the kept bank, skew branches before the tree (R35, R36) <top_r35_skew.rst>`_
- `Tile core rows to the outline (R24, R24b, R24c) <tile_r24_core.rst>`_
- `Tile on the mended window (R25 to R26b) <tile_r25_window.rst>`_
- `Top on the present RTL (R37 to R37c) <top_r37_present.rst>`_
- `Top on the arbiter of the kept-bank turns, tile rebuilt from an empty folder (R38, tile R26c) <top_r38_arbiter.rst>`_
