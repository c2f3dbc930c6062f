# vlsu top level through OpenROAD-flow-scripts, results under build/vlsu

FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(ROOT)/$(BUILD)/vlsu
TOP_RESULTS = $(TOP_WORK)/results/asap7/vlsu/base
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  $(if $(TOP_VERILOG),TOP_VERILOG="$(TOP_VERILOG)")

.PHONY: top-synth top-floorplan top-gpl top-place top-grt top-congestion top-bumps

top-synth:
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan
	$(MAKE) top-bumps

top-gpl: top-floorplan
	$(TOP_ORFS) 3_3_place_gp

top-place: top-floorplan
	$(TOP_ORFS) place

top-grt: top-place
	$(MAKE) top-congestion

top-bumps:
	TOP_RESULTS=$(TOP_RESULTS) TOP_FLOW=$(ROOT)/flow/top BUMP_SOURCES=$(TOP_WORK)/bump_sources.toml \
	openroad -no_init -no_splash -exit -threads $(THREADS) \
	  -log $(TOP_WORK)/bumps.log $(ROOT)/scripts/top_bumps.tcl

top-congestion:
	TOP_RESULTS=$(TOP_RESULTS) TOP_FLOW=$(ROOT)/flow/top TOP_WORK=$(TOP_WORK) \
	openroad -no_init -no_splash -exit -threads $(THREADS) \
	  -log $(TOP_WORK)/congestion.log $(ROOT)/scripts/top_congestion.tcl
