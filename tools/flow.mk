SYNTHESIS := $(shell command -v gatesyn)
ROUTER := $(shell command -v laypnr)

ifeq ($(SYNTHESIS),)
$(error synthesis program gatesyn not found on PATH)
endif
ifeq ($(ROUTER),)
$(error place-and-route program laypnr not found on PATH)
endif

SYNTH_EFFORT ?= high

# $(call synthesize,TOP,SDC,NETLIST,REPORT_DIR,BLACK_BOXES)
define synthesize
@mkdir -p $(4)
@echo synthesis of $(1) into $(3)
@THREADS=$(THREADS) \
SYNTH_EFFORT=$(SYNTH_EFFORT) \
SYNTH_LIBERTY="$(SLOW_LIBERTY)" \
SYNTH_LEF="$(KIT_LEF)" \
SYNTH_DONT_USE="$(DONT_USE)" \
SYNTH_RTL="$(RTL)" \
$(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3).new $(4) $(5) > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
@grep -h "FLOW-040\|OUT-0\|SDC-0" $(4)/synth.log || true
@$(call replace_if_changed,$(3).new,$(3))
endef

# the stock flow, with the router standing in for OpenROAD
# its steps must run in order, so it gets one job under make -j
ORFS = $(MAKE) --no-print-directory --jobs=1 -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(ROUTER) \
	NUM_CORES=$(THREADS) \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	DONT_USE_CELLS="$(DONT_USE)"

# an own script in the router, its inputs in the environment
ROUTER_RUN = $(ROUTER) -no_init -threads $(THREADS) -exit

# gate-level simulation, with the timing of the kit's cell models off
SIMULATOR := $(shell command -v poppy)
SIMULATE = $(SIMULATOR) sim -nospecify --threads $(THREADS)
