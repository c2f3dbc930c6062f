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
and then through two rounds of the closing ECO (`make top-eco-close`, run
R26c, and `make top-eco-close3`, run R28), which read the constraints
again on the extracted parasitics, repair slew, setup and hold, and route
every signal net again; R28 also clocks the one gated group of late port
registers one delay buffer earlier. R28 has a GDS merged with the tile's
and has had the whole sign-off in both modes. Its setup at every corner,
its hold at SS, its port-register clocks, drc, routing, LVS, equivalence
with the frozen RTL, placement, grid, parasitics, mutants, bench,
coverage, gate-level simulation and power checks pass. Its hold misses by
10.6 ps at FF (0.46 ps at TT) on eight scan inputs fed from the group
that the clock tap moved, 25 pins miss the slew limit at SS, and the
static IR drop at the tracking memories misses. The misses are in
`signoff/pending`. A third round on R28 (run R29, `make top-eco-close4`)
is routed with no violation; its flow's final report reads +5.4 ps setup
and -10.2 ps hold at FF at a new endpoint in the index buffer's
controller, and it has had no sign-off.
RTL freeze is declared at commit `f1b06be`.

![Routed top of run R28: tiles (blue), memories (green), signal wires](doc/images/vlsu_r28_routed.png)

The picture is run R28's final database, drawn by `scripts/top_picture.tcl`
(supply wires hidden). The index buffers stand at the west end, the
sixteen tracking memories at the east end, and the spine's wiring runs
between the two rows of tiles.

## Targets against results

The tile's RTL has not changed since commit `93efb3a`; the top's RTL last
changed in commit `f1b06be`, the RTL freeze, whose change sign-off's `rtl`
and `equiv` checks prove equal to the netlists of R25, R26c and R28. The tile's figures come from its whole sign-off
run on commit `755a854` (SIGNOFF PASS, `runs/signoff.csv`, excerpt in
`runs/excerpts/vlsu_tile_signoff.txt`), with the same timing as its earlier
recorded runs; it was run again because its bench, the top's, reads the
top's RTL. The top's figures come from its whole sign-off run on run R28's final
database at commit `0507930` (excerpt in `runs/excerpts/vlsu_r28_signoff.txt`,
record `runs/top_r26_close.rst`), unless the last column names another.
Paths through the SRAMs rest on their typical-only timing views.

| target | limit | tile | top | run |
| --- | --- | --- | --- | --- |
| setup at SS 0.63 V 100 C, 1.111 ns | slack >= 0 | +10.6 ps (routed, extracted) | +4.9 ps (channel response input ch_rsp_tag[77]); R26c -0.04 ps, R25 -18.4 ps | sign-off of each level |
| hold at SS, TT and FF | slack >= 0 | +25.1 ps SS, +8.0 ps FF | +6.5 ps SS, -0.46 ps TT, -10.6 ps FF (0, 1, 8 endpoints, scan inputs of g_port[5] fed from g_port[3]); R26c -26.6 ps SS | sign-off |
| shift mode at 10 ns | slack >= 0 | +930 ps setup, +8.0 ps hold | setup and removal pass; hold as in func | sign-off |
| slew | 0.32 ns data, 60 ps clock | passed | 25 data pins over at SS, 5 at TT, 2 at FF (worst 0.421 ns); R26c 41 at SS, R25 694; clock slew passes | sign-off |
| port registers against the mean clock arrival | 5% of the period, 55.6 ps | passed | passed: 44.9 ps at SS, 33.4 TT, 27.4 FF (R26c 63.2 ps at SS) | sign-off |
| flat timing across the hierarchy | slack >= 0 | | inside the tiles +4.6 ps setup at SS, -0.9 ps hold at FF; the top's own -53.7 ps setup (+1.3 ps with the port budgets moved to sign-off's reference), -10.6 ps hold at FF with the flow's extraction | `scripts/flat_timing.py` on R28 |
| static IR drop | 1.6% per rail at the top (sign-off) | passed (0.169% VDD, 0.183% VSS at 1.25 x, `scripts/ir_map.py`) | 8.45% VDD, 7.54% VSS at the tracking memories as sign-off counts them; at 1.25 x with the memories at the power the requirements state 2.000% VDD (at the 2.0% limit, judged over; R26c 1.993%) and 1.700% VSS | sign-off on R28; `scripts/ir_map.py --stated-power` on R28 |
| power in the gather workload | no limit; the plan estimated about 100 mW | 3.642 mW a tile (its own run) | 185.2 mW, the tiles included | sign-off on R28 (`runs/signoff.csv`) |
| SLVT share | at most 28% of cells | 9.2% | 17.9% | `scripts/vt_share.py` on R28 |
| utilization | tile 58% at 2:1 | 2:1, 55.4% routed | 16.9% of the rows between the macros | `scripts/check_floorplan.py` on R28 |
| channels between tiles | at most 10 um | | 9.96 um (tiles on the track grid) | top R19 to R23 |
| conflict-free 256-element unit-stride load | 16 cycles | | 16 cycles | bench `unit_stride` |
| port budgets (command and index in 500 ps, completion 555 ps, channel 720 ps) | as stated | tile budgets derived in its SDC | in the top SDC; the setup miss above is at a channel port | top R23 |
| size (planned cells x 1.5) | tile 66,000, top 54,000 | 16,207 logic cells | passed (57,563 cells at synthesis, buffers and ties included) | sign-off |
| routed with no DRC beyond a stock block, LVS clean | | passed | router 0 violations, sign-off routing passes (once its stale pending row was removed); lvs passes; drc passes (268 of 1,340 windows, as the command draws them) | sign-off |
| scan flush through every chain | every chain | passed | all eight chains pass on R28 | `scripts/scan_shift.py` |

