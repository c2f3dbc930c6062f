# vlsu top level through OpenROAD-flow-scripts, results under build/vlsu

FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(ROOT)/$(BUILD)/vlsu
FLOW_VARIANT ?= base
TOP_RESULTS = $(TOP_WORK)/results/asap7/vlsu/$(FLOW_VARIANT)
TOP_ANALYSIS = $(TOP_WORK)$(if $(filter-out base,$(FLOW_VARIANT)),/$(FLOW_VARIANT))
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# From the clock tree on, the swapped scan flops may be resized like any other.
TOP_DONT_USE_LATE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
TOP_ORFS_WITH = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(THREADS) \
  $(if $(TOP_VERILOG),TOP_VERILOG="$(TOP_VERILOG)")
TOP_ORFS = $(TOP_ORFS_WITH) DONT_USE_CELLS="$(TOP_DONT_USE)"
# With the tree built, clocks are propagated and the tile is timed by its
# abstract as written, whose clock tree arcs also give the tree builder the
# tile's insertion delay.
# The closing ECO's fourth round (top-eco-close5), its patch and the checks
# of the final read the hand-off views of abstract/tables/ instead
# (flow/tile/tile.mk).
TOP_TREE_VIEWS ?= $(TILE_ABSTRACT)
TOP_ORFS_TREE = $(TOP_ORFS_WITH) DONT_USE_CELLS="$(TOP_DONT_USE_LATE)" TILE_VIEWS=$(TOP_TREE_VIEWS)

.PHONY: top-eco top-eco-close top-eco-close-route top-eco-close2 top-eco-close2-prepare top-eco-close2-route top-eco-close3 top-eco-close3-prepare top-eco-close3-route top-eco-close4 top-eco-close4-prepare top-eco-close4-route top-eco-close5 top-eco-close5-prepare top-eco-close5-route top-eco-patch top-eco-patch-prepare top-eco-patch-route top-eco-finish top-eco-stage top-eco-prepare top top-synth top-floorplan top-gpl top-place top-grt top-congestion top-bumps top-pictures top-timing top-tile-views top-place-repair top-cts top-route top-droute top-final top-dfinal

KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
TILE_ABSTRACT ?= $(firstword $(patsubst %/vlsu_tile.lef,%,$(wildcard $(ROOT)/$(BUILD)/vlsu_tile/abstract/vlsu_tile.lef)) $(ROOT)/$(BUILD)/flow_scratch_top)

# The tile's Liberty without its clock tree arcs, for timing with ideal clocks
TILE_VIEWS = $(TOP_WORK)/tile_views

top-tile-views: $(TILE_VIEWS)/vlsu_tile_slow.lib

$(TILE_VIEWS)/vlsu_tile_slow.lib: $(TILE_ABSTRACT)/vlsu_tile_slow.lib $(TILE_ABSTRACT)/vlsu_tile_fast.lib $(ROOT)/scripts/top_tile_views.py
	mkdir -p $(TILE_VIEWS)
	python3 $(ROOT)/scripts/top_tile_views.py $(TILE_ABSTRACT) $(TILE_VIEWS)

top-synth: top-tile-views
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan
	$(MAKE) top-bumps

top-gpl: top-floorplan
	$(TOP_ORFS) 3_3_place_gp

# The pin plan must come through placement unchanged: the flow's pin placer
# moves every pin that is not fixed.
TOP_PINS_MOVED = \[INFO PPL-0002\] Number of I/O +[1-9]

top-place: top-floorplan
	$(TOP_ORFS) place
	! grep -E '$(TOP_PINS_MOVED)' $(TOP_WORK)/logs/asap7/vlsu/$(FLOW_VARIANT)/3_2_place_iop.log

# Setup repair of the placed top, for judging placed slack (CTS starts from 3_place)
top-place-repair: top-place
	$(TOP_ORFS) do-3_6_place_repair_timing

top-grt: top-place
	$(MAKE) top-congestion
	$(MAKE) top-pictures

top-bumps:
	TOP_RESULTS=$(TOP_RESULTS) TOP_FLOW=$(ROOT)/flow/top BUMP_SOURCES=$(TOP_WORK)/bump_sources.toml \
	openroad -no_init -no_splash -exit -threads $(THREADS) \
	  -log $(TOP_WORK)/bumps.log $(ROOT)/scripts/top_bumps.tcl

