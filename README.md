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
placed, has its clock tree and a global route without overflow that meets
setup and hold at the flow's estimate (run R22); its detailed route had not
converged when it was stopped, so it has no GDS and no sign-off run. Its
misses are in `signoff/pending`.

## Targets against results

The tile's RTL has not changed since commit `93efb3a`; the top's RTL last
changed in commit `a5bea1e`. The tile's figures come from its whole sign-off
run, repeated on a rebuild from commit `f456a97` with the same figures as the
recorded run of commit `b28d016` (`runs/signoff.csv`, excerpt in
`runs/excerpts/vlsu_tile_signoff.txt`). The top's figures come from its flow
run R22 (commit `bcce756`, RTL `a5bea1e`; record `runs/top_r22_clock_taps.rst`)
unless the last column names another, and are the flow's own estimates at
global route, since the top has no sign-off run and they rest on the tile's
abstract and typical-only SRAM views.

| target | limit | tile | top | run |
| --- | --- | --- | --- | --- |
| setup at SS 0.63 V 100 C, 1.111 ns | slack >= 0 | +10.6 ps (routed, extracted) | +0.8 ps, TNS 0, after the global-route repair (+0.7 ps after the tree) | tile sign-off; top R22 |
| hold at SS and FF | slack >= 0 | +25.1 ps SS, +8.0 ps FF | +9.9 ps after the global-route repair (10 ps repair margin) | tile sign-off; top R22 |
| shift mode at 10 ns | slack >= 0 | +930 ps setup, +8.0 ps hold | not run | tile sign-off |
| static IR drop at 1.25 x gather power | 3% per rail, shared 1.0% tile, 2.0% top | 0.169% VDD, 0.183% VSS (`scripts/ir_map.py`); 0.147% at the workload's 3.64 mW | not run on a routed top | tile sign-off and `make ir-map-tile` |
| SLVT share | at most 28% of cells | 9.2% | 11.1% (placed, R6) | `scripts/vt_share.py` |
| tile outline | 2:1 at 58% | 2:1, 55.4% routed | | `scripts/check_floorplan.py` |
| channels between tiles | at most 10 um | | 9.96 um (tiles on the track grid) | top R19 to R22 |
| conflict-free 256-element unit-stride load | 16 cycles | | 16 cycles | bench `unit_stride` |
| port budgets (command and index in 500 ps, completion 555 ps, channel 720 ps) | as stated | tile budgets derived in its SDC | in the top SDC; met at global route, with the port registers within 51.7 ps of the mean of all registers at SS and 37.6 ps at FF (`scripts/clock_report.tcl`, limit 5% of the period, 55.6 ps; placement parasitics) | top R22 |
| size (planned cells x 1.5) | tile 66,000, top 54,000 | 16,207 logic cells | 51,153 logic cells at synthesis | tile sign-off; top `signoff --only size` on `a5bea1e` |
| routed with no DRC beyond a stock block, LVS clean | | passed | global route without overflow; detailed route stopped at 2,032 violations after eleven passes, 2,000 of them in the index channels | tile sign-off; top R22 |

## What is closed and what is open

Closed: the specification (the plan and the interface specification, in
`doc/`), the design review table, two Murphi models of the protocol and the
pipeline with their document (`make model`), the RTL of both levels,
the testbench with twelve runs that all pass, coverage over 90% of lines and
branches, mutants (two survivors, both unreachable, listed below), the four-state reset
check, the tile from RTL to GDS with SIGNOFF PASS, and the top's size.

Open, each with its figure in `signoff/pending`:

