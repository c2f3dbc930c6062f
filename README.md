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
placed, has its clock tree and a global route without overflow (run R21);
its detailed route and sign-off are listed below as they stand, and its
misses are in `signoff/pending`.

## Targets against results

The tile's RTL has not changed since commit `93efb3a`; the top's RTL last
changed in commit `a5bea1e`. The tile's figures come from its whole sign-off
run, repeated on a rebuild from commit `f456a97` with the same figures as the
recorded run of commit `b28d016` (`runs/signoff.csv`, excerpt in
`runs/excerpts/vlsu_tile_signoff.txt`). The top's figures come from its flow
run R21 (commit `49287cb`, RTL `a5bea1e`; record `runs/top_r18_r21_route.rst`)
unless the last column names another, and are the flow's own estimates at
global route, since the top has no sign-off run and they rest on the tile's
abstract and typical-only SRAM views.

| target | limit | tile | top | run |
| --- | --- | --- | --- | --- |
| setup at SS 0.63 V 100 C, 1.111 ns | slack >= 0 | +10.6 ps (routed, extracted) | -33.5 ps, TNS -301.6 ps, after the global-route repair (-0.6 ps after the tree) | tile sign-off; top R21 |
| hold at SS and FF | slack >= 0 | +25.1 ps SS, +8.0 ps FF | -57.7 ps after the global-route repair, on port 15's response-tag inputs | tile sign-off; top R21 |
| shift mode at 10 ns | slack >= 0 | +930 ps setup, +8.0 ps hold | not run | tile sign-off |
| static IR drop at 1.25 x gather power | 3% per rail, shared 1.0% tile, 2.0% top | 0.169% VDD, 0.183% VSS (`scripts/ir_map.py`); 0.147% at the workload's 3.64 mW | not run on a routed top | tile sign-off and `make ir-map-tile` |
| SLVT share | at most 28% of cells | 9.2% | 11.1% (placed, R6) | `scripts/vt_share.py` |
| tile outline | 2:1 at 58% | 2:1, 55.4% routed | | `scripts/check_floorplan.py` |
| channels between tiles | at most 10 um | | 9.96 um (tiles on the track grid) | top R19 to R21 |
| conflict-free 256-element unit-stride load | 16 cycles | | 16 cycles | bench `unit_stride` |
| port budgets (command and index in 500 ps, completion 555 ps, channel 720 ps) | as stated | tile budgets derived in its SDC | in the top SDC; met after the tree, but the east-end port registers are clocked up to 159.5 ps after the mean at SS (`scripts/clock_report.tcl`, limit 30 ps), which makes the hold miss above | top R21 |
| size (planned cells x 1.5) | tile 66,000, top 54,000 | 16,207 logic cells | 51,153 logic cells at synthesis | tile sign-off; top `signoff --only size` on `a5bea1e` |
| routed with no DRC beyond a stock block, LVS clean | | passed | global route without overflow; detailed route stopped at 15,833 violations after three passes | tile sign-off; top R21 |

## What is closed and what is open

Closed: the specification (the plan and the interface specification, in
`doc/`), the design review table, two Murphi models of the protocol and the
pipeline with their document (`make model`), the RTL of both levels,
the testbench with twelve runs that all pass, coverage over 90% of lines and
branches, mutants (three survivors, listed below), the four-state reset
check, the tile from RTL to GDS with SIGNOFF PASS, and the top's size.

Open, each with its figure in `signoff/pending`:

- The top's detailed route. Run R21 (tiles and memories on the track grid,
  no rows in the memory gaps, one tie cell of each kind per memory) is the
  first whose detailed route passed its first pass: 56,777 violations after
  21 minutes at 12 threads, then 18,471 and 15,833 after the next two passes
  (about 20 minutes each), mostly end-of-line and spacing on M2 to M4. It was
  not converging at that rate and was stopped in its fourth pass, so the
  top has no routed database. R19 and R20 stopped in the first pass
  (DRT-0255) at the one tracking memory in each row whose pin edge stood
  0.22 um from an M7 strap, with its pins off the M4 tracks.
- The top's timing. After the tree and its repair R21 is at -0.6 ps setup and
  -59.2 ps hold; after the global-route repair at -33.5 ps setup (TNS
  -301.6 ps, 15 endpoints) and -57.7 ps hold. The hold miss and the port
  skew come from the east-end port registers, which are clocked up to
  159.5 ps after the mean at SS: their leaves hang on long wires that the
  repair after the tree buffered (three buffers ahead of one leaf of port
  15), outside the tree builder's balance. A tree with buffers every 60 um
  (`-distance_between_buffers`) left the farthest at 148.3 ps, so the east
  end needs a clock trunk of its own or skewed leaves.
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

- Three mutants survive the top's bench: the tile's `idx_valid[1]` term of
  `index_push`, which no legal input reaches; one bank bit of a tile's busy
  view, which changes only throughput, so no functional check sees it; and
  the reset synchronizer's `scan_mode` branch, which the bench never drives
  because scan mode is only exercised by the scan shift script.

![Top of run R21 after global route: tiles (blue), memories (green), standard cells](doc/images/vlsu_r21_grt.png)

The picture is run R21's global-route database, drawn by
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
clean clone of commit `25ab37f` with an empty HOME (`.ci/run`: 4 passed,
0 failed, 24 minutes at 8 threads beside another run); the commits after it
change only the top's channel script, which CI does not run, and documents.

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
