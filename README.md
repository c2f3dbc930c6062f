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

![Routed vlsu_tile of run R26b on the present RTL: M1 to M6 wiring of the 106.38 x 53.19 um tile](doc/images/vlsu_tile_r26b_layout.png)

The picture is the routed tile of run R26b (106.38 x 53.19 um; `make tile`
at commit `1073c12`, RTL of commit `045cd08`), drawn from its GDS by
`scripts/layout_picture.py`. Run R26c rebuilt the tile from an empty folder
at commit `924c68a` with the same figures (its RTL is unchanged). The last routed top, run R32f on the RTL
before the window and arbiter changes, is in
`doc/images/vlsu_r32f_routed.png`; the top on the present RTL has not been
routed.

**Status: not signed off.** The tile is signed off on the present RTL: run R26c (`make tile` at commit `924c68a`, a rebuild of R26b with the same tile RTL) gives SIGNOFF PASS in the sign-off command's whole run (28 checks) with the bench of commit `c6f898b`, and every one of the project's checks on it passes (`make tile-checks`, `make flat-timing-tile`, `make ir-map-tile`), among them a routed utilization of 57.2%. The top is not laid out on the present RTL, so `make signoff` fails at its top steps and no sign-off of the top exists. Its run on this RTL, R38 (commit `cc72caf`, whose arbiter commit `7a5ec1e` rewrites in an equivalent form), placed at -208.9 ps after its placement repair, left -8.8 ps setup and -17.4 ps hold at SS after its tree, its global route ended with no overflow (-40.2 ps on the global route's parasitics, 479 slew misses), and its detailed route, at 12 threads, had not ended at the commit named in this README's last change (`runs/top_r38_arbiter.rst`). The last routed top is R32f, on the RTL before the window and arbiter changes.

## Targets against results

The tile's figures come from the sign-off command's whole run on run R26c
(`signoff run signoff/vlsu_tile.toml -j 4`, excerpt
`runs/excerpts/vlsu_tile_r26c_signoff.txt`, records
`runs/tile_r25_window.rst` and `runs/top_r38_arbiter.rst`) and the
project's checks on the same database (`make tile-checks`, `make
flat-timing-tile`, `make ir-map-tile`). R26c's layout figures equal R26b's,
and its power follows the present bench's gather activity. The
top's figures are those of run R32f (variant `close`, built at commit
`fcff99d`, record `runs/top_r32_production.rst`, excerpt
`runs/excerpts/vlsu_r32f_close_signoff.txt`), on the RTL and tile before
the window and arbiter changes, and say nothing of the present top. Where a
row says "first ECO", the figure is that of R32's database before its
closing ECO. Paths through the SRAMs rest on their typical-only timing
views.

| target | limit | tile (R26c, present RTL) | top (R32f, earlier RTL) |
| --- | --- | --- | --- |
| setup at SS 0.63 V 100 C, 1.111 ns | slack >= 0 | +5.5 ps (`busy[37]` to `u_window.req[106]`); TT +103.3 ps, FF +146.8 ps | +10.6 ps (`g_arbiter[13]` `winner_valid` to `u_channels/grant[4]`), TNS 0; TT +110.4 ps, FF +164.6 ps |
| hold at SS, TT and FF | slack >= 0 | +28.0 / +17.0 / +8.9 ps | +12.5 / +11.9 / +7.1 ps (func and shift alike) |
| shift mode at 10 ns | slack >= 0 | +873.2 ps setup at SS, hold as above | +862.7 ps setup at SS, hold as above |
| slew | 0.32 ns data, 60 ps clock, 0.26 ns at the tile's clock pins | passed | 4 pins over at SS (worst `eco_tile_slew_9040312/A` 0.401 ns; 3 at TT and FF, among them `g_tile[6].u_tile/ring_clk` 0.2675 ns at FF); R32g: 1 pin over, `eco_tile_slew_2440246/A` 0.329 ns at SS (`runs/excerpts/vlsu_r32g_close_quick.txt`) |
| port registers against the mean clock arrival | 5% of the period, 55.6 ps | 21.6 ps from the mean at SS, 22.1 ps at FF (`scripts/clock_report.tcl`) | first ECO: 39.8 ps at SS, 27.6 ps at FF (`scripts/clock_report.tcl`); the command's clocks check passed on R32f |
| flat timing across the hierarchy | slack >= 0 | passes: setup +5.5 ps at SS, hold +8.9 ps at FF, both modes (`make flat-timing-tile`) | first ECO: fails only at that database's -16.0 ps setup (SS func, the path that R32f's closing ECO mended); inside the tiles +1.8 ps setup at SS and +5.3 ps hold at FF, the ports +1.2 ps setup and +12.8 ps hold (`runs/excerpts/vlsu_r32_eco_flat_timing.txt`); not run on R32f |
| scan flush through every chain | every chain | passed (1,660, 1,660, 259 flops; `scripts/scan_shift.py`) | first ECO: passed, all eight chains (6,278 flops in the longest; `scripts/scan_shift.py`, 40 min at two runs at once); not run on R32f |
| static IR drop | 0.4% tile, 2.0% top at the workload (3% at 1.25 times shared 0.5% and 2.5%) | 0.162% (1.14 mV, VSS) at the workload (the command); at 1.25 times 0.197% VDD, 0.203% VSS against the 0.5% share (`runs/ir/vlsu_tile.ir.rst`) | first ECO, at the stated memory power, 1.25 times: 1.871% VDD, 1.932% VSS; each tile instance 1.05 to 1.86% with its own drop (`scripts/ir_map.py --stated-power`); the command on R32f, with the tracking memories at their kit view's 4.99 mW: 7.06% VDD, 6.74% VSS at the workload (`tool:` row) |
| power in the gather workload | no limit; the plan estimated about 100 mW | 4.25 mW a tile | 159.8 mW, with each tracking memory at its kit view's 4.99 mW (16 x 3.99 mW above the stated power) |
| SLVT share | at most 28% of cells | 12.9% of 19,929 cells | 18.5% of 75,522 cells (`scripts/vt_share.py`) |
| utilization | tile 58% at 2:1 (held to 57 to 59%) | 57.2% routed (3,182 of 5,566.5 um2), 2:1 | 17.5% of the rows between the macros (`scripts/check_floorplan.py`, 10 to 35%; floorplan check passes) |
| die area | tile at most 5,700 um2, top at most 126,500 um2 | 5,658 um2 | 122,654 um2 (649.89 x 188.73 um) |
| channels between tiles | at most 10 um |  | 9.97 um |
| conflict-free 256-element unit-stride load | 16 cycles | 16 cycles from 0x12_3456_7880 and 256 random conflict-free bases (bench through the top, `conflict_free_cycles`) | 16 cycles |
| routed with no DRC beyond a stock block, LVS clean |  | passed | routing, drc and LVS passed |
| size | the lock's planned cells: tile 44,000, top 57,600 | passed (18,337 cells at synthesis) | passed |

## What is closed and what is open

Closed: the specification (the plan and the interface specification, in
`doc/`), the design review table with the rows of every window and arbiter
change (C1 to F3), two Murphi models of the protocol and the pipeline
(`make model`, which do not cover the hold-back, the kept turn, the kept
bank or the due tile), the RTL of both levels, and the testbench, among
them the bank-timing check at every setting, the round-robin bound from the
rule's text with kept banks, with a bank kept in turn by several tiles
(`kept_bank_turns`, 144 draws) and with channels short of credits or tags,
and the 16-cycle conflict-free load from random bases. On commit `7a5ec1e`
the sign-off command's lock, design and bench (16 of 16 items) pass at
both levels, with coverage and the mutant check at the top (`make
ci-function`: 29 of 30 and 20 of 20 caught). CI last passed on a clean
clone of commit `7a5ec1e` (`.ci/run`, 32 minutes); later commits change
a comment of the arbiter, the documents, the run records and the pending
list. The tile of run
R26c is signed off (above); its records are `runs/tile_r25_window.rst` (as
R26b) and `runs/top_r38_arbiter.rst`, and the excerpt of its sign-off run
`runs/excerpts/vlsu_tile_r26c_signoff.txt`.

Open, each with its figure in `signoff/pending`:

- The top on the present RTL: not routed, and none of its layout checks
  has run (each stands in `signoff/pending`, and `make signoff` fails at
  its top steps). R38 (commit `cc72caf`, on the tile's views from its tree
  stage) placed at -208.9 ps after its placement repair with ideal clocks,
  against R37b's -116.5 ps on the earlier arbiter and the routed tile's
  views; its tree left -8.8 ps setup and -17.4 ps hold at SS on the
  placement estimate. Its global route ended with no overflow after 30
  rounds of rip-up (-40.2 ps, TNS -1,657 ps, 120 setup, 119 hold and 479
  slew misses, worst slew 1,255 ps on detoured nets), the last overflow on
  two columns of tap cells over the arbiters. Its detailed route (12
  threads) left 141,314 and 68,787 violations after its first two passes
  of about 50 minutes each (R37b: 112,491 and 44,850) and had not ended at
  landing. The spine's arbiters are the densest
  part of the top (about 12,500 of their 48,800 cells within x = 380 to
  430 um, y = 50 to 135 um), and every global route of this RTL family has
  overflowed there first. R37b's detailed route on the earlier arbiter took
  35 to 40 minutes a pass and had not ended after seven passes
  (`runs/top_r37_present.rst`). No ECO, final report, sign-off, flat
  timing, scan shift or IR map of the present top exists, and the last
  routed top, R32f, is of the RTL before the window and arbiter changes.
- Top IR drop in the sign-off command (`tool:`): the command refuses the
  tracking memory's power stated as a negative difference to its kit view,
  so its drop check reads each tracking memory at 4.99 mW in place of the
  specification's 1 mW. The project's map at the stated power stands in
  (on R32's first ECO: 1.932% worst rail at 1.25 times, share 2.5%). It
  was last tried on signoff 1.6d on 2026-12-27; it can only be tried again
  on a routed top, and there is none on the present RTL. The command on
  this machine is still 1.6d.
- Flat timing, port-register clocks, scan shift and `make ir-maps` on the
  present top: not run (no routed database).
- Mutants of the present RTL (`make ci-function` on `7a5ec1e`: the mutant
  check passes, 29 of 30 and 20 of 20 caught, with one survivor): bit 7
  (tile 7) of the kept bank's keeper-present term stuck at 0 in arbiter 8,
  which no bench case shows yet and which needs a better test. A probe on
  the present arbiter, with the term ignored for tile 7 on every channel,
  ran about 840 drawn kept-bank loads with tile 7 keeping bank 0 of
  channel 0 (`load_busy` 3 to 12) and the 144 draws of `kept_bank_turns`:
  no rule broke on either copy (at most 13 requests of others, no bank wait
  over three cycles), since tile 7 becomes overdue and wins at the next
  free cycle even when another tile takes its bank. Only 13 of 500 paired
  draws ever reached a cycle that the term changes. No case was added, and
  layouts outside the kept-bank load were not tried. The draw on
  `3eadf66`, which differs only in how the arbiter's ranks are written,
  also left bit 6 of the window's busy-row OR chain in one entry of tile
  4, which no legal input can show (the channel selects are one-hot, since
  every entry is written from `1 << lane_channel`).
- Bench monitors: the round-robin monitor takes an element as in its
  tile's window once a younger element of the tile has been requested
  (with the tile's 16 oldest unrequested elements where a window cannot
  drain), and the bank-rule check now does the same. A probe showed the
  bank-rule check's earlier model, the 16 oldest unrequested elements,
  counting an element still in the lanes. The present model can miss a
  wait where only an element with no younger requested element waits,
  such as the keeper's second element on the kept bank. The monitor
  bounds only the first wait of a tile by its watchdog, and the "longest
  wait" that the kept-bank cases print leaves out waits that became misses.
- Exploratory runs on the arbiter before the due tile found three cases
  that were not run again on the present one: layouts where one lane's
  entries stay full give the monitor false counts over 15; with tile 7 as
  the tile short of credits in the kept-bank load, tiles 0 and 1 spread,
  `load_busy` 9, on channels 0, 5 or 8, bank 7 stood idle for four cycles
  while tiles 0 and 1 waited for it (the present arbiter never holds into
  a fourth cycle without a grant, which was not checked on this case);
  and the channel 0 sweep at `load_busy` 7 started straight after reset
  gave tile 2 19 requests of others. On the present arbiter, 1,200
  exploratory kept-bank draws (load_busy 7 to 12, eight round-robin
  starts, outside the bench) broke neither the bound (worst 14) nor the
  bank rule.
- The interface specification's section Throughput defines its
  conflict-free unit-stride load from a 2 KB aligned base, while the bench
  also runs 128-byte aligned conflict-free bases (all 16 cycles); the two
  definitions have not been reconciled in the text.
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
| `make tile-abstract` | the routed tile's LEF and timing views, the three corners side by side, which the top reads from its post-route ECO on |
| `make tile-abstract-tree` | the same from the tile's tree stage, which the top reads up to its detailed route, so that it can run beside the tile's route |
| `make top` | the top from RTL to GDS in one sequence, ending in the closing ECO's variant `close` |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-eco-final`, `top-close`, `top-final` | the same sequence up to one stage |
| `make lanes` | ten bench runs with every tile at 3 lanes, and the tile's refusal of 2 and 5 lanes, outside CI |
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
