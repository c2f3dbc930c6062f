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
and then through the closing ECO of `make top-eco-close` (run R26c), which
reads the constraints again on the extracted parasitics, repairs slew,
setup and hold, and routes every signal net again. R26c has a GDS merged
with the tile's and has had the whole sign-off in both modes. Its drc,
routing, LVS, equivalence with the frozen RTL, placement, grid,
parasitics, mutants, bench, coverage, gate-level simulation and power
checks pass. Its setup misses by 0.04 ps at one channel response input,
its hold by 26.6 ps at scan inputs behind one clock gate whose output net
the router took on a detour, 41 pins miss the slew limit, 48 late port
registers miss the clock limit, and the static IR drop at the tracking
memories misses. The misses are in `signoff/pending`. A second round of
the closing ECO on R26c (run R27) has run its repair stage, which clears
setup, hold and all but one slew pin in the flow's own timing; its
detailed route had not finished when these figures were written. RTL freeze is declared at commit `f1b06be`.

![Routed top of run R26c: tiles (blue), memories (green), signal wires](doc/images/vlsu_r26c_routed.png)

The picture is run R26c's final database, drawn by `scripts/top_picture.tcl`
(supply wires hidden). The index buffers stand at the west end, the
sixteen tracking memories at the east end, and the spine's wiring runs
between the two rows of tiles.

## Targets against results

The tile's RTL has not changed since commit `93efb3a`; the top's RTL last
changed in commit `f1b06be`, the RTL freeze, whose change sign-off's `rtl`
and `equiv` checks prove equal to the netlists of R25 and R26c. The tile's figures come from its whole sign-off
run on commit `755a854` (SIGNOFF PASS, `runs/signoff.csv`, excerpt in
`runs/excerpts/vlsu_tile_signoff.txt`), with the same timing as its earlier
recorded runs; it was run again because its bench, the top's, reads the
top's RTL. The top's figures come from its whole sign-off run on run R26c's final
database at commit `b15d4a2` (excerpt in `runs/excerpts/vlsu_r26_signoff.txt`,
record `runs/top_r26_close.rst`), unless the last column names another.
Paths through the SRAMs rest on their typical-only timing views.

| target | limit | tile | top | run |
| --- | --- | --- | --- | --- |
| setup at SS 0.63 V 100 C, 1.111 ns | slack >= 0 | +10.6 ps (routed, extracted) | -0.04 ps, 1 endpoint (channel response input ch_rsp_tag[71]); R25 -18.4 ps, 38 endpoints | sign-off of each level |
| hold at SS, TT and FF | slack >= 0 | +25.1 ps SS, +8.0 ps FF | -26.6 ps SS, -9.2 TT, -8.5 FF (5, 5, 16 endpoints, scan inputs of the spine's tables) | sign-off |
| shift mode at 10 ns | slack >= 0 | +930 ps setup, +8.0 ps hold | setup and removal pass; hold as in func | sign-off |
| slew | 0.32 ns data, 60 ps clock | passed | 41 data pins over at SS, 6 at TT, 4 at FF (repeater inputs, worst 0.435 ns); R25 694 at SS; clock slew passes | sign-off |
| port registers against the mean clock arrival | 5% of the period, 55.6 ps | passed | 63.2 ps at SS, 48 of 2,639 over (late, east end); TT and FF pass | sign-off |
| flat timing across the hierarchy | slack >= 0 | | inside the tiles +4.7 ps setup at SS, -12.4 ps hold at FF; the top's own -57.3 ps setup (-3.5 ps with the port budgets moved to sign-off's reference), -26.6 ps hold with the flow's extraction | `scripts/flat_timing.py` on R26c |
| static IR drop | 1.6% per rail at the top (sign-off) | passed (0.169% VDD, 0.183% VSS at 1.25 x, `scripts/ir_map.py`) | 8.45% VDD, 7.54% VSS at the tracking memories as sign-off counts them; at 1.25 x with the memories at the power the requirements state 1.993% VDD (51 uV inside the 2.0% limit) and 1.700% VSS | sign-off on R26c; `scripts/ir_map.py --stated-power` |
| power in the gather workload | no limit; the plan estimated about 100 mW | 3.642 mW a tile (its own run) | 185.2 mW, the tiles included | sign-off on R26c (`runs/signoff.csv`) |
| SLVT share | at most 28% of cells | 9.2% | 18.0% | `scripts/vt_share.py` on R26c |
| utilization | tile 58% at 2:1 | 2:1, 55.4% routed | 16.8% of the rows between the macros | `scripts/check_floorplan.py` on R26c |
| channels between tiles | at most 10 um | | 9.96 um (tiles on the track grid) | top R19 to R23 |
| conflict-free 256-element unit-stride load | 16 cycles | | 16 cycles | bench `unit_stride` |
| port budgets (command and index in 500 ps, completion 555 ps, channel 720 ps) | as stated | tile budgets derived in its SDC | in the top SDC; the setup miss above is at a channel port | top R23 |
| size (planned cells x 1.5) | tile 66,000, top 54,000 | 16,207 logic cells | passed (57,563 cells at synthesis, buffers and ties included) | sign-off |
| routed with no DRC beyond a stock block, LVS clean | | passed | router 0 violations, sign-off routing passes (once its stale pending row was removed); lvs passes; drc passes (268 of 1,340 windows, as the command draws them) | sign-off |
| scan flush through every chain | every chain | passed | all eight chains pass on R26c | `scripts/scan_shift.py` |

