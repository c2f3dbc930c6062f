# vlsu_tile flow settings, read by OpenROAD-flow-scripts as DESIGN_CONFIG
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_FLOW_DIR := $(PROJECT_ROOT)/flow/tile

export DESIGN_NAME = vlsu_tile
export DESIGN_NICKNAME = vlsu_tile
export PLATFORM = asap7

# Design
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/vlsu_pkg.sv \
                       $(PROJECT_ROOT)/rtl/vlsu_clock_gate.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/vlsu_tile*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/vlsu_tile.func.sdc
export TILE_SDC_FUNC = $(PROJECT_ROOT)/constraints/vlsu_tile.func.sdc
export SYNTH_HDL_FRONTEND = slang
ifneq ($(TILE_LANES),)
export VERILOG_TOP_PARAMS = LANES $(TILE_LANES)
endif

# The functional SDC holds scan_en at 0. The flow leaves it free, so the
# shift paths from each QN to the next SI get hold repair.
export FLOW_SCAN_EN_FREE = 1

# Synthesis
# Setup is signed off at SS 0.63 V 100 C, so the netlist is mapped there.
# LVT comes first because the first flavour gives the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Timing corners for the OpenROAD steps
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# typical view of the abstract only, for the top's typical corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
# Hold inside the tile reads 4 to 6 ps worse in the top's flat timing than
# alone, so the flow repairs to 10 ps beyond the SDC's 8 ps uncertainty.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Floorplan
# Outline 109.08 x 54.54 um (2:1), core inset 1.08 um on every side. The
# largest synthesis at LANES = 4 (2,592 um2) grows by about 25% with scan,
# repair and the clock tree to 3,240 um2, which is 57.9% of the 5,600 um2 core.
export DIE_AREA = 0 0 109.08 54.54
export CORE_AREA = 1.08 1.08 108.00 53.46
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(TILE_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# One strong buffer for every level keeps the insertion delay short. The
# hook before the tree sets the clock wire estimate.
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/cts_wires.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Timing repair after the tree waits for the hook, which first measures the
# port budgets against the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts_repair.tcl

# Final report
# Paths that detailed routing left short of setup get faster flavours on
# the routed database before the final views are written.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/common/final_vt_swap.tcl
