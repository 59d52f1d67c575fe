BUILD ?= build
THREADS ?= 4
FLOW_BUILD = $(BUILD)/flow
PYTHON ?= python3

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
NLDM = $(PLATFORM_DIR)/lib/NLDM
THRESHOLDS = LVT RVT SLVT
SLOW_CELLS = $(foreach vt,$(THRESHOLDS),$(sort $(wildcard $(NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
TYPICAL_CELLS = $(foreach vt,$(THRESHOLDS),$(sort $(wildcard $(NLDM)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)))
FAST_CELLS = $(foreach vt,$(THRESHOLDS),$(filter-out %_250407.lib.gz,$(sort $(wildcard $(NLDM)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))))
KIT_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

VIEWS = $(BUILD)/views
SRAM_SLOW = $(VIEWS)/fakeregfile_64x64_slow.lib
SRAM_FAST = $(VIEWS)/fakeregfile_64x64_fast.lib
SRAM_POWER = $(VIEWS)/fakeregfile_64x64_power.lib
SLOW_LIBERTY = $(SLOW_CELLS) $(SRAM_SLOW)
TYPICAL_LIBERTY = $(TYPICAL_CELLS) $(NLDM)/fakeregfile_64x64.lib
FAST_LIBERTY = $(FAST_CELLS) $(SRAM_FAST)

RTL = rtl/lff_pkg.sv $(filter-out rtl/lff_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODES = func mbist shift

# a stage's output keeps its date when its content is unchanged, so later stages are redone only on a real change
# (a SPEF's date line is left out of the comparison)
replace_if_changed = if [ -f $(2) ] && [ "$$(grep -av '^\*DATE' $(1) | md5sum)" = "$$(grep -av '^\*DATE' $(2) | md5sum)" ]; \
	then rm $(1); else mv $(1) $(2); fi

include tools/flow.mk

.PHONY: views synth-slice place-slice timing-slice synth-top place-top timing-top

# SRAM views
views: $(SRAM_SLOW)

$(SRAM_SLOW) $(SRAM_FAST) $(SRAM_POWER) &: flow/sram_views.py
	$(PYTHON) flow/sram_views.py --platform $(PLATFORM_DIR) --out $(VIEWS)

# slice
SLICE = $(BUILD)/lff_slice
SLICE_CONFIG = $(abspath flow/lff_slice/config.mk)
SLICE_RESULTS = $(FLOW_BUILD)/results/asap7/lff_slice/base
SLICE_FLOW_FILES = $(wildcard flow/lff_slice/*) flow/scan_swap.tcl flow/scan_stitch.tcl

synth-slice: $(SLICE)/synth.v

$(SLICE)/synth.v: $(RTL) constraints/lff_slice.sdc tools/synth.tcl tools/flow.mk $(SRAM_SLOW)
	$(call synthesize,lff_slice,constraints/lff_slice.sdc,$@,$(SLICE)/synth)

place-slice: $(SLICE)/placed.png $(SLICE)/placed.checked

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE)/synth.v constraints/lff_slice.sdc $(SLICE_FLOW_FILES) $(SRAM_FAST)
	rm -rf $(SLICE_RESULTS) $(FLOW_BUILD)/logs/asap7/lff_slice $(FLOW_BUILD)/reports/asap7/lff_slice
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE)/synth.v $(SLICE_RESULTS)/1_2_yosys.v
	cp constraints/lff_slice.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) VIEWS_DIR=$(abspath $(VIEWS)) do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE)/placed.checked: $(SLICE_RESULTS)/3_3_place_gp.odb $(wildcard constraints/lff_slice*.sdc) flow/check_placed.tcl
	@for sdc in constraints/lff_slice.sdc $(foreach mode,$(MODES),constraints/lff_slice.$(mode).sdc); do \
		DESIGN_DB=$< SDC=$$sdc LIBERTY="$(SLOW_LIBERTY)" $(ROUTER_RUN) flow/check_placed.tcl > $(SLICE)/check.log 2>&1 \
			|| { grep -v "^\[INFO" $(SLICE)/check.log | tail -30; exit 1; }; \
		grep "^check:" $(SLICE)/check.log; \
	done
	touch $@

$(SLICE)/placed.def: $(SLICE_RESULTS)/3_3_place_gp.odb flow/write_def.tcl
	DESIGN_DB=$< DEF=$@ $(ROUTER_RUN) flow/write_def.tcl > $(SLICE)/write_def.log 2>&1

$(SLICE)/placed.png: $(SLICE)/placed.def flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen DEF=$< LEF="$(KIT_LEF)" IMAGE=$@ openroad -no_init -exit flow/picture.tcl > $(SLICE)/picture.log 2>&1

# placed timing, after the rest of the placement stage (repair of slew and load, legal placement)
$(SLICE_RESULTS)/3_5_place_dp.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) VIEWS_DIR=$(abspath $(VIEWS)) do-3_4_place_resized do-3_5_place_dp

timing-slice: $(foreach mode,func mbist,$(SLICE)/timing.$(mode).rpt)

$(SLICE)/timing.%.rpt: $(SLICE_RESULTS)/3_5_place_dp.odb constraints/lff_slice.%.sdc constraints/lff_slice.sdc flow/placed_timing.tcl
	@DESIGN_DB=$< SDC=constraints/lff_slice.$*.sdc LIBERTY="$(SLOW_LIBERTY)" $(ROUTER_RUN) flow/placed_timing.tcl > $@.log 2>&1
	mv $@.log $@
	@grep "^timing:" $@

# clock tree, routing and finishing of the slice
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) VIEWS_DIR=$(abspath $(VIEWS))

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_5_place_dp.odb flow/cts_pre.tcl flow/cts_post.tcl
	$(SLICE_ORFS) do-3_place do-3_place.sdc do-4_1_cts do-4_cts

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb
	$(SLICE_ORFS) do-5_1_grt

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb
	$(SLICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb
	$(SLICE_ORFS) do-gds

.PHONY: cts-slice grt-slice route-slice final-slice
cts-slice: $(SLICE_RESULTS)/4_cts.odb
grt-slice: $(SLICE_RESULTS)/5_1_grt.odb
route-slice: $(SLICE_RESULTS)/5_route.odb
final-slice: $(SLICE)/final.gds

$(SLICE)/final.def $(SLICE)/final.spef $(SLICE)/final.v: $(SLICE)/final.gds

$(SLICE)/final.gds: $(SLICE_RESULTS)/6_final.gds
	@for kind in def v spef sdc gds; do \
		cp $(SLICE_RESULTS)/6_final.$$kind $(SLICE)/final.$$kind.new; \
		$(call replace_if_changed,$(SLICE)/final.$$kind.new,$(SLICE)/final.$$kind); \
	done

# slice views for the top, from the routed slice and its parasitics, one corner to a session
# the views are written without a driving cell, which the timing model would count into every arc
SLICE_VIEW_INPUTS = $(SLICE)/final.def $(SLICE)/final.spef $(SLICE)/views.sdc flow/write_abstract.tcl
SLICE_VIEW_RUN = DESIGN_DB=$(SLICE_RESULTS)/6_final.odb SPEF=$(SLICE)/final.spef SDC=$(SLICE)/views.sdc

$(SLICE)/views.sdc: constraints/lff_slice.sdc
	grep -v set_driving_cell $< > $@

$(SLICE)/lff_slice.lef $(SLICE)/lff_slice.slow.lib &: $(SLICE_VIEW_INPUTS)
	@$(SLICE_VIEW_RUN) LIBERTY="$(SLOW_LIBERTY)" LIBRARY_NAME=lff_slice_slow \
		LIBERTY_OUT=$(SLICE)/lff_slice.slow.lib LEF_OUT=$(SLICE)/lff_slice.lef \
		$(ROUTER_RUN) flow/write_abstract.tcl > $(SLICE)/abstract.slow.log 2>&1

$(SLICE)/lff_slice.fast.lib: $(SLICE_VIEW_INPUTS) $(SRAM_FAST)
	@$(SLICE_VIEW_RUN) LIBERTY="$(FAST_LIBERTY)" LIBRARY_NAME=lff_slice_fast \
		LIBERTY_OUT=$@ $(ROUTER_RUN) flow/write_abstract.tcl > $(SLICE)/abstract.fast.log 2>&1

$(SLICE)/lff_slice.typical.lib: $(SLICE_VIEW_INPUTS)
	@$(SLICE_VIEW_RUN) LIBERTY="$(TYPICAL_LIBERTY)" LIBRARY_NAME=lff_slice_typical \
		LIBERTY_OUT=$@ $(ROUTER_RUN) flow/write_abstract.tcl > $(SLICE)/abstract.typical.log 2>&1

SLICE_ABSTRACT = $(SLICE)/lff_slice.lef $(SLICE)/lff_slice.slow.lib $(SLICE)/lff_slice.typical.lib $(SLICE)/lff_slice.fast.lib

# top
TOP = $(BUILD)/lff_top
TOP_CONFIG = $(abspath flow/lff_top/config.mk)
TOP_RESULTS = $(FLOW_BUILD)/results/asap7/lff_top/base
TOP_FLOW_FILES = flow/lff_top/config.mk flow/lff_top/macros.tcl flow/lff_top/pins.tcl flow/lff_top/pdn.tcl \
	flow/lff_top/columns.tcl flow/lff_top/band.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/repair_placed.tcl tools/lff_top_floorplan.tcl
TOP_SLOW_LIBERTY = $(SLOW_CELLS) $(SLICE)/lff_slice.slow.lib

synth-top: $(TOP)/synth.v

$(TOP)/synth.v: $(RTL) constraints/lff_top.sdc tools/synth.tcl tools/flow.mk $(SRAM_SLOW)
	$(call synthesize,lff_top,constraints/lff_top.sdc,$@,$(TOP)/synth,lff_slice)

place-top: $(TOP)/placed.png $(TOP)/placed.checked

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP)/synth.v constraints/lff_top.sdc $(TOP_FLOW_FILES) $(SLICE_ABSTRACT)
	rm -rf $(TOP_RESULTS) $(FLOW_BUILD)/logs/asap7/lff_top $(FLOW_BUILD)/reports/asap7/lff_top
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/lff_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) BUILD_DIR=$(abspath $(BUILD)) do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP)/placed.checked: $(TOP_RESULTS)/3_3_place_gp.odb $(wildcard constraints/lff_top*.sdc) flow/check_placed.tcl
	@for sdc in constraints/lff_top.sdc $(foreach mode,$(MODES),constraints/lff_top.$(mode).sdc); do \
		DESIGN_DB=$< SDC=$$sdc LIBERTY="$(TOP_SLOW_LIBERTY)" $(ROUTER_RUN) flow/check_placed.tcl > $(TOP)/check.log 2>&1 \
			|| { grep -v "^\[INFO" $(TOP)/check.log | tail -30; exit 1; }; \
		grep "^check:" $(TOP)/check.log; \
	done
	touch $@

$(TOP)/placed.def: $(TOP_RESULTS)/3_3_place_gp.odb flow/write_def.tcl
	DESIGN_DB=$< DEF=$@ $(ROUTER_RUN) flow/write_def.tcl > $(TOP)/write_def.log 2>&1

$(TOP)/placed.png: $(TOP)/placed.def flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen DEF=$< LEF="$(KIT_LEF) $(SLICE)/lff_slice.lef" IMAGE=$@ openroad -no_init -exit flow/picture.tcl > $(TOP)/picture.log 2>&1

$(TOP_RESULTS)/3_5_place_dp.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) BUILD_DIR=$(abspath $(BUILD)) do-3_4_place_resized do-3_5_place_dp

timing-top: $(foreach mode,func mbist,$(TOP)/timing.$(mode).rpt)

$(TOP)/timing.%.rpt: $(TOP_RESULTS)/3_5_place_dp.odb constraints/lff_top.%.sdc constraints/lff_top.sdc flow/placed_timing.tcl
	@DESIGN_DB=$< SDC=constraints/lff_top.$*.sdc LIBERTY="$(TOP_SLOW_LIBERTY)" $(ROUTER_RUN) flow/placed_timing.tcl > $@.log 2>&1
	mv $@.log $@
	@grep "^timing:" $@

# global route of the placed top, with its overflow by layer and region
.PHONY: route-check-top
route-check-top: $(TOP_RESULTS)/3_5_place_dp.odb flow/lff_top/congestion.tcl flow/lff_top/route_layers.tcl
	@DESIGN_DB=$< ROUTING_TCL=flow/lff_top/route_layers.tcl REPORT=$(TOP)/congestion.rpt \
		$(ROUTER_RUN) flow/lff_top/congestion.tcl > $(TOP)/congestion.log 2>&1; status=$$?; \
		grep "^route:" $(TOP)/congestion.log; \
		[ $$status -eq 0 ] || { grep -v "^\[INFO" $(TOP)/congestion.log | grep -v "^route:" | tail -5; exit 1; }

# cell area in the north strip above each slice, on the routed top
.PHONY: strip-density
strip-density: $(TOP_RESULTS)/6_final.odb flow/lff_top/strip_density.tcl
	@DESIGN_DB=$< $(ROUTER_RUN) flow/lff_top/strip_density.tcl > $(TOP)/strip_density.log 2>&1; status=$$?; \
		grep "^strip:" $(TOP)/strip_density.log; \
		[ $$status -eq 0 ] || { tail -5 $(TOP)/strip_density.log; exit 1; }

# clock tree, routing and finishing of the top
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) BUILD_DIR=$(abspath $(BUILD))

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_5_place_dp.odb flow/cts_pre.tcl flow/cts_post.tcl flow/lff_top/cts_post.tcl
	$(TOP_ORFS) do-3_place do-3_place.sdc do-4_1_cts do-4_cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/lff_top/route_layers.tcl flow/lff_top/port_buffers.tcl
	$(TOP_ORFS) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb flow/lff_top/via_keepout.tcl
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb flow/lff_top/final_report_pre.tcl
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(SLICE)/final.gds
	$(TOP_ORFS) do-gds

.PHONY: cts-top grt-top route-top final-top
cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP)/final.gds

$(TOP)/final.def $(TOP)/final.spef $(TOP)/final.v: $(TOP)/final.gds

$(TOP)/final.gds: $(TOP_RESULTS)/6_final.gds
	@for kind in def v spef sdc gds; do \
		cp $(TOP_RESULTS)/6_final.$$kind $(TOP)/final.$$kind.new; \
		$(call replace_if_changed,$(TOP)/final.$$kind.new,$(TOP)/final.$$kind); \
	done

# equivalence of the placed slice with its RTL
.PHONY: equiv-slice floorplan-check-slice early early-slice early-top function ci

$(SLICE)/placed.v: $(SLICE_RESULTS)/3_3_place_gp.odb flow/placed_netlist.tcl
	DESIGN_DB=$< NETLIST=$@ $(ROUTER_RUN) flow/placed_netlist.tcl > $(SLICE)/placed_netlist.log 2>&1

equiv-slice: $(SLICE)/placed.v $(RTL) tools/equiv.sh $(SRAM_SLOW)
	LIBERTY="$(SLOW_LIBERTY)" RTL="$(RTL)" THREADS=$(THREADS) tools/equiv.sh lff_slice $< $(SLICE)/equiv

# floorplan and scan targets of the placed slice
floorplan-check-slice: $(SLICE)/placed.def
	$(PYTHON) scripts/check_floorplan.py --level slice --def $< --config flow/lff_slice/config.mk --lef $(KIT_LEF)

# sign-off's early checks: the slice on its placement, the top on its netlist
early: early-slice early-top

early-slice: $(SLICE)/placed.def
	signoff run signoff/lff_slice.toml --early $< -j $(THREADS)

early-top: $(TOP)/synth.v
	signoff run signoff/lff_top.toml --early $< -j $(THREADS)

# lock, design, testbench and mutants on the RTL
function:
	signoff run signoff/lff_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/lff_top.function
	signoff run signoff/lff_slice.toml --only lock,design,bench,coverage -j $(THREADS) --out $(BUILD)/signoff/lff_slice.function

ci: function place-slice floorplan-check-slice equiv-slice early

# scan shift through every chain of the final netlists of both levels
.PHONY: scan-sim
SCAN_SIM = $(PYTHON) scripts/scan_sim.py --simulator "$(SIMULATE)" --platform $(PLATFORM_DIR) --model tb/lff_tb_pkg.sv --model model/fakeregfile_64x64.sv
SLICE_CHAINS = $(FLOW_BUILD)/reports/asap7/lff_slice/base/scan_chains.rpt
TOP_CHAINS = $(FLOW_BUILD)/reports/asap7/lff_top/base/scan_chains.rpt
SCAN_SLICE_NETLIST ?= $(SLICE)/final.v
SCAN_TOP_NETLIST ?= $(TOP)/final.v

scan-sim: $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) scripts/scan_sim.py
	$(SCAN_SIM) --top lff_slice --netlist $(SCAN_SLICE_NETLIST) --chains $(SLICE_CHAINS) --out $(BUILD)/scan_sim/lff_slice
	$(SCAN_SIM) --top lff_top --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_SLICE_NETLIST) --chains $(TOP_CHAINS) \
		--block lff_slice=$(SLICE_CHAINS) --out $(BUILD)/scan_sim/lff_top

# pictures of the routed layouts
$(SLICE)/routed.png: $(SLICE)/final.def flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen DEF=$< LEF="$(KIT_LEF)" IMAGE=$@ openroad -no_init -exit flow/picture.tcl > $(SLICE)/routed_picture.log 2>&1

$(TOP)/routed.png: $(TOP)/final.def flow/picture.tcl $(SLICE)/lff_slice.lef
	@QT_QPA_PLATFORM=offscreen DEF=$< LEF="$(KIT_LEF) $(SLICE)/lff_slice.lef" IMAGE=$@ openroad -no_init -exit flow/picture.tcl > $(TOP)/routed_picture.log 2>&1

# top views for chip integration, from the routed top, one corner to a session
TOP_VIEW_INPUTS = $(TOP)/final.def $(TOP)/final.spef $(TOP)/views.sdc flow/write_abstract.tcl
TOP_VIEW_RUN = DESIGN_DB=$(TOP_RESULTS)/6_final.odb SPEF=$(TOP)/final.spef SDC=$(TOP)/views.sdc

$(TOP)/views.sdc: constraints/lff_top.sdc
	grep -v set_driving_cell $< > $@

$(TOP)/lff_top.lef $(TOP)/lff_top.slow.lib &: $(TOP_VIEW_INPUTS) $(SLICE)/lff_slice.slow.lib
	@$(TOP_VIEW_RUN) LIBERTY="$(SLOW_CELLS) $(SLICE)/lff_slice.slow.lib" LIBRARY_NAME=lff_top_slow \
		LIBERTY_OUT=$(TOP)/lff_top.slow.lib LEF_OUT=$(TOP)/lff_top.lef \
		$(ROUTER_RUN) flow/write_abstract.tcl > $(TOP)/abstract.slow.log 2>&1

$(TOP)/lff_top.fast.lib: $(TOP_VIEW_INPUTS) $(SLICE)/lff_slice.fast.lib
	@$(TOP_VIEW_RUN) LIBERTY="$(FAST_CELLS) $(SLICE)/lff_slice.fast.lib" LIBRARY_NAME=lff_top_fast \
		LIBERTY_OUT=$@ $(ROUTER_RUN) flow/write_abstract.tcl > $(TOP)/abstract.fast.log 2>&1

$(TOP)/lff_top.typical.lib: $(TOP_VIEW_INPUTS) $(SLICE)/lff_slice.typical.lib
	@$(TOP_VIEW_RUN) LIBERTY="$(TYPICAL_CELLS) $(SLICE)/lff_slice.typical.lib" LIBRARY_NAME=lff_top_typical \
		LIBERTY_OUT=$@ $(ROUTER_RUN) flow/write_abstract.tcl > $(TOP)/abstract.typical.log 2>&1

# hand-off views of both levels: GDS, LEF, Liberty at three corners, netlist, SPEF, and the SDC of each mode at each
# corner with every port delay as a number from the clock edge at the block's pin (scripts/handoff_sdc.tcl), each
# read by itself in a session started in the hand-off folder and held to the sign-off's port slacks
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_sdc
HANDOFF_CORNERS = slow typical fast
HANDOFF_LEVELS = lff_slice lff_top
HANDOFF_REFERENCES = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_WORK)/$(level).$(mode).$(corner).reference)))
handoff_db_lff_slice = $(SLICE_RESULTS)/6_final.odb
handoff_db_lff_top = $(TOP_RESULTS)/6_final.odb
handoff_liberty_lff_slice_slow = $(SLOW_LIBERTY)
handoff_liberty_lff_slice_typical = $(TYPICAL_LIBERTY)
handoff_liberty_lff_slice_fast = $(FAST_LIBERTY)
handoff_liberty_lff_top_slow = $(SLOW_CELLS) $(SLICE)/lff_slice.slow.lib
handoff_liberty_lff_top_typical = $(TYPICAL_CELLS) $(SLICE)/lff_slice.typical.lib
handoff_liberty_lff_top_fast = $(FAST_CELLS) $(SLICE)/lff_slice.fast.lib
# the same libraries as the hand-off folder holds them, for a session started there
handoff_local_lff_slice_slow = $(SLOW_CELLS) fakeregfile_64x64_slow.lib
handoff_local_lff_slice_typical = $(TYPICAL_CELLS) $(NLDM)/fakeregfile_64x64.lib
handoff_local_lff_slice_fast = $(FAST_CELLS) fakeregfile_64x64_fast.lib
handoff_local_lff_top_slow = $(SLOW_CELLS) ../lff_slice/lff_slice.slow.lib
handoff_local_lff_top_typical = $(TYPICAL_CELLS) ../lff_slice/lff_slice.typical.lib
handoff_local_lff_top_fast = $(FAST_CELLS) ../lff_slice/lff_slice.fast.lib
handoff_part = $(word $(1),$(subst ., ,$(notdir $*)))

# the registers that each level's port budgets count from, their clock arrival and the sign-off's port slacks
.PRECIOUS: $(HANDOFF_WORK)/%.reference
$(HANDOFF_WORK)/%.reference: $(SLICE)/final.gds $(SLICE_ABSTRACT) $(TOP)/final.gds flow/handoff_reference.tcl \
		flow/port_slack.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(HANDOFF_WORK)
	@DESIGN_DB=$(handoff_db_$(call handoff_part,1)) SPEF=$(BUILD)/$(call handoff_part,1)/final.spef \
		SDC=constraints/$(call handoff_part,1).$(call handoff_part,2).sdc \
		LIBERTY="$(handoff_liberty_$(call handoff_part,1)_$(call handoff_part,3))" \
		$(ROUTER_RUN) flow/handoff_reference.tcl > $@.log 2>&1 || { grep "^Error\|ERROR" $@.log | tail -20; exit 1; }
	grep -E "^(reference|ports):" $@.log > $@

.PHONY: handoff
handoff: $(SLICE)/final.gds $(SLICE_ABSTRACT) $(TOP)/final.gds $(TOP)/lff_top.lef \
		$(TOP)/lff_top.slow.lib $(TOP)/lff_top.typical.lib $(TOP)/lff_top.fast.lib \
		$(HANDOFF_REFERENCES) scripts/handoff_sdc.tcl flow/handoff_check.tcl flow/port_slack.tcl
	rm -rf $(HANDOFF)
	@for level in $(HANDOFF_LEVELS); do \
		mkdir -p $(HANDOFF)/$$level; \
		cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
		cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level/$$level.v; \
		cp $(BUILD)/$$level/final.spef $(HANDOFF)/$$level/$$level.spef; \
		cp $(BUILD)/$$level/$$level.lef $(BUILD)/$$level/$$level.*.lib $(HANDOFF)/$$level/; \
	done
	cp $(SRAM_SLOW) $(SRAM_FAST) $(HANDOFF)/lff_slice/
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		tclsh scripts/handoff_sdc.tcl constraints/$(level).$(mode).sdc $(HANDOFF_WORK)/$(level).$(mode).$(corner).reference \
			$(corner) $(HANDOFF)/$(level)/$(level).$(mode).$(corner).sdc || exit 1; \
		(cd $(HANDOFF)/$(level) && NETLIST=$(level).v DESIGN=$(level) SPEF=$(level).spef SDC=$(level).$(mode).$(corner).sdc \
			SIGNOFF_PORTS="$$(grep '^ports:' $(abspath $(HANDOFF_WORK))/$(level).$(mode).$(corner).reference)" \
			LIBERTY="$(handoff_local_$(level)_$(corner))" \
			$(ROUTER_RUN) $(abspath flow/handoff_check.tcl)) > $(HANDOFF_WORK)/$(level).$(mode).$(corner).check 2>&1 \
			|| { grep -v "^\[INFO\|^read \|^generated" $(HANDOFF_WORK)/$(level).$(mode).$(corner).check | tail -20; exit 1; }; \
		grep "PASS$$" $(HANDOFF_WORK)/$(level).$(mode).$(corner).check;)))
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > MANIFEST
	@echo hand-off views in $(HANDOFF)

# every level from its sources to GDS, the whole sign-off of the slice and then of the top, and the own checks
# (make -k signoff runs every check even where one fails)
.PHONY: signoff signoff-slice signoff-top own-checks
.NOTPARALLEL: signoff
signoff: signoff-slice signoff-top own-checks

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=

signoff-slice: $(SLICE)/final.gds $(SLICE_ABSTRACT)
	signoff run signoff/lff_slice.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-top: $(TOP)/final.gds signoff-slice
	signoff run signoff/lff_top.toml -j $(THREADS) $(SIGNOFF_ARGS)

own-checks:
	$(MAKE) --no-print-directory -k scan-sim checks clock-report-slice clock-report-top flat-timing bumps idle-ratio ir-total

include scripts/checks.mk
include flow/timing.mk
include scripts/power.mk
