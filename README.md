# Arundel-VLSU

Arundel-VLSU is the vector load/store address generation and bank issue unit
of one vector core, in ASAP7 at 0.9 GHz. It takes memory commands and index
vectors from vector issue, forms every element's address, hashes it to one of
16 memory channels and 8 banks, issues up to 16 requests per cycle on
credit-based channel ports, and turns every returned tag into a completion for
the register file. It is built as eight identical hardened tiles (`vlsu_tile`:
address lanes, bank hash, 16-entry issue window) under a top level (`vlsu`:
command and index front end with four index buffers, sixteen channel
arbiters with bank timers, the crossbar, sixteen tracking memories and the
completion pipeline), with a configuration ring on its own clock.

![Routed vlsu_tile, metal layers M2 to M7](doc/images/vlsu_tile_layout.png)

The picture is the routed tile (109.08 x 54.54 um), drawn from its GDS by
`scripts/layout_picture.py`.

**Status: not signed off.** The tile gives SIGNOFF PASS. The top level is
routed (run R23), went through the timing ECO of `make top-eco` (run R25)
and then through three rounds of the closing ECO (`make top-eco-close`,
`make top-eco-close3` and `make top-eco-close4`: runs R26c, R28 and R29),
which read the constraints again on the extracted parasitics, repair slew,
setup and hold, and route every signal net again; R28 also clocks the one
gated group of late port registers one delay buffer earlier. The final
report of each routed top moves cells between threshold flavours, which
keeps footprint, pins and wires: faster on slow paths, faster at drivers
of nets over the slew limit, and slower on short paths
(`flow/top/final_vt_hold.tcl`). On R29's routed database that is run
R29c, the top's final, with a GDS merged with the tile's and the whole
sign-off in both modes at commit `4f82abc`: 27 checks passed, among them
every setup and hold item at SS, TT and FF in both modes (setup +7.5 ps
and hold +2.5 ps at SS, hold +1.0 ps at FF), the port-register clocks,
drc, routing, LVS, equivalence with the frozen RTL, mutants, coverage,
gate-level simulation and power; slew (one input 3.8 ps over) and IR drop
stayed open.

That sign-off timed each tile by `write_timing_model`'s view, which holds
for ideal transitions at the tile's pins and leaves out the mode's 5%
derates inside the tile. The tile's hand-off view is now a table view
(`scripts/tile_view_tables.py`, `runs/top_r30_views.rst`) whose setup,
hold and clock-to-output values follow the clock pin's and the input's
transition and whose checks carry the derates; with it, sign-off of R29c
at commit `f838954` reads -7.2 ps setup at SS on one path from the spine
into `g_tile[4]` (flat timing across the hierarchy reads -9.2 ps on the
same path), with every hold item passing (SIGNOFF OPEN: 26 passed; open: slack, electrical, ir; excerpt
`runs/excerpts/vlsu_r29c_tables_signoff.txt`). A fourth round of the closing ECO
against the new views (run R30) repaired it in the flow (+6.7 ps) and
buffered the slew miss, but its reroute of every signal net left about a
hundred nets much longer than R29's and setup at -56.2 ps; a patch on it
that reroutes only the changed nets (run R30b) did not reach a routed
database (its router stopped twice on scan-enable pins of kept nets, and
its third try was killed for memory when a sign-off run was started
beside it). So the top's open checks are slack (7.2 ps),
electrical (one input 3.8 ps over the slew limit) and ir, each in
`signoff/pending`. RTL freeze is declared at commit `f1b06be`.

![Routed top of run R29c: tiles (blue), memories (green), signal wires](doc/images/vlsu_r29_routed.png)

The picture is run R29c's final database, drawn by `scripts/top_picture.tcl`
(supply wires hidden). The index buffers stand at the west end, the
sixteen tracking memories at the east end, and the spine's wiring runs
between the two rows of tiles.

## Targets against results

