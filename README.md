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

The picture is the routed tile of run R19e (106.38 x 53.19 um), drawn from
its GDS by `scripts/layout_picture.py`.

**Status: not signed off.** The tile gives SIGNOFF PASS on its second
outline (run R19e, 5,658 um2 at 58.2% routed utilization, whole sign-off
at commit `953f3af`). The top level is being rebuilt on that tile by
`make top`, which is now one sequence (placement with its setup repair,
the clock tree with its fixes and repair, global route with repair on its
parasitics, one detailed route, one post-route ECO that routes only the
nets on changed cells, the final report). Run R32 has routed with no
violation, and its post-route ECO has repaired it in the flow (setup
-1.8 ps at SS, hold +10.0 ps at FF). The route of its 4,577 changed nets
stopped in its third pass on a scan input of a kept net that the router
could not reach (DRT-1231), the third such stop on a scan pin; a try with
that net routed again too was started at the end of this session and had
not finished. So R32 has no final database, and none of the top's
sign-off checks has been run on the new outline. The
top's last whole sign-off (run R29c, on the first tile outline, at commit
`f838954`) read SIGNOFF OPEN with slack (-7.2 ps), electrical (one pin
3.8 ps over) and ir open; that database is superseded, and its figures
stay in `runs/` for reference. `make signoff` has not yet been run whole
from a clean checkout. RTL freeze is declared at commit `f1b06be`; one
tile change followed (the plan, section "RTL freeze").

## Targets against results

The tile's figures come from its whole sign-off of run R19e at commit
`953f3af` (excerpt `runs/excerpts/vlsu_tile_r19e_signoff.txt`, record
`runs/tile_r19_outline.rst`) and `make tile-checks` on the same database.
The top's figures are those of run R32 as far as it has gone (record
`runs/top_r32_production.rst`), flow estimates unless a column says
otherwise; the top has not been signed off on the new outline. Paths
through the SRAMs rest on their typical-only timing views.

| target | limit | tile (R19e, sign-off) | top (R32) |
| --- | --- | --- | --- |
| setup at SS 0.63 V 100 C, 1.111 ns | slack >= 0 | +6.7 ps | -57.9 ps after the route (extracted); -1.8 ps after the post-route ECO's repairs, before its patch route |
| hold at SS, TT and FF | slack >= 0 | +23.0 / +12.7 / +5.3 ps | -29.5 ps SS, -31.7 ps FF after the route; +13.7 ps SS, +10.0 ps FF after the ECO's repairs |
| shift mode at 10 ns | slack >= 0 | +902.3 ps setup, +5.3 ps hold | not measured |
| slew | 0.32 ns data, 60 ps clock | passed | 12 inputs over 320 ps and 962 tile inputs over 250 ps after the route; none over 320 ps after the ECO's buffers and repair (slowest 287.4 ps) |
| port registers against the mean clock arrival | 5% of the period, 55.6 ps | 21.3 ps | all 2,641 within 45 ps of the mean at SS after the ECO's clock fixes (flow) |
| flat timing across the hierarchy | slack >= 0 | the tile alone passes (+6.7 ps setup SS, +5.3 ps hold FF, both modes; `make flat-timing-tile` on R19e) | not measured on the new outline |
| static IR drop | 0.4% tile, 2.0% top at the workload (3% at 1.25 times shared 0.5% and 2.5%) | 0.194% (1.36 mV) at the workload; 0.185% VDD, 0.243% VSS at 1.25 times (`scripts/ir_map.py`, `runs/ir/vlsu_tile.ir.rst`) | not measured on the new outline |
| power in the gather workload | no limit; the plan estimated about 100 mW | 3.69 mW a tile | not measured |
| SLVT share | at most 28% of cells | 10.1% | not measured |
| utilization | tile 58% at 2:1 (held to 57 to 59%) | 58.2% routed, 2:1 | 15.0% of the rows between the macros at global route |
| die area | tile at most 5,700 um2, top at most 126,500 um2 | 5,658 um2 | 122,654 um2 (649.89 x 188.73 um) |
| placed timing at SS before the clock tree | -55 ps (5% of the period) | +18.3 ps | -0.8 ps after the placement's setup repair (-110.3 ps before) |
| channels between tiles | at most 10 um | | 9.97 um |
| conflict-free 256-element unit-stride load | 16 cycles | 16 cycles (bench through the top) | 16 cycles |
| routed with no DRC beyond a stock block, LVS clean | | passed | router 0 violations (R32, 2 h 13 min at 12 threads); drc and LVS not run |
| scan flush through every chain | every chain | passed (1,586, 1,586 and 259 flops) | not run |
| size | the lock's planned cells: tile 44,000, top 57,600 | passed (17,373 cells at synthesis) | not run on R32 |