- The top's detailed route. Run R22 passed 66,039, 22,249, 19,220, 5,717
  and then 4,290 down to 2,032 violations in eleven passes (8 to 30 minutes
  each at 12 threads) and was stopped, so the top has no routed database.
  After pass 10 the router's report put 2,000 of its markers in the two
  index-buffer channels of the west head, where the cell area reaches 97%
  of a 10 um square, and 32 over the channel arbiters in the spine's
  middle. Hold repair had put 1,085 delay cells in
  those channels, on the paths into the memories, whose inputs each have a
  50 ps hold check and which the tree clocked one buffer after their
  registers. `flow/top/memory_clock_skew.tcl` (commit `a3f0cc9`) now clocks
  every memory about 80 ps ahead of its registers: on R22's placement it
  left 360 delay cells in the channels, with setup and hold met at global
  route, but two squares stay above 85%. The channels are now also left out
  of the west-head placement region (commit after `a3f0cc9`): with both
  changes, variant w1 of R22's floorplan reaches 77% at most, keeps 26
  delay cells in the channels, and reads -0.6 ps setup (one endpoint) and
  +10.0 ps hold after the global-route repair. It is not routed yet.
- The top's clock. Four clock taps, one for each quarter of the die, carry
  every sink but the tiles (R22). Before them the builder split the
  registers into halves of equal count rather than equal area and the
  east-end port registers came 159.5 ps after the mean (R21). The port
  registers now lie within 51.7 ps of the mean at SS against 55.6 ps, with
  placement parasitics only, so the margin is small.
- The top's GDS, sign-off, flat timing across the hierarchy, IR maps at
  1.25 times and scan flush on the final netlists. The scripts for the last
  three exist (`scripts/ir_map.py`, `scripts/scan_shift.py` with `--block`,
  and `scripts/flat_timing.py`). The scan flush passes on all eight top
  chains of run R17's netlist after the clock tree; flat timing and IR maps
  pass on the tile alone.
- The top's runs R1 to R15 were placed with pins that the flow's pin placer
  had moved, not the pin plan (found in R16), and R1 to R17 were legalized
  with the placement regions, which moved the east end's cells into the
  region's corners (found in R18); their congestion and timing figures are
  not those of the plan.

- Two of the 30 mutants that the sign-off draws at the top survive its
  bench (control mutants 20 of 20 killed), and neither can be reached by a
  legal input. One is the tile's `idx_valid[1]` term of `index_push`: the
  front end's element mask is a prefix, so the second valid bit is never set
  without the first. The other is one input bit of the window's late busy
  view of channel 13, which holds the busy bits of channels 0 to 12 and is
  used only when channel 13 is selected, and the channel select is one-hot.
  The bench now also checks the exact bank spacing that a waiting tile gets
  (`bank_pairs`, `bank_claims` and a stride-0 sweep of every bank) and a
  reset phase in scan mode, which kill the earlier survivors in the
  arbiter's bank claims and in the reset synchronizer's scan bypass. A
  hand-made fault that drops the bank claim of a tile's second request
  register still passes the bench; the sign-off's draw does not contain it.

![Top of run R22 after global route: tiles (blue), memories (green), standard cells](doc/images/vlsu_r22_grt.png)

The picture is run R22's global-route database, drawn by
`scripts/top_picture.tcl` (supply wires hidden). Also
`doc/images/vlsu_congestion_r13.png` (global-route usage of R13).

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
clean clone of commit `3959eb0` with an empty HOME (`.ci/run`: 4 passed,
0 failed, 24 minutes at 8 threads beside another run); the commits after it
change only the top's placement regions, which CI does not run, and
documents.

Other targets:

| target | what it does |
| --- | --- |
| `make tile` | the tile from RTL to GDS, its abstract and its own checks |
| `make tile-checks` | SLVT share, routed utilization, port-register skew, scan shift through every chain |
| `make top-place`, `make top-grt` | the top through placement and global route, with congestion per spine cut and pictures |
| `make top-cts`, `make top` | the top through its clock tree, and on to GDS |
| `make top-checks` | the top's SLVT share, floorplan, port-register clocks and scan shift through every chain |
| `make ir-maps` | static IR maps at 1.25 times the gather power of the tile and the top |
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
