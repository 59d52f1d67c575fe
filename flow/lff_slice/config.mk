export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = lff_slice
export DESIGN_NICKNAME = lff_slice
export SDC_FILE = $(PROJECT_DIR)/constraints/lff_slice.sdc
export VIEWS_DIR ?= $(PROJECT_DIR)/build/views

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(VIEWS_DIR)/fakeregfile_64x64_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VIEWS_DIR)/fakeregfile_64x64_fast.lib
export GDS_ALLOW_EMPTY = fakeregfile_64x64

# floorplan
export DIE_AREA = 0 0 58.32 116.64
export CORE_AREA = 1.08 1.08 57.24 115.56
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/lff_slice/macros.tcl
export MACRO_PLACE_HALO = 0.54 0.54
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/lff_slice/pins.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/lff_slice/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.45
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS = clk:0-3
export SKIP_REPORT_METRICS = 1

# clock tree, with the SRAMs hung on the register tree and timing repaired against the tree's port budgets
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(PROJECT_DIR)/constraints/lff_slice.sdc
export HOLD_SLACK_MARGIN = 15