The tile's RTL has not changed since commit `93efb3a`; the top's RTL last
changed in commit `f1b06be`, the RTL freeze, whose change sign-off's `rtl`
and `equiv` checks prove equal to the netlists of R25 to R29c. The tile's figures come from its whole sign-off
run on commit `755a854` (SIGNOFF PASS, `runs/signoff.csv`, excerpt in
`runs/excerpts/vlsu_tile_signoff.txt`), with the same timing as its earlier
recorded runs; it was run again because its bench, the top's, reads the
top's RTL. The top's figures come from its whole sign-off run on run R29c's final
database at commit `4f82abc` (excerpt in `runs/excerpts/vlsu_r29c_signoff.txt`,
record `runs/top_r26_close.rst`), unless the last column names another;
the setup row also gives the whole sign-off of the same database at
commit `f838954` with the tile's table views (`runs/top_r30_views.rst`,
excerpt `runs/excerpts/vlsu_r29c_tables_signoff.txt`), whose other checks
read as at `4f82abc` (hold, slew, IR, power 185.2 mW, drc, routing, LVS).
Paths through the SRAMs rest on their typical-only timing views.

| target | limit | tile | top | run |
| --- | --- | --- | --- | --- |
| setup at SS 0.63 V 100 C, 1.111 ns | slack >= 0 | +10.6 ps (routed, extracted) | -7.2 ps with the tile's table views (u_spine command[17] to g_tile[4] cmd[17], 1 endpoint); +7.5 ps with `write_timing_model`'s view (R29c's whole sign-off); R28 +4.9 ps, R26c -0.04 ps, R25 -18.4 ps | sign-off of each level; the top's timing group on R29c with the table views (`runs/excerpts/vlsu_r29c_tables_probe.txt`) |
| hold at SS, TT and FF | slack >= 0 | +25.1 ps SS, +8.0 ps FF | +2.5 ps SS, +8.0 ps TT, +1.0 ps FF (ch_rsp_valid[4] to g_port[4] response_valid); R29 before the final report's swaps -9.2 ps SS, -9.4 ps FF; R28 -10.6 ps FF | sign-off |
| shift mode at 10 ns | slack >= 0 | +930 ps setup, +8.0 ps hold | setup, removal and hold pass (hold as in func) | sign-off |
| slew | 0.32 ns data, 60 ps clock | passed | 1 data pin over at each corner (wire43813/A 0.3238 ns at SS); R29 before the swaps 22 at SS, R28 25, R26c 41, R25 694; clock slew passes | sign-off |
| port registers against the mean clock arrival | 5% of the period, 55.6 ps | passed | passed: 47.6 ps at SS, 36.3 TT, 30.2 FF (R26c 63.2 ps at SS) | sign-off |
| flat timing across the hierarchy | slack >= 0 | | inside the tiles -9.2 ps setup at SS (one endpoint, g_tile[4] command_base[17], the path that sign-off with the table views reads at -7.2 ps), +5.5 ps hold at FF; the top's own -51.4 ps setup (+5.0 ps with the port budgets moved to sign-off's reference), -12.4 ps hold at FF with the flow's extraction | `scripts/flat_timing.py` on R29c |
| static IR drop | 1.6% per rail at the top (sign-off) | passed (0.169% VDD, 0.183% VSS at 1.25 x, `scripts/ir_map.py`) | 8.45% VDD, 7.54% VSS at the tracking memories as sign-off counts them; at 1.25 x with the memories at the power the requirements state 2.000% VDD (at the 2.0% limit, judged over; R26c 1.993%) and 1.700% VSS | sign-off on R29c; `scripts/ir_map.py --stated-power` on R29c |
| power in the gather workload | no limit; the plan estimated about 100 mW | 3.642 mW a tile (its own run) | 185.2 mW, the tiles included | sign-off on R29c (`runs/signoff.csv`) |
| SLVT share | at most 28% of cells | 9.2% | 17.9% | `scripts/vt_share.py` on R29c |
| utilization | tile 58% at 2:1 | 2:1, 55.4% routed | 16.9% of the rows between the macros | `scripts/check_floorplan.py` on R29c |
| placed timing at SS before the clock tree (trial netlist) | -55 ps (5% of the period) | +65.4 ps (R10) | -1.9 ps after the flow's placement-stage repair (-113.6 ps before it) | top R31 (`runs/excerpts/vlsu_r31_place_repair.txt`) |
| channels between tiles | at most 10 um | | 9.96 um (tiles on the track grid) | top R19 to R23 |
| conflict-free 256-element unit-stride load | 16 cycles | | 16 cycles | bench `unit_stride` |
| port budgets (command and index in 500 ps, completion 555 ps, channel 720 ps) | as stated | tile budgets derived in its SDC | in the top SDC; every port path passes setup and hold at sign-off | top R23, sign-off on R29c |
| size (planned cells x 1.5) | tile 66,000, top 54,000 | 16,207 logic cells | passed (57,563 cells at synthesis, buffers and ties included) | sign-off |
| routed with no DRC beyond a stock block, LVS clean | | passed | router 0 violations (R29, 10 passes), sign-off routing passes; lvs passes; drc passes (268 of 1,340 windows, as the command draws them) | sign-off |
| scan flush through every chain | every chain | passed | all eight chains pass on R29c | `scripts/scan_shift.py` |

