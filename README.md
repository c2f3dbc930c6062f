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

![Routed vlsu top of run R32f (closing ECO), on the RTL before the window and arbiter change: memories at the west and east ends, eight tiles, the spine between them](doc/images/vlsu_r32f_routed.png)

The picture is the routed top of run R32f (649.89 x 188.73 um; variant
`close` of `make top`, built at commit `fcff99d`), drawn by
`scripts/top_picture.tcl`. It shows the RTL before the changes described
below; the top on the present RTL has not been routed yet. The tile of run
R21b (106.38 x 53.19 um), whose layout R21c rebuilt alike on the present
RTL, is in `doc/images/vlsu_tile_r21_layout.png`.

**Status: not signed off.** Neither level is signed off on the present RTL:
the tile's layout of it (run R23) had not finished at landing, and the top
on the present RTL has not been routed. Four changes to the RTL followed
the layouts in the table below, for the request-timing rules of the
interface specification (section Channel requests) and the issue rate:

- The issue window holds back an entry whose channel and bank are in
  flight, by the bank timings that the tile takes on two inputs (commits
  `74f8d79` to `81d7501`).
- Each channel arbiter counts a tile's wait from its first request until its
  grant, and the first waiting tile with five grants to others keeps the
  bank of its first refusal until it wins, with the round-robin pointer held
  ahead of it; a channel that stays without a credit or tag for longer than
  the bank timings is reported busy in every bank (commits `8e60172` and
  `c0f0663`).
- The tile takes three or four lanes and stops elaboration at any other
  count, since two lanes lose an issue cycle over back-to-back commands
  (commit `8e60172`).
- A bank that is free while its channel has no credit or tag is reported
  busy until the channel opens, however short the spell (this replaces the
  report after a wait longer than the bank timings); a kept bank is kept
  only while its keeper requests the channel or has its refused request
  away; and the window's second pick prefers a channel that the tile did
  not request in the previous cycle, so that channels that keep refusing
  the tile cannot hold its other channels off. The last is a change of the
  tile.

The bench checks the bank rule at every bank timing and the round-robin
bound from the rule's text, in the cases that failed before each change and
in a random sweep on one channel at every bank timing. The tile was laid
out on commit `8e60172` as run R21c, before the window's second-pick
preference: the sign-off command's whole run gave SIGNOFF PASS (27 checks;
setup +6.6 ps at SS, hold +8.0 ps at FF, both modes). That result does not
cover the present window; run R23 lays the present tile out with the same
flow. Its routed
utilization is 60.8% against the 57% to 59% held for the specification's
58%, on an outline that the specification's 5,700 um2 goal does not let
grow. The top on the present RTL is run R36 (commit `a8991b5`), with the
arbiters' useful skew as a subtree per group after the tree. After the
tree's repair it read -59.5 ps setup and -164.0 ps hold at SS (placement
parasitics); two arbiters' registers came out 230 ps late instead of 95.
R36b, from R36's placement with each group's chain grown to its target
arrival (commit `4f9987d`), did worse (-124.7 ps in its repair) and was
stopped; the flow is back to R36's (commit `8137237`), and R36's tree is the
starting point of the global route. R35, on the arbiter of
commit `8e60172`, built that skew before the tree instead, which the tree
builder balanced away, and stopped after the tree at -129.1 ps setup
(`runs/top_r35_skew.rst`). No sign-off figure of the present top exists.
The top's figures in the table are those of run R32f on the RTL before the
window change, and hold for that RTL only. `make signoff` has not been run
whole from a clean checkout: the tile's stages ran from an empty build
folder, the top's take longer than a session.

## Targets against results

The tile's figures come from the sign-off command's whole run on run R21b
(`signoff run signoff/vlsu_tile.toml --record`, excerpt
`runs/excerpts/vlsu_tile_r21b_signoff.txt`, record
`runs/tile_r20_window.rst`) and the project's SLVT and floorplan scripts on
the same database. R21c rebuilt that layout on the present RTL with the
same setup, hold, area and cell figures, and its whole sign-off run passes
too (excerpt `runs/excerpts/vlsu_tile_r21c_signoff.txt`). The top's figures are those of run R32f (variant
`close`, built at commit `fcff99d`, record `runs/top_r32_production.rst`,
excerpt `runs/excerpts/vlsu_r32f_close_signoff.txt`), on the RTL and tile
before the change, and say nothing of the present top. Where a row says
"first ECO", the figure is that of R32's database before its closing ECO.
Paths through the SRAMs rest on their typical-only timing views.

