# Hand-off views of vlsu_tile and vlsu for chip integration, under build/handoff

# Final databases and views of both levels, and the IR maps of make ir-maps.
# Another routed run is handed off by pointing these elsewhere.
HANDOFF_OUT ?= $(ROOT)/$(BUILD)/handoff
HANDOFF_TILE_RESULTS ?= $(ROOT)/$(BUILD)/vlsu_tile/results/asap7/vlsu_tile/base
HANDOFF_TILE_ABSTRACT ?= $(ROOT)/$(BUILD)/vlsu_tile/abstract
HANDOFF_TOP_RESULTS ?= $(TOP_FINAL)
HANDOFF_IR ?= $(ROOT)/$(IR_MAPS)
# The IR maps must be of the handed-off databases, as their tables name
# them, and newer than those.
HANDOFF_IR_TILE_ODB ?= $(HANDOFF_TILE_RESULTS)/6_final.odb
HANDOFF_IR_TOP_ODB ?= $(HANDOFF_TOP_RESULTS)/6_final.odb
# run name under which runs/ keeps the timing summary and the IR maps
HANDOFF_RUN ?= final

ifeq ($(strip $(HANDOFF_OUT)),)
$(error HANDOFF_OUT is empty)
endif

# The flow runs its sessions from its own folder, so every path is made absolute.
HANDOFF_DIR = $(abspath $(HANDOFF_OUT))
HANDOFF_TILE_FROM = $(abspath $(HANDOFF_TILE_RESULTS))
HANDOFF_VIEWS_FROM = $(abspath $(HANDOFF_TILE_ABSTRACT))
HANDOFF_TOP_FROM = $(abspath $(HANDOFF_TOP_RESULTS))
HANDOFF_IR_FROM = $(abspath $(HANDOFF_IR))

HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_TILE = $(HANDOFF_DIR)/vlsu_tile
HANDOFF_TOP = $(HANDOFF_DIR)/vlsu
HANDOFF_TIMING = $(HANDOFF_DIR)/timing

# Inputs of the top's timing model that ring_clk times, and those kept at
# an ideal transition (flow/tile/abstract.tcl gives the reasons)
HANDOFF_TOP_RING_PORTS = ring_si ring_shift ring_update ring_rst_n scan_in[6] scan_in[7]
HANDOFF_TOP_KEPT_PORTS = rst_n ring_rst_n scan_en scan_mode

# Flow sessions of each level, in a work folder of the hand-off's own. The
# top reads the handed-off tile views, and its configuration gets a typical
# corner, which its flow does not use.
HANDOFF_TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/tile/config.mk \
  WORK_HOME=$(HANDOFF_WORK)/vlsu_tile \
  FLOW_VARIANT=base \
  NUM_CORES=$(THREADS)
HANDOFF_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/top/config.mk \
  WORK_HOME=$(HANDOFF_WORK)/vlsu \
  FLOW_VARIANT=base \
  NUM_CORES=$(THREADS) \
  TILE_ABSTRACT=$(HANDOFF_TILE) \
  TILE_VIEWS=$(HANDOFF_TILE) \
  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(TILE_VIEWS)/vlsu_tile_typical.lib $$(MACRO_TYPICAL_LIBS)'

HANDOFF_TILE_INPUTS = $(addprefix $(HANDOFF_TILE_FROM)/6_final.,odb v spef gds) \
  $(HANDOFF_VIEWS_FROM)/vlsu_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS_FROM)/tables/vlsu_tile_$(corner).lib)
HANDOFF_TOP_INPUTS = $(addprefix $(HANDOFF_TOP_FROM)/6_final.,odb v spef gds)
HANDOFF_IR_MAPS = vlsu_tile/vlsu_tile vlsu/vlsu vlsu_stated/vlsu
HANDOFF_IR_INPUTS = $(foreach map,$(HANDOFF_IR_MAPS),$(HANDOFF_IR_FROM)/$(map).ir.rst $(HANDOFF_IR_FROM)/$(map)_VDD.png $(HANDOFF_IR_FROM)/$(map)_VSS.png)

# Stops on the first input that does not exist: $(1) files, $(2) what makes them
define handoff_need
for file in $(1); do \
  [ -f $$file ] || { echo "handoff: missing $$file ($(2))"; exit 1; }; \
