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
placed and globally routed but not yet routed, so it has no sign-off run;
its misses are listed in `signoff/pending`.

## Targets against results

The RTL has not changed since commit `93efb3a`. The tile's figures come
from its sign-off run at commit `b28d016`, and the top's from its flow runs
R9 to R12c on the same RTL, as the last column names.
The tile's figures are from its whole sign-off run (`runs/signoff.csv`,
excerpt in `runs/excerpts/vlsu_tile_signoff.txt`); the top's are from its
flow runs, recorded in `runs/`.

| target | limit | tile | top | run |
| --- | --- | --- | --- | --- |
| setup at SS 0.63 V 100 C, 1.111 ns | slack >= 0 | +10.6 ps (routed, extracted) | -804 ps (placed, before repair) | tile sign-off; top R12c |
| hold at SS and FF | slack >= 0 | +25.1 ps SS, +8.0 ps FF | not run | tile sign-off |
| shift mode at 10 ns | slack >= 0 | +930 ps setup, +8.0 ps hold | not run | tile sign-off |
| static IR drop at 1.25 x gather power | 3% per rail, shared 1.0% tile, 2.0% top | 0.18% (0.147% at the workload's 3.64 mW) | not run | tile sign-off |
| SLVT share | at most 28% of cells | 9.2% | 11.1% (placed, R6) | `scripts/vt_share.py` |
| tile outline | 2:1 at 58% | 2:1, 55.4% routed | | `scripts/check_floorplan.py` |
| channels between tiles | at most 10 um | | 9.99 um | top R11 |
| conflict-free 256-element unit-stride load | 16 cycles | | 16 cycles | bench `unit_stride` |
| port budgets (command and index in 500 ps, completion 555 ps, channel 720 ps) | as stated | tile budgets derived in its SDC | in the top SDC; timing not met | top early run |
| size (planned cells x 1.5) | tile 66,000, top 54,000 | 16,207 logic cells | 57,093 counted at synthesis | tile sign-off; top R9 |
| routed with no DRC beyond a stock block, LVS clean | | passed | not routed | tile sign-off |

## What is closed and what is open

Closed: the specification (the plan and the interface specification, in
`doc/`), the design review table, two Murphi models of the protocol and the
pipeline with their document (`make model`), the RTL of both levels,
the testbench with twelve runs that all pass, coverage over 90% of lines and
branches, mutants (27 of 30 and 19 of 20 caught), the four-state reset check,
and the tile from RTL to GDS with SIGNOFF PASS.

Open, each with its figure in `signoff/pending`:

- The top's own logic is 57,093 cells at synthesis against the 54,000 that
  the size check allows. The arbiters, tag lists, crossbar and index front
  end are two thirds of it, so the cut needs RTL changes.
- The top misses placed timing by 804 ps before repair (run R12c, TNS
  -46.3 ns). The worst paths are in the channel port whose tracking memory
  stands 80 um west of its return pins: the returned-tag check and the
  memory read enable span that distance in one cycle.
- The top's global route overflows. With the port buffers held in their
  edge regions, only a route without rip-up finishes (174,713, run R12c);
  with rip-up the router stops on GRT-0229 at the east edge. The overflow
  lies along the tile edges that face the spine and in the east-end corners.
  Pictures: `doc/images/vlsu_placed_r12c.png`, `doc/images/vlsu_congestion_r12c.png`.
- The top's clock tree, routing, GDS, sign-off, flat timing across the
  hierarchy and IR maps at 1.25 times are not run yet.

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
(`tests/reset_x_check.sh`). It takes about 25 minutes.

Other targets:

| target | what it does |
| --- | --- |
| `make tile` | the tile from RTL to GDS, its abstract and its own checks |
| `make tile-checks` | SLVT share, routed utilization, port-register skew, scan shift through every chain |
| `make top-place`, `make top-grt` | the top through placement and global route, with congestion per spine cut and pictures |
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
