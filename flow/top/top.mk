# vlsu top level through OpenROAD-flow-scripts, results under build/vlsu
#
# make top runs one sequence: synthesis, floorplan, placement with its setup
# repair, the clock tree with its fixes and repair, global route with repair
# on its parasitics, one detailed route, one post-route ECO that routes only
# the nets on changed cells (variant eco), and the final report and GDS.

FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(ROOT)/$(BUILD)/vlsu
FLOW_VARIANT ?= base
TOP_RESULTS = $(TOP_WORK)/results/asap7/vlsu/$(FLOW_VARIANT)
TOP_LOGS = $(TOP_WORK)/logs/asap7/vlsu/$(FLOW_VARIANT)
TOP_ANALYSIS = $(TOP_WORK)$(if $(filter-out base,$(FLOW_VARIANT)),/$(FLOW_VARIANT))
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# From the clock tree on, the swapped scan flops may be resized like any other.
TOP_DONT_USE_LATE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# Detailed routes run at a fixed thread count, since the router's result
# depends on it. At 12 threads a route of the top peaks at about 35 GB.
TOP_ROUTE_THREADS := 12
# Every other stage of the top runs at a fixed count too, so that a rebuild
# takes the same steps (a clean build placed the top alike at 4 and at 8).
TOP_FLOW_THREADS := 8

# The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
TOP_ORFS_BASE = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  $(if $(TOP_VERILOG),TOP_VERILOG="$(TOP_VERILOG)")
TOP_ORFS_WITH = $(TOP_ORFS_BASE) NUM_CORES=$(TOP_FLOW_THREADS)
# Up to its detailed route the top reads the tile's views from its tree
# stage (make tile-abstract-tree), so that it runs beside the tile's route;
# from the post-route ECO on it reads the routed tile's (make tile-abstract).
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
TILE_ABSTRACT = $(ROOT)/$(BUILD)/vlsu_tile/abstract
TILE_TABLES = $(TILE_ABSTRACT)/tables
TILE_ABSTRACT_TREE = $(ROOT)/$(BUILD)/vlsu_tile/abstract_tree
TILE_TABLES_TREE = $(TILE_ABSTRACT_TREE)/tables
TOP_ORFS = $(TOP_ORFS_WITH) DONT_USE_CELLS="$(TOP_DONT_USE)" TILE_ABSTRACT=$(TILE_ABSTRACT_TREE)

# With the tree built, clocks are propagated and the tile is timed by its
# hand-off views as written, whose clock tree arcs also give the tree
# builder the tile's insertion delay.
TOP_ORFS_TREE = $(TOP_ORFS_WITH) DONT_USE_CELLS="$(TOP_DONT_USE_LATE)" TILE_VIEWS=$(TILE_TABLES_TREE) \
  TILE_ABSTRACT=$(TILE_ABSTRACT_TREE)
TOP_ORFS_ROUTE = $(TOP_ORFS_BASE) NUM_CORES=$(TOP_ROUTE_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE_LATE)" \
  TILE_VIEWS=$(TILE_TABLES_TREE) TILE_ABSTRACT=$(TILE_ABSTRACT_TREE)
TOP_ORFS_FINAL = $(TOP_ORFS_WITH) DONT_USE_CELLS="$(TOP_DONT_USE_LATE)" TILE_VIEWS=$(TILE_TABLES)
TOP_ORFS_PATCH = $(TOP_ORFS_BASE) NUM_CORES=$(TOP_ROUTE_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE_LATE)" TILE_VIEWS=$(TILE_TABLES)

.PHONY: top top-synth top-floorplan top-gpl top-place top-cts top-grt top-route top-eco top-eco-final top-close top-final \
  top-congestion top-bumps top-pictures top-timing top-tile-views top-checks

# The tile's views without their clock tree arcs, for timing with ideal clocks
TILE_VIEWS = $(TOP_WORK)/tile_views

