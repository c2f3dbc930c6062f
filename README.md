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

![Routed vlsu top of run R32f (closing ECO): memories at the west and east ends, eight tiles, the spine between them](doc/images/vlsu_r32f_routed.png)

The picture is the routed top of run R32f, the final database of `make
top` after its closing ECO (649.89 x 188.73 um; variant `close`), drawn by
`scripts/top_picture.tcl` from that database. The tile of run R19e
(106.38 x 53.19 um) is in `doc/images/vlsu_tile_layout.png`.

**Status: not signed off.** The tile gives SIGNOFF PASS on its second
outline (run R19e, 5,658 um2 at 58.2% routed utilization, whole sign-off
at commit `953f3af`). The top on that tile (run R32) is built by `make
top` as one sequence: placement with its setup repair, the clock tree with
its fixes and repair, global route with repair on its parasitics, one
detailed route, a post-route ECO that routes only the nets on changed
cells, a closing ECO of the same kind on the first one's final parasitics,
and the final report. Its final database (R32f, variant `close`) is routed
with no violation, and the sign-off command's whole run on it (48 minutes
at `-j 6`, configuration as committed) passed 26 checks: slack in every
item (setup +10.6 ps at SS, hold +7.1 ps at FF, TNS 0, both modes), and
bench, coverage, mutants, gatesim, equiv, rtl, crossings, clocks, sdc,
constrained, routing, drc, LVS, power, levels and goals. Two checks stay
open: electrical (four inputs over their slew limit, worst 0.401 ns
against 0.32 ns, on nets that the closing ECO timed on their placement
estimate, and one tile clock pin at 0.2675 ns against 0.26 ns at FF) and
ir (a `tool:` row: the command refuses the tracking memory's stated power,
so its drop check counts them at their kit view's power; the project's own
map at the stated power passed on the first ECO's database). The closing
ECO now buffers both kinds: run R32g, the final database as this build
folder now holds it, routed with no violation, and the command on slack
and electrical alone read setup +8.7 ps at SS and hold +7.1 ps at FF
(every item passes) and one input over the slew limit (0.329 ns against
0.32 ns); its whole run is still to come.
R32 cannot be rebuilt from the committed files: its stages up to the
detailed route read the tile views of the tile before R19e (in its build
folder the top's copy of the views was not renewed when the tile's were
remade), while its ECOs and sign-off read R19e's. `make signoff` has not
been run whole from a clean checkout; one was started, its tile equals
R19e, and its top (on R19e's views throughout) is at global route. RTL freeze is declared at
commit `f1b06be`; one tile change followed (the plan, section "RTL
freeze").

## Targets against results

The tile's figures come from its whole sign-off of run R19e at commit
`953f3af` (excerpt `runs/excerpts/vlsu_tile_r19e_signoff.txt`, record
`runs/tile_r19_outline.rst`) and `make tile-checks` on the same database.
The top's figures are those of run R32f, the final database of `make top`
(variant `close`, built at commit `fcff99d`): the sign-off command's whole
run on it with the configuration as committed (excerpt
`runs/excerpts/vlsu_r32f_close_signoff.txt`, record
`runs/top_r32_production.rst`), and the project's SLVT and floorplan
scripts run on it by hand. Where a row says "first ECO", the figure is
that of the database before the closing ECO (variant `eco`, excerpts
`runs/excerpts/vlsu_r32_eco_*.txt`), on which those scripts have not yet
been run again. Paths through the SRAMs rest on their typical-only timing
views.

| target | limit | tile (R19e, sign-off) | top (R32f, sign-off command) |
| --- | --- | --- | --- |
| setup at SS 0.63 V 100 C, 1.111 ns | slack >= 0 | +6.7 ps | +10.6 ps (`g_arbiter[13]` `winner_valid` to `u_channels/grant[4]`), TNS 0; TT +110.4 ps, FF +164.6 ps |
| hold at SS, TT and FF | slack >= 0 | +23.0 / +12.7 / +5.3 ps | +12.5 / +11.9 / +7.1 ps (func and shift alike) |
| shift mode at 10 ns | slack >= 0 | +902.3 ps setup, +5.3 ps hold | +862.7 ps setup at SS, hold as above |
| slew | 0.32 ns data, 60 ps clock, 0.26 ns at the tile's clock pins | passed | 4 pins over at SS (worst `eco_tile_slew_9040312/A` 0.401 ns; 3 at TT and FF, among them `g_tile[6].u_tile/ring_clk` 0.2675 ns at FF); R32g: 1 pin over, `eco_tile_slew_2440246/A` 0.329 ns at SS (`runs/excerpts/vlsu_r32g_close_quick.txt`) |
| port registers against the mean clock arrival | 5% of the period, 55.6 ps | 21.3 ps | first ECO: 39.8 ps at SS, 27.6 ps at FF (`scripts/clock_report.tcl`); the command's clocks check passed on R32f |
| flat timing across the hierarchy | slack >= 0 | the tile alone passes (+6.7 ps setup SS, +5.3 ps hold FF, both modes; `make flat-timing-tile` on R19e) | first ECO: fails only at that database's -16.0 ps setup (SS func, the path that R32f's closing ECO mended); inside the tiles +1.8 ps setup at SS and +5.3 ps hold at FF, the ports +1.2 ps setup and +12.8 ps hold (`runs/excerpts/vlsu_r32_eco_flat_timing.txt`); not run on R32f |
| scan flush through every chain | every chain | passed (1,586, 1,586 and 259 flops) | first ECO: passed, all eight chains (6,278 flops in the longest; `scripts/scan_shift.py`, 40 min at two runs at once); not run on R32f |
| static IR drop | 0.4% tile, 2.0% top at the workload (3% at 1.25 times shared 0.5% and 2.5%) | 0.194% (1.36 mV) at the workload; 0.185% VDD, 0.243% VSS at 1.25 times (`scripts/ir_map.py`, `runs/ir/vlsu_tile.ir.rst`) | first ECO, at the stated memory power, 1.25 times: 1.871% VDD, 1.932% VSS; each tile instance 1.05 to 1.86% with its own drop (`scripts/ir_map.py --stated-power`); the command on R32f, with the tracking memories at their kit view's 4.99 mW: 7.06% VDD, 6.74% VSS at the workload (`tool:` row) |
| power in the gather workload | no limit; the plan estimated about 100 mW | 3.69 mW a tile | 159.8 mW, with each tracking memory at its kit view's 4.99 mW (16 x 3.99 mW above the stated power) |
| SLVT share | at most 28% of cells | 10.1% | 18.5% of 75,522 cells (`scripts/vt_share.py`) |
| utilization | tile 58% at 2:1 (held to 57 to 59%) | 58.2% routed, 2:1 | 17.5% of the rows between the macros (`scripts/check_floorplan.py`, 10 to 35%; floorplan check passes) |
| die area | tile at most 5,700 um2, top at most 126,500 um2 | 5,658 um2 | 122,654 um2 (649.89 x 188.73 um) |
| channels between tiles | at most 10 um | | 9.97 um |
| conflict-free 256-element unit-stride load | 16 cycles | 16 cycles (bench through the top) | 16 cycles |
| routed with no DRC beyond a stock block, LVS clean | | passed | routing, drc and LVS passed |
| size | the lock's planned cells: tile 44,000, top 57,600 | passed (17,373 cells at synthesis) | passed |

## What is closed and what is open

Closed: the specification (the plan and the interface specification, in
`doc/`), the design review table, two Murphi models of the protocol and the
pipeline (`make model`), the RTL of both levels, the testbench with twelve
runs that all pass, coverage over 90% of lines and branches, mutants (two
survivors at the top, both unreachable, below), the four-state reset check,
and the tile on its second outline from RTL to GDS with SIGNOFF PASS and
its own checks passing. At the top, on the final database R32f, 26 checks
of the sign-off command's whole run passed (among them slack in both modes
at every corner, bench, coverage, mutants, gatesim, equiv, rtl, crossings,
clocks, sdc, constrained, routing, drc, LVS, levels and goals), and so did
the project's SLVT and floorplan checks; the port-register, scan-shift and
stated-power IR checks passed on the first ECO's database. CI passed on a clean clone of commit `e259e73` with an empty HOME (`.ci/run`: "ci: 4 of 4 steps passed, 0 failed").

Open, each with its figure in `signoff/pending`:

- Slew: on R32f four inputs over 0.32 ns at SS, at the far ends of nets
  that the closing ECO made and timed on their placement estimate (up to
  299.7 ps estimated, 400.8 ps routed), and `g_tile[6].u_tile/ring_clk`
  at 0.2675 ns against the tile view's 0.26 ns at FF, the end of a 250 um
  leaf of the ring tree. The closing ECO now buffers inputs on estimated
  nets from 220 ps and puts a clock buffer halfway along such a leaf; on
  R32g one input stays over, `eco_tile_slew_2440246/A` at 0.329 ns.
- R32 cannot be rebuilt from the committed files (above); the clean
  build's top, with R19e's views throughout, will give the figures that
  count and may need its own closing round.
- Top IR drop in the sign-off command (`tool:`): the command refuses the
  tracking memory's power stated as a negative difference to its kit view,
  so its drop check reads the tracking memories at 4.99 mW in place of the
  specification's 1 mW (7.06% on VDD at the workload). The project's map
  at the stated power stands in and passes (1.932% worst rail at 1.25
  times, share 2.5%).
- Flat timing, port-register clocks, scan shift and the IR maps of `make
  ir-maps` on the final database (they ran on R32's first ECO by hand; see
  the table and `signoff/pending`).
- Hold margin inside the tile: +5.3 ps at FF on R19e, against flat timing's
  4 to 6 ps loss at the tile's inputs seen on R23 to R29c.
- The tiles' registers are clocked about 105 ps after the top's (the tree
  builder does not add the whole of the tile's insertion delay).
- Two of the 30 mutants that the sign-off draws at the top survive, and
  neither can be reached by a legal input: the tile's `idx_valid[1]` term
  of `index_push` (the second index of a pair is valid only with the
  first), and one input bit of the window's busy row where the channel and
  bank selects are one-hot. The bench checks bank claims of every tile,
  request register, channel and bank, and times a ring reset alone with and
  without `scan_mode`.
- `make signoff` whole from an empty build folder (more than one
  session). One was started in a fresh clone with an empty build folder:
  its tile came out the same as R19e (the same final netlist). Its top
  differs from R32 from the timing-driven step of global placement on
  (8,112 buffers against 8,025; the same at 4 and at 8 threads), because
  R32's stages up to the detailed route read the tile views of the tile
  before R19e: in R32's build folder the tile's views were made again for
  R19e with their dates set back, and the top's copy of them was not
  renewed. The first and closing ECOs and the sign-off of R32 read R19e's
  views. So R32 cannot be rebuilt from the committed files, and the clean
  build's top, on R19e's views throughout, is the one that counts.
- Release 1.0 is not made: with items open, `signoff run --release` cannot
  pass; `make handoff` has built the tile's views of R19e and been tried
  whole only on R29c's databases.

## Building and testing

The project needs these tools, as installed on the build machine:
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys
with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, rumur
(Debian package) for `make model`, and the sign-off command `signoff`, which
judges every level and is the only sign-off.

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run --only lock,design,bench` on both levels with coverage
and mutants at the top, the tile through global and detailed placement with
its constraint, supply and floorplan checks, the tile's abstract and the
top's synthesis, `signoff run --early` on both levels, and the four-state
reset check (`tests/reset_x_check.sh`), and prints how many of its four
steps passed. It takes about 25 minutes.

| target | what it does |
| --- | --- |
| `make tile` | the tile from RTL to GDS (with its post-route slew ECO) and its views |
| `make tile-checks` | SLVT share, routed utilization, port-register skew, scan shift through every chain |
| `make tile-abstract` | the tile's LEF and timing views, the three corners side by side |
| `make top` | the top from RTL to GDS in one sequence, ending in the closing ECO's variant `close` |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-eco-final`, `top-close`, `top-final` | the same sequence up to one stage |
| `make top-congestion`, `make top-pictures` | global-route congestion per spine cut and its pictures, for a placed or routed variant |
| `make top-checks` | the top's SLVT share, floorplan, port-register clocks and scan shift through every chain |
| `make ir-maps` | static IR maps at 1.25 times the gather power of the tile and the top, the top also with the memories at their stated power |
| `make flat-timing`, `make flat-timing-tile` | flat timing across the hierarchy at SS and FF in both modes |
| `make signoff` | every level to GDS, the sign-off command on each, the four-state check and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | the hand-off views of both levels into `build/handoff` (`doc/integration.rst`) |
| `make model` | the Murphi models |

Build outputs go to `build/`, which is not committed. `THREADS` (default
4) sets the threads of the sign-off runs, the project's checks and the
hand-off. Every flow stage runs at a thread count fixed in the Makefiles,
since the results depend on it: the top's stages at 8 and its detailed
routes at 12, the tile's stages at 4 and its detailed route at 8. A top
route at 12 threads peaks at about 35 GB of the build machine's 47, and the
tile's at about 15 GB, so nothing large runs beside a top route.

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