## What is closed and what is open

Closed: the specification (the plan and the interface specification, in
`doc/`), the design review table, two Murphi models of the protocol and the
pipeline with their document (`make model`), the RTL of both levels, the
testbench with twelve runs that all pass, coverage over 90% of lines and
branches, mutants (two survivors at the top, both unreachable, listed
below), the four-state reset check, the tile from RTL to GDS with SIGNOFF
PASS, the top from RTL to a routed GDS (run R28) with its setup, drc,
routing, LVS, gate-level and power checks passing, the top's port-register
clocks (sign-off's clocks check passes on R28), the top's equivalence with
the frozen RTL (`equiv` and `rtl`), and the top's size.

RTL freeze is declared at commit `f1b06be` (the plan, section "RTL freeze").
That commit's RTL change (the index buffer's stages no longer register the
row mask's bit 0, which holds in every row) and the configuration's hold of
the tiles' scan inputs at 0 in the compare (the RTL ties them, the layout's
chains drive them, and the tile reads them only in shift) make sign-off's
`equiv` and `rtl` pass on run R25's netlists; bench, coverage and mutants
pass on the frozen RTL with the same two survivors.

Open, each with its figure in `signoff/pending`:

- Top timing. R23 read -19.4 ps setup and -32.8 ps hold at sign-off, on
  grant nets routed much longer than their global-route estimate. The
  timing ECO (`flow/top/eco.tcl`, R25) brought it to -18.4 ps setup and
  -16.0 ps hold with 694 slew pins (`runs/top_r25_eco.rst`). The flow had
  read R25 as +5.1 ps because the SDC that it writes keeps the port
  budgets' reference register from the tree. The closing ECO
  (`flow/top/eco_close.tcl`, `runs/top_r26_close.rst`) reads the SDC again
  on the extracted parasitics, estimates only the nets it changes, repairs
  slew, setup and hold, and then routes every signal net again
  (`flow/top/eco_close_route.tcl`; a route that kept the untouched nets'
  wires stopped on a pin without an access point, DRT-1231). R26c, routed
  with no violation, read -0.04 ps setup at one channel response input and
  -26.6 ps hold at SS behind one clock gate whose output net the router
  took on a detour. Its second round, R28 (`make top-eco-close3`; R27, the
  same round without the clock tap, was not routed), passes setup at every
  corner (+4.9 ps at SS) and hold at SS (+6.5 ps), and misses hold by
  10.6 ps at FF and 0.46 ps at TT at eight scan inputs of `g_port[5]`'s
  response registers fed straight from `g_port[3]`'s request registers,
  whose gate the clock tap moved earlier: the stage's own timing read
  +5.1 ps there on placement estimates of the tap's two nets. 25 pins miss
  the slew limit at SS (worst 0.421 ns), on nets that the reroute made
  longer than the stage's estimate. One more round with delay cells on
  those scan inputs needs a whole reroute and was not run.