## What is closed and what is open

Closed: the specification (the plan and the interface specification, in
`doc/`), the design review table, two Murphi models of the protocol and the
pipeline with their document (`make model`), the RTL of both levels, the
testbench with twelve runs that all pass, coverage over 90% of lines and
branches, mutants (two survivors at the top, both unreachable, listed
below), the four-state reset check, the tile from RTL to GDS with SIGNOFF
PASS, the top from RTL to a routed GDS (run R26c) with its drc, routing,
LVS, gate-level and power checks passing, the top's equivalence with the frozen RTL (`equiv`
and `rtl`), and the top's size.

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
  with no violation, reads -0.04 ps setup at one channel response input,
  -26.6 ps hold at SS at five scan inputs of the spine's `g_table[0]`,
  whose clock gate's output net the router took on a detour, -8.5 ps hold
  at FF at scan inputs, and 41 slew pins at repeater inputs whose nets the
  ECO had estimated from placement. A second round on R26c (R27, `make
  top-eco-close2`) reads +0.5 ps setup and +5.1 ps hold after its repair
  stage, with one input at 323 ps; its route had not finished.
- Top clock. The timing ECO splits slow clock nets and delays the early
  port registers: on R26c the clock slew passes and 48 port registers,
  late ones at the east end, stay up to 63.2 ps from the mean at SS (R25
  62.9 ps, R23 99.8 ps over 732 registers). Those need a shorter tree to
  the east end.
- Static IR drop at the tracking memories: 8.45% on VDD as sign-off counts
  them (R26c, the grid of R23 and R25). The locked `power.macro_mw` adds its
  1 mW per tracking memory (3 mW per index buffer) to the kit view's
  clock-pin power of 4.98 mW (2.56 mW), whereas the requirements state 1 mW
  and 3 mW in all, so that limit misstates the requirement. At the stated
  powers `scripts/ir_map.py` reads 1.993% on VDD and 1.700% on VSS on R26c
  (limit 2.0% at 1.25 times; 51 uV inside it, R25 2.000%), so the margin
  is nil. The grid study in `runs/top_grid_study.rst` gives a grid for the
  next floorplan run that halves the drop as sign-off counts it, which
  still misses.
- Flat timing across the hierarchy (`scripts/flat_timing.py`). On R23 it
  read -302.6 ps setup at SS inside `g_tile[7]`: top nets reached tile
  inputs with up to 3.4 ns of slew, which the tile's timing view, with
  scalar input constraints, does not see. With the timing ECO's tile-input
  buffers, R26c reads +4.7 ps inside the tiles at SS and -12.4 ps hold
  inside `g_tile[0]` at FF; the top's own paths read -57.3 ps setup and
  -26.6 ps hold with the flow's extraction. In the flat netlist the mean
  clock arrival includes the tiles' registers, so the port budgets count
  from a register inside a tile, where sign-off at the top counts from the
  top's own registers. The script measures both means: on R26c at SS the
  top's own 9,143 registers of `clk` are clocked 53.8 ps before the mean
  of all 34,583, and the top's input paths moved by that gap read -3.5 ps
  setup (sign-off -0.04 ps with its own extraction).
- Placed timing of the top. The trial-netlist target of placed timing at
  SS within 5% of the period (-55 ps) before the clock tree is not met at
  the top: the placement that R23 and all later runs grew from (variant w1
  of `runs/top_r22_clock_taps.rst`) read -113.6 ps before repair (R22:
  -90.6 ps), and -0.6 ps only after the repairs of the tree and global
  route stages. The tile meets it.
- The IR maps of `scripts/ir_map.py` at 1.25 times the gather power on
  R26c (`runs/ir/`): 9.84% on VDD and 8.49% on VSS at the tracking
  memories, against 2.0%, with the memories as sign-off counts them; 1.993%
  and 1.700% with the stated memory powers; every tile instance passes its
  3.0% with its own drop (1.20 to 1.72%).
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
clean clone of commit `1fc4a44` with an empty HOME (`.ci/run`: 4 passed,
0 failed, 18 minutes beside a detailed route at low priority); the commits
after it change only records and documents.

Other targets:

| target | what it does |
| --- | --- |
| `make tile` | the tile from RTL to GDS, its abstract and its own checks |
| `make tile-checks` | SLVT share, routed utilization, port-register skew, scan shift through every chain |
| `make top-place`, `make top-grt` | the top through placement and global route, with congestion per spine cut and pictures |
| `make top-cts`, `make top` | the top through its clock tree, and on to GDS |
| `make top-eco` | the timing ECO on the routed top, its final report and GDS (variant `eco`) |
| `make top-eco-close` | the closing ECO on the timing ECO's routed top, its detailed route, final report and GDS (variant `eco_close`, the top's final; `make top` ends with it) |
| `make top-eco-close2` | a second round of the closing ECO on the first round's routed top (variant `eco_close2`); `make top-eco-close2-prepare` runs its repair stage alone |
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
