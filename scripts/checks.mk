# own checks of the targets that sign-off does not measure, on the final layout of both levels
.PHONY: checks check-cells check-utilization check-channels floorplan-check-top reset-sim drc-windows

FINAL_SLICE_NETLIST ?= $(BUILD)/lff_slice/final.v
FINAL_TOP_NETLIST ?= $(BUILD)/lff_top/final.v
START_SLICE_DEF ?= $(BUILD)/lff_slice/placed.def
FINAL_SLICE_DEF ?= $(BUILD)/lff_slice/final.def
FINAL_TOP_DEF ?= $(BUILD)/lff_top/final.def
SLICE_OUTLINE ?= $(BUILD)/lff_slice/lff_slice.lef

checks: check-cells check-utilization check-channels floorplan-check-top reset-sim

# threshold mix of each level, then of the whole
check-cells: $(FINAL_SLICE_NETLIST) $(FINAL_TOP_NETLIST) $(SLICE_OUTLINE) scripts/check_cells.py
	$(PYTHON) scripts/check_cells.py mix --top lff_slice --netlist $(FINAL_SLICE_NETLIST) --lef $(KIT_LEF)
	$(PYTHON) scripts/check_cells.py mix --top lff_top --netlist $(FINAL_TOP_NETLIST) --lef $(KIT_LEF) $(SLICE_OUTLINE)
	$(PYTHON) scripts/check_cells.py mix --top lff_top --netlist $(FINAL_TOP_NETLIST) --netlist $(FINAL_SLICE_NETLIST) \
		--lef $(KIT_LEF) $(SLICE_OUTLINE)

# starting utilization of the slice, and the final one on the same core
check-utilization: $(START_SLICE_DEF) $(FINAL_SLICE_DEF) scripts/check_cells.py
	$(PYTHON) scripts/check_cells.py utilization --start $(START_SLICE_DEF) --final $(FINAL_SLICE_DEF) --lef $(KIT_LEF)

check-channels: $(FINAL_TOP_DEF) $(SLICE_OUTLINE) scripts/check_channels.py scripts/check_cells.py
	$(PYTHON) scripts/check_channels.py --def $(FINAL_TOP_DEF) --lef $(SLICE_OUTLINE)

# outline, aspect, slice order and orientation, pin sides and layers of the routed top
floorplan-check-top: $(FINAL_TOP_DEF) $(SLICE_OUTLINE) scripts/check_floorplan.py flow/lff_top/config.mk
	$(PYTHON) scripts/check_floorplan.py --level top --def $(FINAL_TOP_DEF) --config flow/lff_top/config.mk \
		--lef $(KIT_LEF) $(SLICE_OUTLINE)

# four-state reset of both netlists, with tck stopped and with tck running
RESET_SIM = $(PYTHON) scripts/reset_sim.py --simulator "$(SIMULATE)" --platform $(PLATFORM_DIR) \
	--model tb/lff_tb_pkg.sv --model model/fakeregfile_64x64.sv

reset-sim: $(FINAL_TOP_NETLIST) $(FINAL_SLICE_NETLIST) scripts/reset_sim.py scripts/scan_sim.py model/fakeregfile_64x64.sv
	$(RESET_SIM) --netlist $(FINAL_TOP_NETLIST) --netlist $(FINAL_SLICE_NETLIST) --out $(BUILD)/reset_sim

# windows of one die that the DRC draws in DRC_RUNS ran on (sign-off output folders, one layout)
DRC_RUNS ?= $(BUILD)/signoff/lff_top

drc-windows: scripts/drc_windows.py
	$(PYTHON) scripts/drc_windows.py --map $(addsuffix /drc,$(DRC_RUNS))
