.PHONY: bumps idle-ratio ir-total

POWER = $(BUILD)/power
POWER_TOP_NETLIST ?= $(BUILD)/lff_top/final.v
POWER_TOP_DEF ?= $(BUILD)/lff_top/final.def
POWER_TOP_SPEF ?= $(BUILD)/lff_top/final.spef
POWER_SLICE_NETLIST ?= $(BUILD)/lff_slice/final.v
POWER_SLICE_DEF ?= $(BUILD)/lff_slice/final.def
POWER_SLICE_SPEF ?= $(BUILD)/lff_slice/final.spef
POWER_SLICE_LEF ?= $(BUILD)/lff_slice/lff_slice.lef
POWER_SLICE_LIBERTY ?= $(BUILD)/lff_slice/lff_slice.typical.lib

# supply of the kit's typical corner, which sign-off takes for power
SUPPLY_VOLTS = 0.7

# idle share of peak power, and the factor on the workload's power at which the drop is judged
IDLE_RATIO_LIMIT = 15
PEAK_SCALE = 1.25

.PRECIOUS: $(POWER)/%/activity.vcd $(POWER)/%/lff_top.activity $(POWER)/%/lff_slice.activity $(POWER)/%/lff_slice.mw

# bump array against the sign-off sources and the integration notes
bumps:
	$(PYTHON) scripts/bumps.py --check-toml signoff/lff_top.toml --check-rst doc/integration.rst

$(POWER)/bumps/VDD.vsrc $(POWER)/bumps/VSS.vsrc &: flow/lff_top/config.mk flow/lff_top/pdn.tcl scripts/bumps.py
	$(PYTHON) scripts/bumps.py --vsrc $(POWER)/bumps --supply $(SUPPLY_VOLTS)

$(POWER)/sram.mw: signoff/lff_slice.limits.toml scripts/power.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/power.py fixed --limits $< --out $@

# activity of a testbench run on the final netlists
$(POWER)/%/activity.vcd $(POWER)/%/lff_top.activity $(POWER)/%/lff_slice.activity: $(POWER_TOP_NETLIST) $(POWER_SLICE_NETLIST) \
		scripts/power.py design.json $(wildcard tb/*.sv model/*.sv)
	$(PYTHON) scripts/power.py simulate --test $* --netlist $(POWER_TOP_NETLIST) --netlist $(POWER_SLICE_NETLIST) \
		--platform $(PLATFORM_DIR) --simulator "$(SIMULATE)" --out $(POWER)/$*

# power of every slice copy, and its own drop under the workload
$(POWER)/%/lff_slice/done: $(POWER)/%/lff_slice.activity $(POWER_SLICE_DEF) $(POWER_SLICE_SPEF) $(POWER)/sram.mw \
		flow/power.tcl $(SRAM_POWER)
	@rm -rf $(@D)
	@LEF="$(KIT_LEF)" LIBERTY="$(TYPICAL_CELLS) $(SRAM_POWER)" DEF=$(POWER_SLICE_DEF) SPEF=$(POWER_SLICE_SPEF) \
		SDC=constraints/lff_slice.func.sdc RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl SUPPLY=$(SUPPLY_VOLTS) \
		MACRO_POWER=$(POWER)/sram.mw SOURCES= GRID=$(if $(filter workload,$*),1,0) ACTIVITY=$< OUT=$(@D) \
		$(ROUTER_RUN) flow/power.tcl > $(@D).log 2>&1 || { grep -v "^\[INFO" $(@D).log | tail -20; exit 1; }
	touch $@

$(POWER)/%/lff_slice.mw: $(POWER)/%/lff_slice/done
	$(PYTHON) scripts/power.py macro-power --level lff_slice --run $(POWER)/$* --out $@

# power of the top's own cells, and under the workload its drop from the bumps with each slice copy at its power
$(POWER)/%/lff_top/done: $(POWER)/%/lff_top.activity $(POWER)/%/lff_slice.mw $(POWER_TOP_DEF) $(POWER_TOP_SPEF) \
		$(POWER)/bumps/VDD.vsrc flow/power.tcl $(POWER_SLICE_LEF) $(POWER_SLICE_LIBERTY)
	@rm -rf $(@D)
	@LEF="$(KIT_LEF) $(POWER_SLICE_LEF)" LIBERTY="$(TYPICAL_CELLS) $(POWER_SLICE_LIBERTY)" DEF=$(POWER_TOP_DEF) \
		SPEF=$(POWER_TOP_SPEF) SDC=constraints/lff_top.func.sdc RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
		SUPPLY=$(SUPPLY_VOLTS) MACRO_POWER=$(POWER)/$*/lff_slice.mw SOURCES=$(POWER)/bumps \
		GRID=$(if $(filter workload,$*),1,0) ACTIVITY=$< OUT=$(@D) \
		$(ROUTER_RUN) flow/power.tcl > $(@D).log 2>&1 || { grep -v "^\[INFO" $(@D).log | tail -20; exit 1; }
	touch $@

idle-ratio: $(foreach test,workload idle,$(POWER)/$(test)/lff_top/done $(POWER)/$(test)/lff_slice/done)
	$(PYTHON) scripts/power.py ratio --level lff_top --level lff_slice --peak $(POWER)/workload --idle $(POWER)/idle \
		--limit $(IDLE_RATIO_LIMIT) --out $(POWER)/idle-ratio.json

# the limit is the sum of the levels' shares unless IR_TOTAL_LIMIT is given
ir-total: bumps $(POWER)/workload/lff_top/done $(POWER)/workload/lff_slice/done
	$(PYTHON) scripts/power.py ir --run $(POWER)/workload --top lff_top --block lff_slice --fixed $(POWER)/sram.mw \
		--limits signoff/lff_top.limits.toml --limits signoff/lff_slice.limits.toml $(if $(IR_TOTAL_LIMIT),--limit $(IR_TOTAL_LIMIT)) \
		--scale $(PEAK_SCALE) --supply $(SUPPLY_VOLTS) --out $(POWER)/ir-total.json