top-tile-views: $(TILE_VIEWS)/vlsu_tile_slow.lib

$(TILE_TABLES_TREE)/vlsu_tile_slow.lib:
	$(MAKE) tile-abstract-tree

$(TILE_VIEWS)/vlsu_tile_slow.lib: $(TILE_TABLES_TREE)/vlsu_tile_slow.lib $(ROOT)/scripts/top_tile_views.py
	mkdir -p $(TILE_VIEWS)
	python3 $(ROOT)/scripts/top_tile_views.py $(TILE_TABLES_TREE) $(TILE_VIEWS)

top-synth: top-tile-views
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan
	$(MAKE) top-bumps

top-gpl: top-floorplan
	$(TOP_ORFS) 3_3_place_gp

# Placement, then setup repair on its estimate (flow/top/place_repair.tcl),
# whose database the clock tree starts from. The pin plan must come through
# placement unchanged: the flow's pin placer moves every pin that is not fixed.
TOP_PINS_MOVED = \[INFO PPL-0002\] Number of I/O +[1-9]

top-place: top-floorplan
	$(TOP_ORFS) place
	! grep -E '$(TOP_PINS_MOVED)' $(TOP_LOGS)/3_2_place_iop.log
	$(MAKE) $(TOP_RESULTS)/3_6_place_repair.odb

$(TOP_RESULTS)/3_6_place_repair.odb: $(TOP_RESULTS)/3_5_place_dp.odb $(ROOT)/flow/top/place_repair.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair
	cp $(TOP_RESULTS)/3_6_place_repair.odb $(TOP_RESULTS)/3_place.odb

# Clock tree with the memories on the register tree, the clock fixes and
# the repair against it
top-cts: top-place
	$(TOP_ORFS_TREE) cts

# Global route with repair on its parasitics, judged on its overflow
top-grt: top-cts
	$(TOP_ORFS_TREE) grt
	awk '/^Total +[0-9]+ +[0-9]+ /{ seen = 1; if ($$NF != 0) over = 1 } END { exit !seen || over }' $(TOP_LOGS)/5_1_grt.log

# One detailed route, fill, and the parasitics that the ECO reads
top-route: top-grt
	$(TOP_ORFS_ROUTE) route
	$(TOP_ORFS_TREE) $(TOP_RESULTS)/6_1_fill.odb
	$(MAKE) $(TOP_RESULTS)/6_1_fill.spef

$(TOP_RESULTS)/6_1_fill.spef: $(TOP_RESULTS)/6_1_fill.odb
	$(TOP_ORFS_TREE) run RUN_SCRIPT=$(ROOT)/flow/common/route_parasitics.tcl RUN_LOG_NAME_STEM=route_parasitics

# Post-route ECO in the variant eco, on the routed database and its
# extracted parasitics (flow/top/eco_close.tcl): a buffer at every tile
# input over 250 ps, the clock fixes again, repair of slew, setup and hold,
# and a buffer at every cell input still over 300 ps. Only the nets on new, resized or moved cells lose their wires and
# are routed again (flow/top/eco_patch_route.tcl), with every scan-enable
# net, whose pins beside a change the router could not reach otherwise
# (DRT-1231 in run R30b).
TOP_BASE_RESULTS = $(TOP_WORK)/results/asap7/vlsu/base
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/vlsu/eco
TOP_ECO = FLOW_VARIANT=eco

top-eco: top-route
	$(MAKE) $(TOP_ECO) $(TOP_ECO_RESULTS)/5_route.odb