## What is closed and what is open

Closed: the specification (the plan and the interface specification, in
`doc/`), the design review table, two Murphi models of the protocol and the
pipeline with their document (`make model`), the RTL of both levels, the
testbench with twelve runs that all pass, coverage over 90% of lines and
branches, mutants (two survivors at the top, both unreachable, listed
below), the four-state reset check, the tile from RTL to GDS with SIGNOFF
PASS, the top from RTL to a routed GDS (run R29c) with its hold at
every corner in both modes, its setup at TT and FF and in shift mode,
drc, routing, LVS, gate-level and power checks passing (setup at SS in
functional mode misses by 7.2 ps with the tile's table views, an open
item), the top's port-register clocks (sign-off's clocks
check passes on R29c), the top's equivalence with
the frozen RTL (`equiv` and `rtl`), and the top's size.

RTL freeze is declared at commit `f1b06be` (the plan, section "RTL freeze").
That commit's RTL change (the index buffer's stages no longer register the
row mask's bit 0, which holds in every row) and the configuration's hold of
the tiles' scan inputs at 0 in the compare (the RTL ties them, the layout's
chains drive them, and the tile reads them only in shift) make sign-off's
`equiv` and `rtl` pass on run R25's netlists; bench, coverage and mutants
pass on the frozen RTL with the same two survivors.

Open, each with its figure in `signoff/pending`:

- Top setup with the tile's table views: -7.2 ps at SS at `g_tile[4]`'s
  `cmd[17]` on R29c (one endpoint). The view that R23 to R29c were
  repaired and signed off against, written by `write_timing_model`, gives
  each tile input one setup and one hold value for an ideal transition and
  leaves out the derates; the top drives that pin with 166 ps and the
  tile's clock pin with 147 ps at SS, and the tile's input path and clock
  latency carry 5% each, which together move the pin's setup value from
  34.8 ps to 89.2 ps. The table view (`flow/tile/abstract.tcl` writes the
  tile at 56 pairs of clock-pin and input transitions a corner and measures
  each input's setup and hold with and without the derates;
  `scripts/tile_view_tables.py` checks the underated values against
  `write_timing_model`'s, within 0.0024 ps on the routed tile, and merges
  them) now stands in `signoff/vlsu.toml` and in the fourth round.
- Top slew: one input over the 0.32 ns limit at each corner on R29c,
  `wire43813/A` (0.3238 ns at SS, 0.3219 ns at TT, 0.3232 ns at FF), at
  the far end of a long wire whose driver is already at SLVT. The closing
  ECO now puts a buffer in front of every input over 300 ps
  (`ECO_SLEW_BUFFERS`); run R30 did so there. How the top's timing came to
  close: R23 read -19.4 ps setup and -32.8 ps hold at sign-off, on grant
  nets routed much longer than their global-route estimate; the timing ECO
  (`flow/top/eco.tcl`, R25) brought it to -18.4 ps setup and -16.0 ps hold
  with 694 slew pins (`runs/top_r25_eco.rst`); the closing ECO
  (`flow/top/eco_close.tcl`, `runs/top_r26_close.rst`) reads the SDC again
  on the extracted parasitics, repairs slew, setup and hold, and routes
  every signal net again (`flow/top/eco_close_route.tcl`). Each of its
  rounds (R26c, R28, R29) left about 10 ps of hold at FF and 22 to 41 slew
  pins at places its repair had passed, since the reroute moves every
  net's wires; the final report's threshold swaps on the routed database
  (`flow/top/final_vt_hold.tcl`, R29b and R29c) mend those without a
  route: 22 slew pins to 1, and hold from -9.4 ps to +1.0 ps at FF, where
  one path with no cell left to slow took a faster capture leaf buffer.