top-congestion:
	mkdir -p $(TOP_ANALYSIS)
	TOP_RESULTS=$(TOP_RESULTS) TOP_FLOW=$(ROOT)/flow/top TOP_WORK=$(TOP_ANALYSIS) \
	openroad -no_init -no_splash -exit -threads $(THREADS) \
	  -log $(TOP_ANALYSIS)/congestion.log $(ROOT)/scripts/top_congestion.tcl

top-pictures:
	$(PYTHON_EXE) $(ROOT)/scripts/top_pictures.py $(TOP_ANALYSIS)/5_1_grt.def $(TOP_ANALYSIS)/congestion_map.txt \
	  $(TOP_WORK)/pictures $(KIT_LEF)/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(KIT_LEF)/fakeram7_64x256.lef $(KIT_LEF)/fakeregfile_32x46.lef $(TILE_ABSTRACT)/vlsu_tile.lef

top-timing:
	TOP_RESULTS=$(TOP_RESULTS) TILE_VIEWS=$(TILE_VIEWS) \
	openroad -no_init -no_splash -exit -threads $(THREADS) \
	  -log $(TOP_ANALYSIS)/place_timing.log $(ROOT)/scripts/top_place_timing.tcl

# Clock tree with the memories on the register tree, and repair against it
top-cts: top-place
	$(TOP_ORFS_TREE) cts

# Global route first, judged on its overflow, then detailed route and fill
top-route: top-cts
	$(TOP_ORFS_TREE) grt
	awk '/^Total +[0-9]+ +[0-9]+ /{ seen = 1; if ($$NF != 0) over = 1 } END { exit !seen || over }' $(TOP_WORK)/logs/asap7/vlsu/$(FLOW_VARIANT)/5_1_grt.log
	$(TOP_ORFS_TREE) route