$(TOP_ECO_RESULTS)/5_4_eco_guided.odb: $(TOP_BASE_RESULTS)/6_1_fill.spef $(ROOT)/flow/top/eco_close.tcl $(ROOT)/flow/top/clock_fixes.tcl
	test -f $(TILE_RESULTS)/6_final.gds || $(MAKE) --no-print-directory tile
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_BASE_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/5_4_eco_in.odb
	cp $(TOP_BASE_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_4_eco_in.sdc
	$(TOP_ORFS_FINAL) run RUN_SCRIPT=$(ROOT)/flow/top/eco_close.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SPEF=$(TOP_BASE_RESULTS)/6_1_fill.spef ECO_TILE_SLEW=250 ECO_SLEW_BUFFERS=300 ECO_PATCH=1 ECO_CLOCK_FIXES=1

# A try that stops on DRT-1231 is run again with that pin's net routed too
# (flow/top/eco_patch_retry.sh), from the pins already met
# (flow/top/eco_patch_pins.txt); three tries at most.
TOP_ECO_LOGS = $(TOP_WORK)/logs/asap7/vlsu/eco
TOP_ECO_PINS = $(TOP_ECO_RESULTS)/5_5_eco_pins.txt

$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_ECO_RESULTS)/5_4_eco_guided.odb $(ROOT)/flow/top/eco_patch_route.tcl \
  $(ROOT)/flow/top/eco_patch_retry.sh $(ROOT)/flow/top/eco_patch_pins.txt
	$(ROOT)/flow/top/eco_patch_retry.sh $(ROOT)/flow/top/eco_patch_pins.txt $(TOP_ECO_PINS) \
	  $(TOP_ECO_LOGS)/5_5_eco_route.log 3 -- \
	  $(TOP_ORFS_PATCH) run RUN_SCRIPT=$(ROOT)/flow/top/eco_patch_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route \
	  ECO_PATCH_SCAN_ENABLE=1 ECO_PATCH_PIN_FILE=$(TOP_ECO_PINS)

# Final database, parasitics, the final report and the GDS merged with the
# tile's, for the variant that make is called with (eco, then close). The
# threshold swap ahead of the final report reads parasitics extracted in a
# session of their own.
top-eco-final: top-eco
	$(MAKE) $(TOP_ECO) $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS_FINAL) do-6_1_fill do-6_1_fill.sdc
	$(TOP_ORFS_FINAL) run RUN_SCRIPT=$(ROOT)/flow/common/route_parasitics.tcl RUN_LOG_NAME_STEM=route_parasitics
	$(TOP_ORFS_FINAL) do-6_final.sdc do-6_report do-gds

# Closing ECO in the variant close, on the ECO's final database and its
# final parasitics, all nets extracted as routed: the same script with
# slew buffers halfway along their nets, tile-input buffers, setup repair to ECO_SETUP_MARGIN and
# hold repair, no clock fixes; then the patch route of the changed nets
# alone (no scan-enable nets) with the same retry, and the final report.
# In R32 the ECO's patch route left -81.0 ps setup (-16.0 ps after the
# final threshold swap) and 19 inputs over 320 ps.
TOP_CLOSE_RESULTS = $(TOP_WORK)/results/asap7/vlsu/close
TOP_CLOSE_LOGS = $(TOP_WORK)/logs/asap7/vlsu/close
TOP_CLOSE = FLOW_VARIANT=close
TOP_CLOSE_PINS = $(TOP_CLOSE_RESULTS)/5_5_eco_pins.txt

top-close: top-eco-final
	$(MAKE) $(TOP_CLOSE) $(TOP_CLOSE_RESULTS)/5_route.odb

$(TOP_CLOSE_RESULTS)/5_4_eco_guided.odb: $(TOP_ECO_RESULTS)/6_final.gds $(ROOT)/flow/top/eco_close.tcl
	mkdir -p $(TOP_CLOSE_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_CLOSE_RESULTS)/5_4_eco_in.odb
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_CLOSE_RESULTS)/5_4_eco_in.sdc
	$(TOP_ORFS_FINAL) run RUN_SCRIPT=$(ROOT)/flow/top/eco_close.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SPEF=$(TOP_ECO_RESULTS)/6_final.spef ECO_TILE_SLEW=250 ECO_SLEW_BUFFERS=300 ECO_SLEW_BUFFERS_ESTIMATED=220 ECO_SLEW_MIDPOINT=1 \
	  ECO_TILE_CLOCK_SLEW=230 ECO_PATCH=1 ECO_SETUP_MARGIN=20