done
endef

.PHONY: handoff handoff-tile handoff-top handoff-timing handoff-ir

# The parts run one after another, each on what the one before handed off.
handoff:
	$(MAKE) --no-print-directory handoff-tile
	$(MAKE) --no-print-directory handoff-top
	$(MAKE) --no-print-directory handoff-timing
	$(MAKE) --no-print-directory handoff-ir
	cd $(HANDOFF_DIR) && find vlsu_tile vlsu ir timing -type f | sort | xargs sha256sum > manifest.sha256
	{ echo "vlsu_tile: $(HANDOFF_TILE_FROM), views from $(HANDOFF_VIEWS_FROM)"; \
	  echo "vlsu: $(HANDOFF_TOP_FROM)"; \
	  echo "IR maps: $(HANDOFF_IR_FROM)"; \
	  echo "for runs/: timing/summary.txt as runs/excerpts/vlsu_$(HANDOFF_RUN)_handoff_timing.txt"; \
	  cat $(HANDOFF_DIR)/ir/runs.txt; } > $(HANDOFF_DIR)/sources.txt
	cat $(HANDOFF_DIR)/sources.txt

# Tile: the LEF and Liberty table views of make tile-abstract as they are,
# the final netlist, GDS and database, one SPEF for every corner (ASAP7 has
# one set of RC rules, so each corner's file is the same extraction), and
# the SDC of each mode as OpenSTA writes it on the final database
handoff-tile:
	@$(call handoff_need,$(HANDOFF_TILE_INPUTS),make tile)
	@for view in $(filter $(HANDOFF_VIEWS_FROM)/%,$(HANDOFF_TILE_INPUTS)); do \
	  [ $$view -nt $(HANDOFF_TILE_FROM)/6_final.odb ] \
	    || { echo "handoff: $$view is older than $(HANDOFF_TILE_FROM)/6_final.odb (make tile-abstract)"; exit 1; }; \
	done
	rm -rf $(HANDOFF_TILE) $(HANDOFF_WORK)/vlsu_tile
	mkdir -p $(HANDOFF_TILE)
	cp $(HANDOFF_VIEWS_FROM)/vlsu_tile.lef $(HANDOFF_TILE)/vlsu_tile.lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_VIEWS_FROM)/tables/vlsu_tile_$$corner.lib $(HANDOFF_TILE)/vlsu_tile_$$corner.lib || exit 1; \
	done
	cp $(HANDOFF_TILE_FROM)/6_final.v $(HANDOFF_TILE)/vlsu_tile.v
	cp $(HANDOFF_TILE_FROM)/6_final.gds $(HANDOFF_TILE)/vlsu_tile.gds
	cp $(HANDOFF_TILE_FROM)/6_final.odb $(HANDOFF_TILE)/vlsu_tile.odb
	cp $(HANDOFF_TILE_FROM)/6_final.spef $(HANDOFF_TILE)/vlsu_tile_slow.spef
	ln -f $(HANDOFF_TILE)/vlsu_tile_slow.spef $(HANDOFF_TILE)/vlsu_tile_typical.spef
	ln -f $(HANDOFF_TILE)/vlsu_tile_slow.spef $(HANDOFF_TILE)/vlsu_tile_fast.spef
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_TILE_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    CORNERS="$(HANDOFF_CORNERS)" HANDOFF_ODB=$(HANDOFF_TILE)/vlsu_tile.odb HANDOFF_SPEF=$(HANDOFF_TILE)/vlsu_tile_slow.spef \
	    HANDOFF_SDC=$(ROOT)/constraints/vlsu_tile.$$mode.sdc HANDOFF_SDC_OUT=$(HANDOFF_TILE)/vlsu_tile.$$mode.sdc > /dev/null || exit 1; \
	  ! grep -E '$(TILE_SDC_FAULTS)' $(HANDOFF_WORK)/vlsu_tile/logs/asap7/vlsu_tile/base/sdc_$$mode.log || exit 1; \
	done