| target | limit | tile (R21b and R21c, present RTL) | top (R32f, earlier RTL) |
| --- | --- | --- | --- |
| setup at SS 0.63 V 100 C, 1.111 ns | slack >= 0 | +6.6 ps; TT +124.9 ps, FF +168.1 ps | +10.6 ps (`g_arbiter[13]` `winner_valid` to `u_channels/grant[4]`), TNS 0; TT +110.4 ps, FF +164.6 ps |
| hold at SS, TT and FF | slack >= 0 | +15.2 / +14.9 / +8.0 ps | +12.5 / +11.9 / +7.1 ps (func and shift alike) |
| shift mode at 10 ns | slack >= 0 | +888.3 ps setup at SS, hold as above | +862.7 ps setup at SS, hold as above |
| slew | 0.32 ns data, 60 ps clock, 0.26 ns at the tile's clock pins | passed | 4 pins over at SS (worst `eco_tile_slew_9040312/A` 0.401 ns; 3 at TT and FF, among them `g_tile[6].u_tile/ring_clk` 0.2675 ns at FF); R32g: 1 pin over, `eco_tile_slew_2440246/A` 0.329 ns at SS (`runs/excerpts/vlsu_r32g_close_quick.txt`) |
| port registers against the mean clock arrival | 5% of the period, 55.6 ps | 11.4 ps from the mean at SS, 6.4 ps at FF (`scripts/clock_report.tcl`) | first ECO: 39.8 ps at SS, 27.6 ps at FF (`scripts/clock_report.tcl`); the command's clocks check passed on R32f |
| flat timing across the hierarchy | slack >= 0 | passes: setup +6.6 ps at SS, hold +8.0 ps at FF, both modes (`make flat-timing-tile`) | first ECO: fails only at that database's -16.0 ps setup (SS func, the path that R32f's closing ECO mended); inside the tiles +1.8 ps setup at SS and +5.3 ps hold at FF, the ports +1.2 ps setup and +12.8 ps hold (`runs/excerpts/vlsu_r32_eco_flat_timing.txt`); not run on R32f |
| scan flush through every chain | every chain | passed (1,652, 1,652, 259 flops; `scripts/scan_shift.py`) | first ECO: passed, all eight chains (6,278 flops in the longest; `scripts/scan_shift.py`, 40 min at two runs at once); not run on R32f |
| static IR drop | 0.4% tile, 2.0% top at the workload (3% at 1.25 times shared 0.5% and 2.5%) | 0.142% (0.995 mV) at the workload (the command); at 1.25 times 0.174% VDD, 0.179% VSS against the 0.5% share (`runs/ir/vlsu_tile.ir.rst`) | first ECO, at the stated memory power, 1.25 times: 1.871% VDD, 1.932% VSS; each tile instance 1.05 to 1.86% with its own drop (`scripts/ir_map.py --stated-power`); the command on R32f, with the tracking memories at their kit view's 4.99 mW: 7.06% VDD, 6.74% VSS at the workload (`tool:` row) |
| power in the gather workload | no limit; the plan estimated about 100 mW | 4.05 mW a tile | 159.8 mW, with each tracking memory at its kit view's 4.99 mW (16 x 3.99 mW above the stated power) |
| SLVT share | at most 28% of cells | 10.7% | 18.5% of 75,522 cells (`scripts/vt_share.py`) |
| utilization | tile 58% at 2:1 (held to 57 to 59%) | 60.8% routed, 2:1 (fails 57 to 59%) | 17.5% of the rows between the macros (`scripts/check_floorplan.py`, 10 to 35%; floorplan check passes) |
| die area | tile at most 5,700 um2, top at most 126,500 um2 | 5,658 um2 | 122,654 um2 (649.89 x 188.73 um) |
| channels between tiles | at most 10 um |  | 9.97 um |
| conflict-free 256-element unit-stride load | 16 cycles | 16 cycles (bench through the top) | 16 cycles |
| routed with no DRC beyond a stock block, LVS clean |  | passed | routing, drc and LVS passed |
| size | the lock's planned cells: tile 44,000, top 57,600 | passed (18,119 cells at synthesis) | passed |

## What is closed and what is open