- Static IR drop at the tracking memories: 8.45% on VDD as sign-off counts
  them (R28, the grid of R23 to R26c). The locked `power.macro_mw` adds its
  1 mW per tracking memory (3 mW per index buffer) to the kit view's
  clock-pin power of 4.98 mW (2.56 mW), whereas the requirements state 1 mW
  and 3 mW in all, so that limit misstates the requirement. At the stated
  powers `scripts/ir_map.py` reads 2.000% on VDD and 1.700% on VSS on R28
  (limit 2.0% at 1.25 times, judged over; R26c 1.993%, R25 2.000%), so the
  grid has no margin there. The grid study in `runs/top_grid_study.rst` gives a grid for the
  next floorplan run that halves the drop as sign-off counts it, which
  still misses.
- Flat timing across the hierarchy (`scripts/flat_timing.py`). On R23 it
  read -302.6 ps setup at SS inside `g_tile[7]`: top nets reached tile
  inputs with up to 3.4 ns of slew, which the tile's timing view, with
  scalar input constraints, does not see. With the timing ECO's tile-input
  buffers, R28 reads +4.6 ps inside the tiles at SS and -0.9 ps hold
  inside `g_tile[0]` at FF (R26c -12.4 ps); the top's own paths read
  -53.7 ps setup at SS and -10.6 ps hold at FF with the flow's extraction.
  In the flat netlist the mean clock arrival includes the tiles'
  registers, so the port budgets count from a register inside a tile,
  where sign-off at the top counts from the top's own registers. The
  script measures both means: on R28 at SS the top's own 9,143 registers
  of `clk` are clocked 55.0 ps before the mean of all 34,583, and the
  top's input paths moved by that gap read +1.3 ps setup (sign-off +4.9 ps
  with its own extraction).
- Placed timing of the top. The trial-netlist target of placed timing at
  SS within 5% of the period (-55 ps) before the clock tree is not met at
  the top: the placement that R23 and all later runs grew from (variant w1
  of `runs/top_r22_clock_taps.rst`) read -113.6 ps before repair (R22:
  -90.6 ps), and -0.6 ps only after the repairs of the tree and global
  route stages. The tile meets it.
- The IR maps of `scripts/ir_map.py` at 1.25 times the gather power on
  R28 (`runs/ir/`): 9.84% on VDD and 8.49% on VSS at the tracking
  memories, against 2.0%, with the memories as sign-off counts them; 2.000%
  (judged over) and 1.700% with the stated memory powers; every tile
  instance passes its 3.0% with its own drop (1.20 to 2.22% as sign-off
  counts the memories, 1.19 to 1.74% at their stated power).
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
(`tests/reset_x_check.sh`). It takes about 25 minutes. It last passed on a
clean clone of commit `c01c6d8` with an empty HOME (`.ci/run`: 4 passed,
0 failed, 24 minutes at low priority beside a detailed route); the commits
after it change only records and documents.

Other targets:

| target | what it does |
| --- | --- |
| `make tile` | the tile from RTL to GDS, its abstract and its own checks |
| `make tile-checks` | SLVT share, routed utilization, port-register skew, scan shift through every chain |
| `make top-place`, `make top-grt` | the top through placement and global route, with congestion per spine cut and pictures |
| `make top-cts`, `make top` | the top through its clock tree, and on to GDS |
| `make top-eco` | the timing ECO on the routed top, its final report and GDS (variant `eco`) |
| `make top-eco-close` | the closing ECO on the timing ECO's routed top, its detailed route, final report and GDS (variant `eco_close`) |
| `make top-eco-close3` | its second round on the first round's routed top, with the clock tap for `g_port[3]`'s request gate (variant `eco_close3`, the top's final; `make top` ends with it); `-prepare` and `-route` run its two stages alone |
| `make top-eco-close2`, `make top-eco-close4` | the second round without the clock tap (variant `eco_close2`, run R27), and a third round on R28 (variant `eco_close4`, run R29) |
| `make top-checks` | the top's SLVT share, floorplan, port-register clocks and scan shift through every chain |
| `make ir-maps` | static IR maps at 1.25 times the gather power of the tile and the top, the top also with the memories at their stated power |
| `make flat-timing`, `make flat-timing-tile` | flat timing across the hierarchy at SS and FF in both modes |
| `make signoff` | every level to GDS, the sign-off command on each and the project's own checks |
| `make model` | the Murphi models |
| `signoff run signoff/vlsu_tile.toml` | the tile's whole sign-off |

Build outputs go to `build/`, which is not committed.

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
