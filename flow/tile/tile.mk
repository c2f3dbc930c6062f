# vlsu_tile through OpenROAD-flow-scripts
FLOW_HOME ?= /opt/orfs/flow
ROOT ?= $(abspath .)
BUILD ?= build
THREADS ?= 4

TILE_WORK ?= $(ROOT)/$(BUILD)/vlsu_tile
TILE_VARIANT = $(if $(TILE_LANES),lanes$(TILE_LANES),base)
TILE_RESULTS = $(TILE_WORK)/results/asap7/vlsu_tile/$(TILE_VARIANT)
TILE_LOGS = $(TILE_WORK)/logs/asap7/vlsu_tile/$(TILE_VARIANT)
TILE_REPORTS = $(TILE_WORK)/reports/asap7/vlsu_tile/$(TILE_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin, which keeps synthesis on DFFHQN.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# From the clock tree on, the swapped scan flops may be resized like any other.
TILE_DONT_USE_LATE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

# Every stage runs at a fixed thread count, as R19e did (a clean build at 3
# threads gave R19e's final netlist too)
TILE_FLOW_THREADS := 4
TILE_ORFS_WITH = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/tile/config.mk \
  WORK_HOME=$(TILE_WORK) \
  FLOW_VARIANT=$(TILE_VARIANT) \
  NUM_CORES=$(TILE_FLOW_THREADS) \
  $(if $(TILE_LANES),TILE_LANES=$(TILE_LANES)) \
  DONT_USE_CELLS=
TILE_ORFS = $(TILE_ORFS_WITH)'$(TILE_DONT_USE)'
TILE_ORFS_LATE = $(TILE_ORFS_WITH)'$(TILE_DONT_USE_LATE)'

# The detailed route runs at a fixed thread count, since the router's
# result depends on it.
TILE_ROUTE_THREADS := 8
TILE_ORFS_ROUTE = $(TILE_ORFS_LATE) NUM_CORES=$(TILE_ROUTE_THREADS)

# Constraint warnings that mean an SDC name matched nothing
TILE_SDC_FAULTS = \[WARNING STA-[0-9]+\] ((port|pin|clock|net|instance|cell) .* not found\.$$|no valid objects)

.PHONY: tile tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-route tile-final tile-abstract tile-abstract-tree tile-checks

# The abstract is taken from the final database, so it follows the GDS.
tile: tile-final
	$(MAKE) --no-print-directory tile-abstract

tile-synth:
	$(TILE_ORFS) synth
	grep -E 'Chip area|cells$$' $(TILE_REPORTS)/synth_stat.txt | head -2

tile-floorplan:
	$(TILE_ORFS) floorplan

# Through global placement, then the constraint and supply checks. The
# shift SDC is only read for names there: with scan_en held at 1 OpenSTA
# passes no edge through the clock gates and calls their flops unclocked.
tile-gpl:
	$(TILE_ORFS) $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/check_constraints.tcl RUN_LOG_NAME_STEM=check_func \
	  CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(ROOT)/constraints/vlsu_tile.func.sdc
	! grep -E '$(TILE_SDC_FAULTS)|^Warning: There (is|are) ' $(TILE_LOGS)/check_func.log
	$(TILE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/check_constraints.tcl RUN_LOG_NAME_STEM=check_shift CHECK_SETUP=0 \
	  CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(ROOT)/constraints/vlsu_tile.shift.sdc
	! grep -E '$(TILE_SDC_FAULTS)' $(TILE_LOGS)/check_shift.log
	! grep -E '$(TILE_SDC_FAULTS)' $(TILE_LOGS)/2_1_floorplan.log

# Through detailed placement, then timing at the slow corner and the floorplan checks
tile-place:
	$(TILE_ORFS) place
	$(TILE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/tile/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	  REPORT_ODB=$(TILE_RESULTS)/3_place.odb REPORT_DIR=$(TILE_WORK)
	python3 $(ROOT)/scripts/vt_share.py $(TILE_WORK)/vlsu_tile.place.def --max-slvt 0.28
	python3 $(ROOT)/scripts/check_floorplan.py vlsu_tile

# Clock tree and the repair after it, then insertion delay and skew at the
# port registers at each corner
tile-cts: tile-place
	$(TILE_ORFS_LATE) cts
	for corner in slow fast; do \
	  $(TILE_ORFS_LATE) run RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_cts_$$corner CORNERS=$$corner \
	    CLOCK_ODB=$(TILE_RESULTS)/4_cts.odb CLOCK_SDC=$(ROOT)/constraints/vlsu_tile.func.sdc || exit 1; \
	done

# Global route first, judged on its overflow, then detailed route and fill,
# then the post-route slew ECO (flow/tile/eco_slew.tcl) on the route's own
# parasitics: the cell inputs over 300 ps at any corner get one buffer for
# each group of up to 12 on a net, with only the changed nets routed again
TILE_ECO_SLEW_LIMIT = 300
TILE_ECO_SLEW_GROUP = 12
tile-route: tile-cts
	$(TILE_ORFS_LATE) grt
	awk '/^Total +[0-9]+ +[0-9]+ /{ seen = 1; if ($$NF != 0) over = 1 } END { exit !seen || over }' $(TILE_LOGS)/5_1_grt.log
	$(TILE_ORFS_ROUTE) route
	$(MAKE) --no-print-directory $(TILE_RESULTS)/5_5_eco.done

$(TILE_RESULTS)/5_5_eco.done: $(TILE_RESULTS)/5_2_route.odb $(ROOT)/flow/tile/eco_slew.tcl
	$(TILE_ORFS_LATE) run RUN_SCRIPT=$(ROOT)/flow/common/route_parasitics.tcl RUN_LOG_NAME_STEM=5_5_eco_parasitics \
	  PARASITICS_STAGE=5_route
	$(TILE_ORFS_ROUTE) run RUN_SCRIPT=$(ROOT)/flow/tile/eco_slew.tcl RUN_LOG_NAME_STEM=5_5_eco \
	  ECO_SLEW_LIMIT=$(TILE_ECO_SLEW_LIMIT) ECO_SLEW_GROUP=$(TILE_ECO_SLEW_GROUP)
	touch $@

# Final database, parasitics, GDS. The threshold swap ahead of the final
# report reads parasitics extracted in a session of their own.
tile-final: tile-route
	$(TILE_ORFS_LATE) $(TILE_RESULTS)/6_1_fill.odb
	$(TILE_ORFS_LATE) run RUN_SCRIPT=$(ROOT)/flow/common/route_parasitics.tcl RUN_LOG_NAME_STEM=route_parasitics
	$(TILE_ORFS_LATE) finish

# Timing views and LEF of the tile, each corner in a session of its own (the
# three side by side, one thread each) and
# from an SDC without the driving cell, which would otherwise be counted into
# every arc of the view. write_timing_model's views, valid for ideal
# transitions and without the derates, which the tables are checked
# against, go in the folder itself; tables/ holds the hand-off views of
# scripts/tile_view_tables.py, whose setup, hold and clock-to-output values
# follow the transitions at the tile's pins over the grid below (ps; the top
# drives up to about 170 ps into a tile input and 150 ps into its clock pin
# at SS) and whose checks carry the mode's derates.
TILE_VIEW_CLOCK_SLEWS = 0 40 80 120 160 200 260
TILE_VIEW_DATA_SLEWS = 0 40 80 120 160 200 260 330

# $(1): folder under the tile's work folder, $(2): the database and its options
define tile_views
	mkdir -p $(TILE_WORK)/$(1)/tables
	grep -v set_driving_cell $(ROOT)/constraints/vlsu_tile.func.sdc > $(TILE_WORK)/$(1)/vlsu_tile.abstract.sdc
	for corner in slow fast typical; do \
	  ( $(TILE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/tile/abstract.tcl RUN_LOG_NAME_STEM=$(1)_$$corner CORNERS=$$corner $(2) \
	      ABSTRACT_SDC=$(TILE_WORK)/$(1)/vlsu_tile.abstract.sdc ABSTRACT_DIR=$(TILE_WORK)/$(1) \
	      ABSTRACT_GRID_DIR=$(TILE_WORK)/$(1)/grid ABSTRACT_CLOCK_SLEWS="$(TILE_VIEW_CLOCK_SLEWS)" \
	      ABSTRACT_DATA_SLEWS="$(TILE_VIEW_DATA_SLEWS)" NUM_CORES=1 && \
	    python3 $(ROOT)/scripts/tile_view_tables.py $(TILE_WORK)/$(1)/grid $$corner \
	      $(TILE_WORK)/$(1)/tables/vlsu_tile_$$corner.lib ) > $(TILE_WORK)/$(1)/views_$$corner.log 2>&1 & \
	done; \
	failed=0; for job in 1 2 3; do wait -n || failed=1; done; \
	tail -n 3 $(TILE_WORK)/$(1)/views_*.log; \
	test $$failed -eq 0
endef

# abstract/: the routed database with its extracted parasitics once it
# exists, else the placed one (CI's early top synthesis)
tile-abstract:
	$(TILE_ORFS) place
	$(call tile_views,abstract,$(if $(wildcard $(TILE_RESULTS)/6_final.odb),ABSTRACT_ODB=$(TILE_RESULTS)/6_final.odb ABSTRACT_SPEF=$(TILE_RESULTS)/6_final.spef,ABSTRACT_ODB=$(TILE_RESULTS)/3_place.odb))

# abstract_tree/: the tile with its tree, before its route, on placement
# parasitics. The top runs on these from synthesis to its detailed route, so
# that it need not wait for the tile's route, and on abstract/ from its
# post-route ECO on. The LEF is the same, since the tile's grid already
# fills every layer that its route uses.
tile-abstract-tree: $(TILE_RESULTS)/4_cts.odb
	$(call tile_views,abstract_tree,ABSTRACT_ODB=$(TILE_RESULTS)/4_cts.odb ABSTRACT_TREE=1)

# The project's own checks of the routed tile: SLVT share, utilization,
# port-register clocks at each corner and a shift through every chain. Every
# check runs, and the last line names those that failed.
tile-checks: tile-final
	failed=""; \
	python3 $(ROOT)/scripts/vt_share.py $(TILE_RESULTS)/6_final.def --max-slvt 0.28 || failed="$$failed vt_share"; \
	python3 $(ROOT)/scripts/check_floorplan.py vlsu_tile --routed || failed="$$failed check_floorplan"; \
	for corner in slow fast; do \
	  $(TILE_ORFS_LATE) run RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_final_$$corner CORNERS=$$corner \
	    CLOCK_ODB=$(TILE_RESULTS)/6_final.odb CLOCK_SPEF=$(TILE_RESULTS)/6_final.spef \
	    CLOCK_SDC=$(ROOT)/constraints/vlsu_tile.func.sdc || failed="$$failed clock_report_$$corner"; \
	done; \
	python3 $(ROOT)/scripts/scan_shift.py $(TILE_RESULTS)/6_final.v --work $(TILE_WORK)/scan_shift \
	  --chain 'scan_in[0]:scan_out[0]:clk' --chain 'scan_in[1]:scan_out[1]:clk' --chain 'scan_in[2]:scan_out[2]:ring_clk' \
	  || failed="$$failed scan_shift"; \
	if [ -n "$$failed" ]; then echo "tile-checks: failed:$$failed"; exit 1; fi; \
	echo "tile-checks: every check passed"