- The fourth round of the closing ECO (run R30, `make top-eco-close5`)
  repaired R29c against the table views (+6.7 ps at SS, hold +5.0 ps at
  FF, five slew buffers) and routed with 0 violations, but rerouting every
  signal net drew about a hundred nets 30 to 127 um longer than in R29
  between the same cells (one arbiter net 186.5 um against 81.1 um), and
  its final report read -56.2 ps setup after its swaps, with 34 slew pins;
  it was not signed off. The patch on it (run R30b, `make top-eco-patch`)
  repairs R30 in the flow to +5.5 ps with 87 changed cells and 32 slew
  buffers and routes only their 164 nets with every other wire kept
  (`flow/top/eco_patch_route.tcl`); its first two routes stopped on
  scan-enable pins of kept nets (DRT-1231), and the third, with every
  scan-enable net routed again, passed pin access and its first pass
  (9,046 violations) and was killed for memory 21 minutes into its second
  pass (31 GB), when a whole sign-off run had been started beside it. It
  was not run again, so neither R30 nor R30b has landed.
- Static IR drop at the tracking memories: 8.45% on VDD as sign-off counts
  them (R29c, the grid of R23 to R28). The locked `power.macro_mw` adds its
  1 mW per tracking memory (3 mW per index buffer) to the kit view's
  clock-pin power of 4.98 mW (2.56 mW), whereas the requirements state 1 mW
  and 3 mW in all, so that limit misstates the requirement. At the stated
  powers `scripts/ir_map.py` reads 2.000% on VDD and 1.700% on VSS on R29c
  (limit 2.0% at 1.25 times, judged over; R28 the same, R26c 1.993%), so the
  grid has no margin there. The grid study in `runs/top_grid_study.rst` gives a grid for the
  next floorplan run that halves the drop as sign-off counts it, which
  still misses.
- Flat timing across the hierarchy (`scripts/flat_timing.py`). On R23 it
  read -302.6 ps setup at SS inside `g_tile[7]`: top nets reached tile
  inputs with up to 3.4 ns of slew, which the tile's timing view, with
  scalar input constraints, does not see. With the timing ECO's tile-input
  buffers, R28 read +4.6 ps inside the tiles at SS. On R29c the tiles
  read -9.2 ps setup at SS at one endpoint, `g_tile[4]`'s
  `command_base[17]`, on the register-to-register path from the spine's
  `command[17]` (1,057 ps of data path through the spine's repeaters and
  the tile's two input delay cells), which sign-off at the top, with the
  tile as its timing view and the port budgets, passes (the flow reads
  +46.4 ps at the tile's pin); hold inside the tiles passes (+5.5 ps at
  FF). The cause was the tile's timing view (see the first open item): the
  table view gives that path -7.2 ps at sign-off, within 2 ps of the flat
  figure. With
  sign-off's netlist and SPEF in place of the flow's, the flat run reads
  the same -9.2 ps. The top's own paths read -51.4 ps setup at
  SS and -12.4 ps hold at FF with the flow's extraction (one for every
  corner). In the flat netlist the mean clock arrival includes the tiles'
  registers, so the port budgets count from a register inside a tile,
  where sign-off at the top counts from the top's own registers. The
  script measures both means: on R29c at SS the top's own 9,143 registers
  of `clk` are clocked 56.4 ps before the mean of all 34,583, and the
  top's input paths moved by that gap read +5.0 ps setup (sign-off, with
  its own extraction, reads no setup path under +7.5 ps at SS).
- Placed timing of the top. The placement that R23 and all later runs
  grew from (variant w1 of `runs/top_r22_clock_taps.rst`) read -113.6 ps
  at SS before any repair, outside the trial netlist's -55 ps; the flow's
  placement-stage repair (`make top-place-repair`, run R31) takes it to
  -1.9 ps with 22 buffers and 355 resized cells. The routed chain does not
  use that database: its clock tree stage starts from the placement before
  it and repairs there instead (-0.6 ps after the global-route repair).
- The IR maps of `scripts/ir_map.py` at 1.25 times the gather power on
  R29c (`runs/ir/`): 9.84% on VDD and 8.49% on VSS at the tracking
  memories, against 2.0%, with the memories as sign-off counts them; 2.000%
  (judged over) and 1.700% with the stated memory powers; every tile
  instance passes its 3.0% with its own drop (1.20 to 2.22% as sign-off
  counts the memories, 1.19 to 1.74% at their stated power; R28 the same).
- The top's runs R1 to R15 were placed with pins that the flow's pin placer
  had moved, not the pin plan (found in R16), and R1 to R17 were legalized
  with the placement regions, which moved the east end's cells into the
  region's corners (found in R18); their congestion and timing figures are
  not those of the plan.