## What is closed and what is open

Closed: the specification (the plan and the interface specification, in
`doc/`), the design review table, two Murphi models of the protocol and the
pipeline (`make model`), the RTL of both levels, the testbench with twelve
runs that all pass, coverage over 90% of lines and branches, mutants (two
survivors at the top, both unreachable, below), the four-state reset check,
and the tile on its second outline from RTL to GDS with SIGNOFF PASS and
its own checks passing. CI passed on a clean clone of commit `953f3af`
with an empty HOME (`.ci/run`: "ci: 4 of 4 steps passed, 0 failed", 32
minutes at low priority beside a detailed route).

Open, each with its figure in `signoff/pending`:

- The top on the second tile outline (run R32): the route of the
  post-route ECO (stopped on DRT-1231 at a kept net's scan input; the
  options are in `runs/top_r32_production.rst`), final report, GDS, whole
  sign-off in both modes, and the project's own checks
  (flat timing, scan flush, SLVT share, utilization, port-register clocks,
  IR maps at 1.25 times per instance). After the route it read -57.9 ps
  setup and -29.5 ps hold at SS on the extracted parasitics, with 962 tile
  inputs over 250 ps: the tile's views carried no `max_transition`, so no
  repair saw a slow tile input. The views now hold every input to the range
  they are measured over (330 ps), and slow tile inputs get a buffer at the
  pin after the tree and in the ECO. The tiles' registers are clocked about
  105 ps after the top's (R29c: 65 ps); the tree builder does not add the
  whole of the tile's insertion delay.
- Top IR drop: the lock now leaves each memory's power to the top's
  configuration, which states it as the difference between the
  specification's figure and the kit view's power in the gather run (+0.40
  mW an index buffer, -3.99 mW a tracking memory, `signoff/vlsu.toml`).
  The command accepts the negative figure at validation; whether each
  memory then comes to its stated power is read from the power report of
  the next sign-off run. R29c read 2.000% at 1.25 times at the stated
  powers (1.6% at the workload), inside the new 2.0% limit. The grid was not
  checked at placement on the new die.
- Flat timing (`scripts/flat_timing.py`) now times the top's ports from the
  same reference register as the top's sign-off. On R29c it read the ports
  at +4.6 ps setup (SS) and +1.0 ps hold (FF), where it had read -51.4 ps
  and -12.4 ps, and the tiles at -9.2 ps setup on the command path into
  `g_tile[4]` (the path that the tile's new input hold budget is meant to
  relieve) and +5.5 ps hold. Not run on R32.
- Hold margin inside the tile: +5.3 ps at FF on R19e, against flat timing's
  4 to 6 ps loss at the tile's inputs seen on R23 to R29c.
- Two of the 30 mutants that the sign-off draws at the top survive, and
  neither can be reached by a legal input: the tile's `idx_valid[1]` term
  of `index_push` (the second index of a pair is valid only with the
  first), and one input bit of the window's busy row where the channel and
  bank selects are one-hot. The bench now checks bank claims of every tile,
  request register, channel and bank, and times a ring reset alone with and
  without `scan_mode`.
- The top's runs up to R31 were made on the first tile outline with the
  ECO rounds of the old `make top` (records in `runs/`); R30b's patch route
  never reached a routed database.
- Release 1.0 is not made: with items open, `signoff run --release` cannot
  pass, and `make handoff` has been tried only on R29c's databases (56
  minutes at two threads, its timing equal to that run's sign-off).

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
| `make top` | the top from RTL to GDS in one sequence, ending in the variant `eco` |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final` | the same sequence up to one stage |
| `make top-congestion`, `make top-pictures` | global-route congestion per spine cut and its pictures, for a placed or routed variant |
| `make top-checks` | the top's SLVT share, floorplan, port-register clocks and scan shift through every chain |
| `make ir-maps` | static IR maps at 1.25 times the gather power of the tile and the top, the top also with the memories at their stated power |
| `make flat-timing`, `make flat-timing-tile` | flat timing across the hierarchy at SS and FF in both modes |
| `make signoff` | every level to GDS, the sign-off command on each, the four-state check and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | the hand-off views of both levels into `build/handoff` (`doc/integration.rst`) |
| `make model` | the Murphi models |

Build outputs go to `build/`, which is not committed. `THREADS` (default
4) sets the threads of the flow steps. The detailed routes run at a thread
count fixed in the Makefiles (12 for the top, 8 for the tile), since the
router's result depends on it. A top route at 12 threads peaks at about
32 GB of the build machine's 47, so nothing large runs beside it.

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