Closed: the specification (the plan and the interface specification, in
`doc/`), the design review table with the rows of the window, arbiter and
kept-bank changes, two Murphi models of the protocol and the pipeline
(`make model`, which do not cover the hold-back, the kept turn or the kept
bank), the RTL of both levels, and the testbench, among them the bank-timing
check at every setting, the round-robin bound from the rule's text and the
bank rule on a kept bank. On the RTL of commit `ceee9d5` (unchanged since)
and the present bench, the twelve runs, built with Verilator outside the
sign-off command, all pass (round robin at most 12
requests of others against 15 in every case of those runs; `gather` 2,153 cycles for
16,384 elements against 2,116 before the second-pick preference), and the
three new cases fail on the RTL before it (28 and 21 requests of others,
and waits of four cycles for a freed bank). CI on a clean clone of commit `f933e94`
(RTL of `ceee9d5`) had passed the sign-off command's lock, design and bench
(16 of 16 items) at both levels, coverage and the mutant check at the top,
and its flow steps were still running at landing; CI last passed on a clean clone of commit
`d4b484d` (`.ci/run`: "ci: 4 of 4 steps passed, 0 failed", 32 minutes).
`make lanes` and the four-state reset check have not been run on this RTL.
The tile of run R21c, before the second-pick preference, gave SIGNOFF PASS,
and of the project's own checks on it flat timing (setup +6.6 ps at SS,
hold +8.0 ps at FF), the SLVT share (10.7%), the port-register clocks (11.4
ps from the mean at SS) and the scan flush through every chain passed; the
floorplan check failed on utilization (below).

Open, each with its figure in `signoff/pending`:

- The tile on the present RTL: run R23, R21c's flow on commit `ceee9d5`,
  had not finished at landing; its sign-off checks stand in
  `signoff/pending`.
- The top on the present RTL: not laid out, and none of its layout
  checks has run (each stands in `signoff/pending`). Run R36 (commit
  `a8991b5`, on the R21c tile and the RTL before `ceee9d5`) read -59.5 ps setup and -164.0 ps hold after
  its tree's repair, and R36b (commit `4f9987d`) did worse and was
  stopped; R36's global route did not finish before the session ended. R35 to R36b are in
  `runs/top_r35_skew.rst`, R34 to R34c in
  `runs/top_r34_arbiter.rst`. The arbiter's decision loop, the top's worst
  path before the window change (+10.6 ps at SS on R32f), is longer with
  the kept turn (design review C4, D5): after the tree's repair R34b read
  -29.2 ps at SS with a chain of clock buffers in front of each leaf net of
  the decision registers (790 buffers), and R35, whose skew the tree
  builder balanced away, -129.1 ps. R36 and R36b build that skew as a
  subtree per group after the tree (115 buffers in R36).
- Tile utilization: 60.8% routed on R21b against 57% to 59%
  (`scripts/check_floorplan.py`); the hold-back costs about 90 um2 of
  synthesized area, and the outline is at the 5,700 um2 goal.
- Round-robin bound, a listed miss: the bench run `kept_bank_spread`
  (`make misses`, outside CI and the sign-off command's bench list) fails.
  One tile keeps ch0 bank 0 at `load_busy` 9 while its other elements are
  on two channels with one circulating credit, four tiles have their
  elements on banks 1 to 7 and three on bank 0; tiles on banks 1 to 7 see
  up to 27 requests of others between two of their own against 15 (17 on
  the RTL before `ceee9d5`, inside the `credits_tags` sequence). The cause has not been found; releasing the
  kept bank or not makes no difference to it.
- Top IR drop in the sign-off command (`tool:`): the command refuses the
  tracking memory's power stated as a negative difference to its kit view
  (tried again on signoff 1.6d), so its drop check reads each tracking
  memory at 4.99 mW in place of the specification's 1 mW. The project's
  map at the stated power stands in (on R32's first ECO: 1.932% worst rail
  at 1.25 times, share 2.5%).
- Flat timing, port-register clocks, scan shift and `make ir-maps` on the
  present top: not run (no routed database). On the tile flat timing passes
  on R21c, and the 1.25 times IR map on R21b, whose layout R21c rebuilt
  alike (not run again).
- Mutants of the present RTL (CI on `f933e94`: the mutant check passes, with
  three survivors): bit 7 (tile 7) of the kept bank's keeper-present term
  stuck at 0 in one arbiter, which no bench case shows yet and which needs a
  better test; `refused_kept[3]` stuck at 0 in the wait count of one
  arbiter's tile 3, not analysed yet; and bit 6 of the window's busy-row OR
  chain in one entry of tile 4, which no legal input can show (the channel
  selects are one-hot, since every entry is written from
  `1 << lane_channel`).
- Release 1.0 is not made: with items open, `signoff run --release` cannot
  pass.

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
| `make lanes` | ten bench runs with every tile at 3 lanes, and the tile's refusal of 2 and 5 lanes, outside CI |
| `make misses` | the bench runs that fail on the present RTL and are listed as open, outside CI |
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
| `tests/` | four-state reset check, lane-count check |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks by level |
| `scripts/` | the project's own checks and reports |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `doc/` | specification, interface, review table, protocol models |
| `runs/` | run table, run records and report excerpts |