- Two of the 30 mutants that the sign-off draws at the top survive its
  bench (run R23, before the latest bench) (control mutants 20 of 20 killed), and neither can be reached by a
  legal input. One is the tile's `idx_valid[1]` term of `index_push`: the
  front end's element mask is a prefix, so the second valid bit is never set
  without the first. The other is one input bit of the window's late busy
  view of channel 13, which holds the busy bits of channels 0 to 12 and is
  used only when channel 13 is selected, and the channel select is one-hot.
  The bench checks the exact bank spacing that a waiting tile gets
  (`bank_pairs`, `bank_claims` with a second-register case, a stride-0
  sweep of every bank, and window chains that keep every tile's window full
  of waiting elements) and a reset phase in scan mode. At the tile's own
  level all 30 drawn mutants are now killed (commit `eb89183`), including
  the three earlier survivors in the issue window, and a hand-made fault
  that drops the bank claim of a tile's second request register fails the
  bench.

## Building and testing

The project needs these tools, as installed on the build machine:
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys
with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, rumur
(Debian package) for `make model`, and the sign-off command `signoff`, which
judges every level and is the only sign-off.

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run --only lock,design,bench` on both levels with coverage
and mutants at the top, the tile through global and detailed placement with its constraint,
supply and floorplan checks, the tile's abstract and the top's synthesis,
`signoff run --early` on both levels, and the four-state reset check
(`tests/reset_x_check.sh`). It takes about 25 minutes; the tile's
abstract now includes the table views (about two minutes a corner on the
placed tile). It last passed on a clean clone of commit `ff14438` with an
empty HOME (`.ci/run`: 4 passed, 0 failed, 24 minutes at low priority
beside a detailed route); the commits after it change records,
documents and the ECO's route scripts, which CI does not run.

Other targets:

| target | what it does |
| --- | --- |
| `make tile` | the tile from RTL to GDS, its abstract and its own checks |
| `make tile-checks` | SLVT share, routed utilization, port-register skew, scan shift through every chain |
| `make top-place`, `make top-grt` | the top through placement and global route, with congestion per spine cut and pictures |
| `make top-cts`, `make top` | the top through its clock tree, and on to GDS |
| `make top-eco` | the timing ECO on the routed top, its final report and GDS (variant `eco`) |
| `make top-eco-close` | the closing ECO on the timing ECO's routed top, its detailed route, final report and GDS (variant `eco_close`) |
| `make top-eco-close3` | its second round on the first round's routed top, with the clock tap for `g_port[3]`'s request gate (variant `eco_close3`, run R28); `-prepare` and `-route` run its two stages alone |
| `make top-eco-close4` | its third round on R28 (variant `eco_close4`), whose final report's threshold swaps make run R29c, the top's final; `make top` ends with it |
| `make top-eco-close5` | its fourth round on R29c against the tile's table views, with slew buffers (variant `eco_close5`, run R30; not landed) |
| `make top-eco-patch` | the same repairs on R30 with only the changed nets and the scan-enable nets routed again (variant `eco_patch`, run R30b; not landed) |
| `make top-place-repair` | the flow's placement-stage repair on the top's placement, for judging placed timing (run R31) |
| `make top-eco-close2` | the second round without the clock tap (variant `eco_close2`, run R27) |
| `make top-checks` | the top's SLVT share, floorplan, port-register clocks and scan shift through every chain |
| `make ir-maps` | static IR maps at 1.25 times the gather power of the tile and the top, the top also with the memories at their stated power |
| `make flat-timing`, `make flat-timing-tile` | flat timing across the hierarchy at SS and FF in both modes |
| `make signoff` | every level to GDS, the sign-off command on each and the project's own checks |
| `make model` | the Murphi models |
| `signoff run signoff/vlsu_tile.toml` | the tile's whole sign-off |

Build outputs go to `build/`, which is not committed. `THREADS` (default
4) sets the threads of every flow step, and a detailed route repeats
exactly only at the same count: the recorded top runs routed at 14
(`make top-eco-close4-route THREADS=14`, after `-prepare` at 5; R30 the
same), and the patch R30b at 10 (after `-prepare` at 8), so a rebuild at
another count routes differently. `make signoff` has not been
run whole from a clean checkout; its stages were run one at a time, as
the records in `runs/` say.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, channel controller model, SRAM models |
| `tests/` | four-state reset check |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks by level |
| `scripts/` | the project's own checks and reports |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `doc/` | specification, interface, review table, protocol models |
| `runs/` | run table, run records and report excerpts |
