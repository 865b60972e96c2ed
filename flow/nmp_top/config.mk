# nmp_top layout settings

export DESIGN_NAME = nmp_top
export DESIGN_NICKNAME = nmp_top
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Netlist and constraints
# Synthesis keeps the partitions as black boxes, timed by their views.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/nmp_top.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(TOP_ROOT)/flow/nmp_top/flow.sdc
export TOP_SDC = $(SDC_FILE)

# Partition abstract, written by the partition's flow
RANK_VIEWS ?= $(TOP_ROOT)/build/nmp_rank/views
export RANK_LEF ?= $(RANK_VIEWS)/nmp_rank.lef
export RANK_SLOW_LIB ?= $(RANK_VIEWS)/nmp_rank_WC.lib
export RANK_FAST_LIB ?= $(RANK_VIEWS)/nmp_rank_BC.lib
export RANK_GDS ?= $(TOP_ROOT)/build/nmp_rank/orfs/results/asap7/nmp_rank/base/6_final.gds

# Macros
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(RANK_GDS)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
             $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS) $(RANK_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(RANK_SLOW_LIB)

# Corners
# Layout repairs setup at the slow corner and hold at both, with the
# SRAMs' typical view in each.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(RANK_SLOW_LIB)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(RANK_FAST_LIB)
export LAYER_PARASITICS_FILE = flow/scripts/wire_rc.tcl

# Floorplan
# The outline follows the partition's width, and the partitions sit
# along the south edge with at most RANK_CHANNEL um between them.
export RANK_CHANNEL = 10
export RANK_SOUTH_GAP = 4
export PRE_FLOORPLAN_TCL = flow/scripts/top_outline.tcl
export POST_FLOORPLAN_TCL = flow/scripts/top_floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Keep the macro halos small
# The kit's 10 um halo turns into soft blockages along the partitions' top
# edges and in the channels, which halves the free area of the north band
# and doubles its density.
export MACRO_PLACE_HALO = 2 2

# Power grid
export PDN_TCL = flow/scripts/top_pdn.tcl

# Placement
# The top's own logic fills a fifth of the north band, so it is kept dense
# around its ports and macros rather than spread over the band.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = flow/scripts/top_scan.tcl

# Clock tree
export PRE_CTS_TCL = flow/scripts/top_cts_pre.tcl
export POST_CTS_TCL = flow/scripts/top_cts_post.tcl
# Sinks are clustered within 40 um and 24 to a leaf, as in the partition:
# with the builder's own clusters sign-off read up to 85 ps of slew at 166
# register clock pins at the typical corner, against 60 ps.
export CTS_CLUSTER_DIAMETER = 40
export CTS_CLUSTER_SIZE = 24
export SKIP_CTS_REPAIR_TIMING = 1
# Hold repair keeps 20 ps in hand: at 10 ps a host input's hold path came
# out at 0 ps in flat timing at the fast corner.
export HOLD_SLACK_MARGIN = 20
# Setup repair after the tree aims 60 ps above zero, to allow for the
# routed wires. With no margin the final layout missed by 47 ps.
export SETUP_SLACK_MARGIN = 60

# Electrical repair keeps a fifth of the slew limit in hand, as in the
# partition, since the layout's estimates leave out via resistance.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Routing
# Signals stay on M2 to M7 and cross the partitions on M6 and M7 only, since
# the partitions use M1 to M5. M8 and M9 carry power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_DETAIL_ROUTE_TCL = flow/scripts/route_cleanup.tcl

# Final report
export PRE_FINAL_REPORT_TCL = flow/scripts/top_final_report.tcl
