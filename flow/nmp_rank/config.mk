# Rank partition layout settings

export DESIGN_NAME = nmp_rank
export DESIGN_NICKNAME = nmp_rank
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/nmp_rank.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = flow/nmp_rank/flow.sdc
export RANK_SDC_FILE = $(SDC_FILE)

# Cells
# The first threshold gives the flops, taps, ties and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
MACRO_NAMES = fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
# The SRAMs have one typical view, which both corners read.
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = flow/scripts/wire_rc.tcl

# Floorplan
export RANK_UTILIZATION = 56
export RANK_DIE_WIDTH = 140.4
export RANK_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = flow/scripts/rank_outline.tcl
export FOOTPRINT_TCL = flow/scripts/rank_pins.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/rank_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = flow/scripts/rank_pdn.tcl
export POST_PDN_TCL = flow/scripts/rank_sram_pads.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export SCAN_CHAINS = 16
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = flow/scripts/rank_padding.tcl

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/scripts/sram_clock_detach.tcl
export POST_CTS_TCL = flow/scripts/sram_clock_attach.tcl
# Sinks are clustered within 40 um and 24 to a leaf. With the builder's
# own clusters one leaf spread 28 registers so far that sign-off read
# 70 ps of slew at their clock pins at the typical corner, against 60 ps.
# A 30 um limit alone left 104 router violations.
export CTS_CLUSTER_DIAMETER = 40
export CTS_CLUSTER_SIZE = 24
# Hold inside a partition reads a few picoseconds worse in flat timing
# of the top than alone, and the port paths move by up to 10 ps when the
# sign-off constraints take their budgets from the built tree, so repair
# keeps 15 ps in hand. The SRAM inputs keep more, by their clock pins'
# uncertainty in flow.sdc.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Electrical repair keeps a fifth of the slew limit in hand. Sign-off's
# extraction, with via resistance, put one SRAM data input at 360 ps
# against the 320 ps limit, where the layout's own estimate met it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/rank_padding.tcl
export POST_DETAIL_ROUTE_TCL = flow/scripts/route_cleanup.tcl
