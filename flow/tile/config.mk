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
# Outline 106.38 x 53.19 um (2:1, 1,970 sites by 197 rows), held by the
# specification's goal of at most 5,700 um2. The rows leave one site at the
# west and east edges, one row at the north edge and two at the south edge:
# 1,968 sites by 194 rows, a 5,566 um2 core.
# - The site at each end keeps the M1 and M2 rails off the die edge, where
#   the grid would make them supply pins.
# - The M5 straps end at the core's south edge. Two rows leave 0.33 um
#   between their ends and the ends of the M5 pins, for the vias and M4
#   jogs of the pins beneath the straps.
export DIE_AREA = 0 0 106.38 53.19
export CORE_AREA = 0.054 0.54 106.326 52.92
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

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/grt_repair.tcl

# Final report
# Paths that detailed routing left short of setup, and drivers of inputs
# over the slew limit, get faster flavours on the routed database before
# the final views are written; short paths get slower ones.
export PRE_FINAL_REPORT_TCL = $(TILE_FLOW_DIR)/final_report_setup.tcl