# Detailed route and fill again from the saved global-route database, for a
# run whose earlier stages are unchanged
top-droute:
	$(TOP_ORFS_TREE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, parasitics and GDS merged with the tile's. The threshold
# swap ahead of the final report reads parasitics extracted in a session of
# their own.
TOP_FINAL_STEPS = \
	$(TOP_ORFS_TREE) run RUN_SCRIPT=$(ROOT)/flow/common/route_parasitics.tcl RUN_LOG_NAME_STEM=route_parasitics && \
	$(TOP_ORFS_TREE) finish

top-final: top-route
	$(TOP_ORFS_TREE) $(TOP_RESULTS)/6_1_fill.odb
	$(TOP_FINAL_STEPS)

# The same from the routed database of top-droute
top-dfinal:
	$(TOP_ORFS_TREE) do-6_1_fill do-6_1_fill.sdc
	$(TOP_FINAL_STEPS)

# Timing ECO on the routed top, against the parasitics extracted for its
# final report, into a variant of its own. Its fill, parasitics, final
# report and GDS follow by the single-step targets, so that the variant
# needs none of the earlier stages' files.
ECO_SOURCE ?= $(TOP_WORK)/results/asap7/vlsu/base

ECO_SCRIPT ?= $(ROOT)/flow/top/eco.tcl
ECO_ARGS ?=

top-eco:
	$(MAKE) top-eco-stage FLOW_VARIANT=eco ECO_SOURCE=$(TOP_RESULTS)

# Closing ECO on the timing ECO's routed database: repairs and fresh guides
# (flow/top/eco_close.tcl, database 5_4_eco_guided.odb), then the detailed
# route (flow/top/eco_close_route.tcl), which top-eco-close-route starts
# again on its own. The net named is that of the one spacing marker which
# run R25 left. make top runs it, then its second round with the clock tap
# (top-eco-close3) and its third round (top-eco-close4), whose variant is
# the top's final. Its fourth round (top-eco-close5, run R30) and the patch
# on it (top-eco-patch, run R30b) stand apart: neither has landed.

top-eco-close:
	$(MAKE) top-eco-stage FLOW_VARIANT=eco_close ECO_SOURCE=$(TOP_WORK)/results/asap7/vlsu/eco \
	  ECO_SCRIPT=$(ROOT)/flow/top/eco_close.tcl ECO_ARGS="ECO_REROUTE_NETS=u_channels/u_crossbar/net26519" \
	  ECO_ROUTE=$(ROOT)/flow/top/eco_close_route.tcl

top-eco-close-route:
	$(MAKE) top-eco-finish FLOW_VARIANT=eco_close ECO_ROUTE=$(ROOT)/flow/top/eco_close_route.tcl

# A second round of the closing ECO on the first round's routed database
# (run R27), whose repair stage can run alone (top-eco-close2-prepare)
top-eco-close2:
	$(MAKE) top-eco-stage FLOW_VARIANT=eco_close2 ECO_SOURCE=$(TOP_WORK)/results/asap7/vlsu/eco_close \
	  ECO_SCRIPT=$(ROOT)/flow/top/eco_close.tcl ECO_ROUTE=$(ROOT)/flow/top/eco_close_route.tcl

top-eco-close2-prepare:
	$(MAKE) top-eco-prepare FLOW_VARIANT=eco_close2 ECO_SOURCE=$(TOP_WORK)/results/asap7/vlsu/eco_close \
	  ECO_SCRIPT=$(ROOT)/flow/top/eco_close.tcl

top-eco-close2-route:
	$(MAKE) top-eco-finish FLOW_VARIANT=eco_close2 ECO_ROUTE=$(ROOT)/flow/top/eco_close_route.tcl

# The same round with the clock tap of flow/top/eco_close.tcl (run R28):
# g_port[3]'s request gate, whose registers were the port registers more
# than 45 ps from the mean in R26c, is clocked one delay buffer earlier.
ECO_CLOSE3_TAPS = u_channels/g_port[3].u_port/u_request_gate/u_icg delaybuf_42_clk

top-eco-close3:
	$(MAKE) top-eco-close3-prepare
	$(MAKE) top-eco-close3-route

top-eco-close3-prepare:
	$(MAKE) top-eco-prepare FLOW_VARIANT=eco_close3 ECO_SOURCE=$(TOP_WORK)/results/asap7/vlsu/eco_close \
	  ECO_SCRIPT=$(ROOT)/flow/top/eco_close.tcl ECO_ARGS='ECO_CLOCK_TAPS="$(ECO_CLOSE3_TAPS)"'

top-eco-close3-route:
	$(MAKE) top-eco-finish FLOW_VARIANT=eco_close3 ECO_ROUTE=$(ROOT)/flow/top/eco_close_route.tcl

# A third round on R28, the hold and slew misses that its sign-off found
# (run R29); the clock tap is already in R28's database.
top-eco-close4:
	$(MAKE) top-eco-close4-prepare
	$(MAKE) top-eco-close4-route

top-eco-close4-prepare:
	$(MAKE) top-eco-prepare FLOW_VARIANT=eco_close4 ECO_SOURCE=$(TOP_WORK)/results/asap7/vlsu/eco_close3 \
	  ECO_SCRIPT=$(ROOT)/flow/top/eco_close.tcl

top-eco-close4-route:
	$(MAKE) top-eco-finish FLOW_VARIANT=eco_close4 ECO_ROUTE=$(ROOT)/flow/top/eco_close_route.tcl

# A fourth round on R29c (run R30), with the tile's hand-off views whose
# setup and hold follow the transitions at its pins and carry the derates.
# It starts from R29c's final database, which holds the threshold swaps of
# its final report, with the parasitics extracted before them (the swaps
# keep every footprint and wire).
TOP_CLOSE5 = TOP_TREE_VIEWS=$(TILE_ABSTRACT)/tables FLOW_VARIANT=eco_close5

top-eco-close5:
	$(MAKE) top-eco-close5-prepare
	$(MAKE) top-eco-close5-route

top-eco-close5-prepare:
	$(MAKE) top-eco-prepare $(TOP_CLOSE5) ECO_SOURCE=$(TOP_WORK)/results/asap7/vlsu/eco_close4 \
	  ECO_SOURCE_DB=6_final ECO_SCRIPT=$(ROOT)/flow/top/eco_close.tcl ECO_ARGS=ECO_SLEW_BUFFERS=300

top-eco-close5-route:
	$(MAKE) top-eco-finish $(TOP_CLOSE5) ECO_ROUTE=$(ROOT)/flow/top/eco_close_route.tcl

# A patch on R30 (run R30b): its full reroute left about a hundred nets
# 50 to 130 um longer than R29's, and setup at -56 ps after the final
# report's swaps. The same repairs against the same views, with only the
# nets on changed cells routed again and every other wire kept.
TOP_PATCH = TOP_TREE_VIEWS=$(TILE_ABSTRACT)/tables FLOW_VARIANT=eco_patch

top-eco-patch:
	$(MAKE) top-eco-patch-prepare
	$(MAKE) top-eco-patch-route

top-eco-patch-prepare:
	$(MAKE) top-eco-prepare $(TOP_PATCH) ECO_SOURCE=$(TOP_WORK)/results/asap7/vlsu/eco_close5 \
	  ECO_SOURCE_DB=6_final ECO_SCRIPT=$(ROOT)/flow/top/eco_close.tcl ECO_ARGS="ECO_SLEW_BUFFERS=300 ECO_PATCH=1"

# The first two tries of its route stopped on scan-enable pins of kept nets
# that the router could not reach (DRT-1231), so every scan-enable net is
# routed again with the patch. Its route ran at 10 threads.
top-eco-patch-route:
	$(MAKE) top-eco-finish $(TOP_PATCH) ECO_ROUTE=$(ROOT)/flow/top/eco_patch_route.tcl ECO_PATCH_SCAN_ENABLE=1

top-eco-stage: top-eco-prepare
	$(MAKE) top-eco-finish

ECO_SOURCE_DB ?= 5_route

top-eco-prepare:
	mkdir -p $(TOP_RESULTS)
	cp $(ECO_SOURCE)/$(ECO_SOURCE_DB).odb $(TOP_RESULTS)/5_4_eco_in.odb
	cp $(ECO_SOURCE)/$(ECO_SOURCE_DB).sdc $(TOP_RESULTS)/5_4_eco_in.sdc
	$(TOP_ORFS_TREE) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SPEF=$(ECO_SOURCE)/6_1_fill.spef $(ECO_ARGS)

# The ECO's own detailed route where it has one, then fill, parasitics,
# the final report and the GDS
ECO_ROUTE ?=

top-eco-finish:
	$(if $(ECO_ROUTE),$(TOP_ORFS_TREE) run RUN_SCRIPT=$(ECO_ROUTE) RUN_LOG_NAME_STEM=5_5_eco_route)
	$(TOP_ORFS_TREE) do-6_1_fill do-6_1_fill.sdc
	$(TOP_ORFS_TREE) run RUN_SCRIPT=$(ROOT)/flow/common/route_parasitics.tcl RUN_LOG_NAME_STEM=route_parasitics
	$(TOP_ORFS_TREE) do-6_final.sdc do-6_report do-gds

top: top-final
	$(MAKE) top-eco
	$(MAKE) top-eco-close
	$(MAKE) top-eco-close3
	$(MAKE) top-eco-close4

# The project's own checks of the routed top: SLVT share, utilization and
# floorplan, port-register clocks at each corner and a shift through every chain
TOP_CHAINS = $(foreach k,0 1 2 3 4 5,--chain 'scan_in[$(k)]:scan_out[$(k)]:clk') \
  $(foreach k,6 7,--chain 'scan_in[$(k)]:scan_out[$(k)]:ring_clk')

TOP_FINAL = $(TOP_WORK)/results/asap7/vlsu/eco_close4

top-checks: top
	python3 $(ROOT)/scripts/vt_share.py $(TOP_FINAL)/6_final.def --max-slvt 0.28
	python3 $(ROOT)/scripts/check_floorplan.py vlsu --routed
	for corner in slow fast; do \
	  $(TOP_ORFS_WITH) DONT_USE_CELLS="$(TOP_DONT_USE_LATE)" TILE_VIEWS=$(TILE_ABSTRACT)/tables run RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_final_$$corner CORNERS=$$corner \
	    CLOCK_ODB=$(TOP_FINAL)/6_final.odb CLOCK_SPEF=$(TOP_FINAL)/6_final.spef \
	    CLOCK_SDC=$(ROOT)/constraints/vlsu.func.sdc || exit 1; \
	done
	python3 $(ROOT)/scripts/scan_shift.py $(TOP_FINAL)/6_final.v --top vlsu \
	  --block vlsu_tile=$(TILE_RESULTS)/6_final.v \
	  --model $(ROOT)/tb/models/fakeram7_64x256.sv --model $(ROOT)/tb/models/fakeregfile_32x46.sv \
	  --hold scan_mode=1 --work $(TOP_WORK)/scan_shift --jobs $(THREADS) $(TOP_CHAINS)
