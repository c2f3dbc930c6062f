# vlsu top level on ASAP7: eight hardened vlsu_tile, four index buffers, sixteen tracking memories

export DESIGN_NAME = vlsu
export DESIGN_NICKNAME = vlsu
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PROJECT_ROOT
TOP_FLOW := $(PROJECT_ROOT)/flow/top
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# sources: the tile comes from its Liberty view, so its RTL stays out
TOP_VERILOG ?= $(PROJECT_ROOT)/rtl/vlsu_pkg.sv \
  $(filter-out %/vlsu_pkg.sv %/vlsu_tile.sv $(PROJECT_ROOT)/rtl/vlsu_tile_%.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(TOP_VERILOG)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/vlsu.func.sdc
export TOP_FUNC_SDC = $(SDC_FILE)
export TOP_SHIFT_SDC = $(PROJECT_ROOT)/constraints/vlsu.shift.sdc
# scan_en stays free in the flow's timing (see the functional SDC)
export FLOW_SCAN_EN_FREE = 1

# Hardened tile: its LEF abstract and hand-off views (flow/tile/tile.mk)
TILE_ABSTRACT ?= $(PROJECT_ROOT)/build/vlsu_tile/abstract
export TILE_ABSTRACT
export SYNTH_BLACKBOXES = vlsu_tile

# macros
export ADDITIONAL_LEFS = $(TILE_ABSTRACT)/vlsu_tile.lef \
                         $(KIT_LEF)/fakeram7_64x256.lef \
                         $(KIT_LEF)/fakeregfile_32x46.lef
MACRO_TYPICAL_LIBS = $(KIT_LIB)/fakeram7_64x256.lib $(KIT_LIB)/fakeregfile_32x46.lib
# The tile's Liberty is a run-time copy without clock tree arcs, which would
# shift every tile arc by the tile's pre-tree clock latency under ideal clocks.
TILE_VIEWS ?= $(PROJECT_ROOT)/build/vlsu/tile_views
export ADDITIONAL_LIBS = $(TILE_VIEWS)/vlsu_tile_slow.lib $(MACRO_TYPICAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*
# the routed tile's layout goes into the top's GDS
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/vlsu_tile/results/asap7/vlsu_tile/base/6_final.gds

# corners: synthesis at the slow corner, repair at slow and fast
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/vlsu_tile_slow.lib $(MACRO_TYPICAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/vlsu_tile_fast.lib $(MACRO_TYPICAL_LIBS)

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Every module keeps its hierarchy, so that the placement regions find the
# edge logic by name and cells can be counted per block. It also gave fewer
# cells than the flat netlist with the same mapping.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
export TOP_FLOW
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan_size.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export POST_TAPCELL_TCL = $(TOP_FLOW)/channels.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl

# placement
# The placer's own congestion estimate spreads every net over its bounding
# box, tiles included, and judged a third of the die overflowed, so it
# inflated cells until placement diverged. Congestion is judged at global
# route instead.
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 300}
export PLACE_DENSITY = 0.55
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/port_regions.tcl
# The region script buffers the ports itself.
export DONT_BUFFER_PORTS = 1
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/region_end.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW)/region_release.tcl
# Setup repair at placement aims at the worst paths first.
export TNS_END_PERCENT = 5

# clock tree
export PRE_CTS_TCL = $(TOP_FLOW)/cts_prepare.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The builder puts the clock gates and the memory clock buffers on its macro
# tree with the tiles, and by default clusters those sinks over up to 218 um
# (a third of the die's length). Clusters of at most four within 40 um keep
# each gate's branch short. Set together with the memory clock buffers in
# run R18, whose gain it shares; its own part was not measured apart.
# CTS_ARGS replaces the flow's list, so its flags are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  -macro_clustering_max_diameter 40 -macro_clustering_size 4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl

# global route
# The repairs after the tree and after the route aim 20% inside every slew
# limit. Global route repairs nothing: its repair took over an hour at the
# top (run R33f, stopped near -145 ps), its buffers failed to legalize in
# run R34b (DPL-0036, the step's own displacement of 100 rows does not reach
# out of a tile's footprint), and the post-route ECO repairs slew, setup and
# hold on extracted parasitics.
export SLEW_MARGIN = 20
export SKIP_INCREMENTAL_REPAIR = 1
# The worst fifth of the nets by slack are routed first, and the router
# weighs each layer's resistance. Without this, run R37b's global route
# detoured tile-input nets around the arbiters' congestion on M2 and M3
# (-373 ps, 344 setup and 309 slew misses); with it, -25.4 ps and 88.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 20
export ENABLE_RESISTANCE_AWARE = 1
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/tie_merge.tcl

# reports
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report_setup.tcl
