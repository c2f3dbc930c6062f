# vlsu top level through OpenROAD-flow-scripts, results under build/vlsu

FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(ROOT)/$(BUILD)/vlsu
FLOW_VARIANT ?= base
TOP_RESULTS = $(TOP_WORK)/results/asap7/vlsu/$(FLOW_VARIANT)
TOP_ANALYSIS = $(TOP_WORK)$(if $(filter-out base,$(FLOW_VARIANT)),/$(FLOW_VARIANT))
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  $(if $(TOP_VERILOG),TOP_VERILOG="$(TOP_VERILOG)")

.PHONY: top-synth top-floorplan top-gpl top-place top-grt top-congestion top-bumps top-pictures top-timing top-tile-views top-place-repair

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

top-place: top-floorplan
	$(TOP_ORFS) place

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