# Top: the final netlist, GDS (the flow merges the tile's layout into it),
# database and SPEF as for the tile, the SDC of each mode, and a LEF
# abstract and Liberty table views made as the tile's are
# (flow/tile/abstract.tcl, scripts/tile_view_tables.py), one corner a
# session, from the functional SDC without its driving cell
handoff-top:
	@$(call handoff_need,$(HANDOFF_TOP_INPUTS),make top)
	@$(call handoff_need,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/vlsu_tile_$(corner).lib),make handoff-tile)
	rm -rf $(HANDOFF_TOP) $(HANDOFF_WORK)/vlsu
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)/vlsu/abstract
	cp $(HANDOFF_TOP_FROM)/6_final.v $(HANDOFF_TOP)/vlsu.v
	cp $(HANDOFF_TOP_FROM)/6_final.gds $(HANDOFF_TOP)/vlsu.gds
	cp $(HANDOFF_TOP_FROM)/6_final.odb $(HANDOFF_TOP)/vlsu.odb
	cp $(HANDOFF_TOP_FROM)/6_final.spef $(HANDOFF_TOP)/vlsu_slow.spef
	ln -f $(HANDOFF_TOP)/vlsu_slow.spef $(HANDOFF_TOP)/vlsu_typical.spef
	ln -f $(HANDOFF_TOP)/vlsu_slow.spef $(HANDOFF_TOP)/vlsu_fast.spef
	$(PYTHON_EXE) $(ROOT)/scripts/handoff_gds.py $(HANDOFF_TOP)/vlsu.gds vlsu $(HANDOFF_TILE)/vlsu_tile.gds vlsu_tile 8
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    CORNERS="$(HANDOFF_CORNERS)" HANDOFF_ODB=$(HANDOFF_TOP)/vlsu.odb HANDOFF_SPEF=$(HANDOFF_TOP)/vlsu_slow.spef \
	    HANDOFF_SDC=$(ROOT)/constraints/vlsu.$$mode.sdc HANDOFF_SDC_OUT=$(HANDOFF_TOP)/vlsu.$$mode.sdc > /dev/null || exit 1; \
	  ! grep -E '$(TILE_SDC_FAULTS)' $(HANDOFF_WORK)/vlsu/logs/asap7/vlsu/base/sdc_$$mode.log || exit 1; \
	done
	grep -v set_driving_cell $(ROOT)/constraints/vlsu.func.sdc > $(HANDOFF_WORK)/vlsu/abstract/vlsu.abstract.sdc
	for corner in slow fast typical; do \
	  $(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner \
	    ABSTRACT_ODB=$(HANDOFF_TOP)/vlsu.odb ABSTRACT_SPEF=$(HANDOFF_TOP)/vlsu_slow.spef \
	    ABSTRACT_SDC=$(HANDOFF_WORK)/vlsu/abstract/vlsu.abstract.sdc ABSTRACT_DIR=$(HANDOFF_WORK)/vlsu/abstract \
	    ABSTRACT_GRID_DIR=$(HANDOFF_WORK)/vlsu/abstract/grid ABSTRACT_CLOCK_SLEWS="$(TILE_VIEW_CLOCK_SLEWS)" \
	    ABSTRACT_DATA_SLEWS="$(TILE_VIEW_DATA_SLEWS)" ABSTRACT_RING_PORTS="$(HANDOFF_TOP_RING_PORTS)" \
	    ABSTRACT_KEPT_PORTS="$(HANDOFF_TOP_KEPT_PORTS)" > /dev/null || exit 1; \
	  python3 $(ROOT)/scripts/tile_view_tables.py $(HANDOFF_WORK)/vlsu/abstract/grid $$corner \
	    $(HANDOFF_TOP)/vlsu_$$corner.lib vlsu || exit 1; \
	done
	cp $(HANDOFF_WORK)/vlsu/abstract/vlsu.lef $(HANDOFF_TOP)/vlsu.lef

# Setup, hold and slew of both levels in both modes at every corner, each
# an sta session of its own on the handed-off netlist, SPEF, SDC and
# Liberty, and their summary. Each session also fails on any message while
# it reads the SDC, which it reads with nothing else sourced.
define handoff_timing_level
for mode in $(HANDOFF_MODES); do \
  for corner in $(HANDOFF_CORNERS); do \
    libs=$$($(2) print-$${corner^^}_LIB_FILES | sed -n "s/^$${corner^^}_LIB_FILES: //p"); \
    [ -n "$$libs" ] || { echo "handoff: no Liberty files for $(1) at $$corner"; exit 1; }; \
    reports=$(HANDOFF_TIMING)/$(1)/$$mode/$$corner; \
    mkdir -p $$reports; \
    HANDOFF_DESIGN=$(1) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_REPORTS=$$reports HANDOFF_LIBS="$$libs" \
    HANDOFF_NETLIST=$(3)/$(1).v HANDOFF_SPEF=$(3)/$(1)_$$corner.spef HANDOFF_SDC=$(3)/$(1).$$mode.sdc \
      sta -no_init -no_splash -threads $(THREADS) -exit $(ROOT)/scripts/handoff_timing.tcl > $$reports/sta.log 2>&1 \
      || { tail -5 $$reports/sta.log; exit 1; }; \
    grep '^handoff_timing:' $$reports/sta.log; \
  done; \
done
endef

handoff-timing:
	@$(call handoff_need,$(HANDOFF_TILE)/vlsu_tile.v $(HANDOFF_TOP)/vlsu.v,make handoff-tile handoff-top)
	rm -rf $(HANDOFF_TIMING)
	@$(call handoff_timing_level,vlsu_tile,$(HANDOFF_TILE_ORFS),$(HANDOFF_TILE))
	@$(call handoff_timing_level,vlsu,$(HANDOFF_TOP_ORFS),$(HANDOFF_TOP))
	python3 $(ROOT)/scripts/handoff_summary.py $(HANDOFF_TIMING) $(HANDOFF_TIMING)/summary.txt \
	  --source "vlsu_tile: $(HANDOFF_TILE_FROM)" --source "vlsu: $(HANDOFF_TOP_FROM)"
	cat $(HANDOFF_TIMING)/summary.txt

# IR maps at 1.25 times the gather power from make ir-maps: the pictures
# and table of the tile, of the top, and of the top with each memory at the
# power that the requirements state. runs.txt names their places in runs/ir.
handoff-ir:
	@$(call handoff_need,$(HANDOFF_IR_INPUTS),make ir-maps)
	rm -rf $(HANDOFF_DIR)/ir
	mkdir -p $(HANDOFF_DIR)/ir
	for map in $(HANDOFF_IR_MAPS); do \
	  folder=$${map%%/*}; \
	  from=$$(sed -n '1s/^\.\. Generated by scripts\/ir_map.py from //p' $(HANDOFF_IR_FROM)/$$map.ir.rst); \
	  [ -n "$$from" ] || { echo "handoff: $(HANDOFF_IR_FROM)/$$map.ir.rst names no database"; exit 1; }; \
	  if [ $$folder = vlsu_tile ]; then expected=$(HANDOFF_IR_TILE_ODB); handed=$(HANDOFF_TILE_FROM)/6_final.odb; \
	  else expected=$(HANDOFF_IR_TOP_ODB); handed=$(HANDOFF_TOP_FROM)/6_final.odb; fi; \
	  [ "$$(cd $(ROOT) && realpath -m $$from)" = "$$(cd $(ROOT) && realpath -m $$expected)" ] \
	    || { echo "handoff: $(HANDOFF_IR_FROM)/$$map.ir.rst maps $$from, not $$expected"; exit 1; }; \
	  [ $(HANDOFF_IR_FROM)/$$map.ir.rst -nt $$handed ] \
	    || { echo "handoff: $(HANDOFF_IR_FROM)/$$map.ir.rst is older than $$handed"; exit 1; }; \
	  for suffix in .ir.rst _VDD.png _VSS.png; do \
	    cp $(HANDOFF_IR_FROM)/$$map$$suffix $(HANDOFF_DIR)/ir/$$folder$$suffix || exit 1; \
	  done; \
	done
	{ for suffix in .ir.rst _VDD.png _VSS.png; do \
	    echo "ir/vlsu_tile$$suffix as runs/ir/vlsu_tile$$suffix"; \
	    echo "ir/vlsu$$suffix as runs/ir/vlsu_$(HANDOFF_RUN)$$suffix"; \
	    echo "ir/vlsu_stated$$suffix as runs/ir/vlsu_$(HANDOFF_RUN)_stated$$suffix"; \
	  done; } > $(HANDOFF_DIR)/ir/runs.txt
