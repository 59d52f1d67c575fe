export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export BUILD_DIR ?= $(PROJECT_DIR)/build

export PLATFORM = asap7
export DESIGN_NAME = lff_top
export DESIGN_NICKNAME = lff_top
export SDC_FILE = $(PROJECT_DIR)/constraints/lff_top.sdc

# libraries, with the slice as a hardened block
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(BUILD_DIR)/lff_slice/lff_slice.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BUILD_DIR)/lff_slice/lff_slice.slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BUILD_DIR)/lff_slice/lff_slice.fast.lib
export GDS_ALLOW_EMPTY = fakeregfile_64x64

# floorplan
export DIE_AREA = 0 0 533.952 177.66
export CORE_AREA = 3.456 2.16 530.496 175.50
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/lff_top/macros.tcl
export MACRO_PLACE_HALO = 0.54 0.54
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/tools/lff_top_floorplan.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/lff_top/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PDN_TCL = $(PROJECT_DIR)/flow/lff_top/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.45
export TNS_END_PERCENT = 100
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/lff_top/band.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/lff_top/columns.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/repair_placed.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS = clk:32-35 rp_clk:36 tck:37
export SKIP_REPORT_METRICS = 1

# clock tree to the slices' clk pins and the strip's registers, then repair against the tree's port budgets
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/lff_top/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(PROJECT_DIR)/constraints/lff_top.sdc
# 15 ps in hand left 4.8 ps of hold at sign-off (run top-route-11), whose own extraction put the capture
# clock of the worst path 12 ps later than the flow's parasitics did (run top-route-12)
export HOLD_SLACK_MARGIN = 25
# the hold repair takes from setup what the setup margin leaves, and on the result-control inputs the
# flow's setup slack came out up to 15 ps better than sign-off's; 20 ps in hand left sign-off 19.7 ps
# (run top-route-11)
export SETUP_SLACK_MARGIN = 40

# global route, with the capacity kept back on each layer set by layer; placement still estimates its
# routes with the platform's even quarter
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/lff_top/route_layers.tcl
# ports that the repairs left without a buffer get one again
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/lff_top/port_buffers.tcl

# detailed route, with signal V1 cuts kept off the corners of the grid's V1 cuts
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/lff_top/via_keepout.tcl

# finishing, with the routed slice's layout merged into the GDS
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/lff_top/final_report_pre.tcl
export ADDITIONAL_GDS = $(BUILD_DIR)/lff_slice/final.gds