# ECO_UNROUTED_RETRY: R32's closing ECO routed to 0 violations and left
# nets without wires (FLW-0741); the router then runs once more for those
# (flow/common/eco_wires.tcl, finish_eco_route)
$(TOP_CLOSE_RESULTS)/5_route.odb: $(TOP_CLOSE_RESULTS)/5_4_eco_guided.odb $(ROOT)/flow/top/eco_patch_route.tcl \
  $(ROOT)/flow/top/eco_patch_retry.sh $(ROOT)/flow/top/close_patch_pins.txt $(ROOT)/flow/common/eco_wires.tcl
	$(ROOT)/flow/top/eco_patch_retry.sh $(ROOT)/flow/top/close_patch_pins.txt $(TOP_CLOSE_PINS) \
	  $(TOP_CLOSE_LOGS)/5_5_eco_route.log 3 -- \
	  $(TOP_ORFS_PATCH) run RUN_SCRIPT=$(ROOT)/flow/top/eco_patch_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route \
	  ECO_PATCH_PIN_FILE=$(TOP_CLOSE_PINS) ECO_UNROUTED_RETRY=1

top-final: top-close
	$(MAKE) $(TOP_CLOSE) $(TOP_CLOSE_RESULTS)/6_final.gds

top: top-final

# Analysis of a placed or routed variant: the bump feed points, global
# route congestion with its pictures, and placed timing with ideal clocks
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

# The project's own checks of the routed top: SLVT share, utilization and
# floorplan, port-register clocks at each corner and a shift through every
# chain. Every check runs, and the last line names those that failed.
TOP_CHAINS = $(foreach k,0 1 2 3 4 5,--chain 'scan_in[$(k)]:scan_out[$(k)]:clk') \
  $(foreach k,6 7,--chain 'scan_in[$(k)]:scan_out[$(k)]:ring_clk')

TOP_FINAL = $(TOP_CLOSE_RESULTS)

top-checks: top
	failed=""; \
	python3 $(ROOT)/scripts/check_bump_sources.py $(TOP_WORK)/bump_sources.toml $(ROOT)/signoff/vlsu.toml || failed="$$failed check_bump_sources"; \
	python3 $(ROOT)/scripts/vt_share.py $(TOP_FINAL)/6_final.def --max-slvt 0.28 || failed="$$failed vt_share"; \
	python3 $(ROOT)/scripts/check_floorplan.py vlsu --routed || failed="$$failed check_floorplan"; \
	for corner in slow fast; do \
	  $(TOP_ORFS_FINAL) run RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_final_$$corner CORNERS=$$corner \
	    CLOCK_ODB=$(TOP_FINAL)/6_final.odb CLOCK_SPEF=$(TOP_FINAL)/6_final.spef \
	    CLOCK_SDC=$(ROOT)/constraints/vlsu.func.sdc || failed="$$failed clock_report_$$corner"; \
	done; \
	python3 $(ROOT)/scripts/scan_shift.py $(TOP_FINAL)/6_final.v --top vlsu \
	  --block vlsu_tile=$(TILE_RESULTS)/6_final.v \
	  --model $(ROOT)/tb/models/fakeram7_64x256.sv --model $(ROOT)/tb/models/fakeregfile_32x46.sv \
	  --hold scan_mode=1 --work $(TOP_WORK)/scan_shift --jobs $(THREADS) $(TOP_CHAINS) \
	  || failed="$$failed scan_shift"; \
	if [ -n "$$failed" ]; then echo "top-checks: failed:$$failed"; exit 1; fi; \
	echo "top-checks: every check passed"
