.PHONY: clock-report-slice clock-report-top flat-timing

TIMING_CORNERS = slow fast

# clock trees of both levels, on the final databases unless told otherwise
CLOCK_MODE ?= func
SLICE_CLOCK_DB ?= $(SLICE_RESULTS)/6_final.odb
SLICE_CLOCK_SPEF ?= $(SLICE)/final.spef
SLICE_CLOCK_LIMITS ?=
TOP_CLOCK_DB ?= $(TOP_RESULTS)/6_final.odb
TOP_CLOCK_SPEF ?= $(TOP)/final.spef
TOP_CLOCK_LIMITS ?=

SLICE_CLOCK_LIBERTY_slow = $(SLOW_LIBERTY)
SLICE_CLOCK_LIBERTY_fast = $(FAST_LIBERTY)
TOP_CLOCK_LIBERTY_slow = $(SLOW_CELLS) $(SLICE)/lff_slice.slow.lib
TOP_CLOCK_LIBERTY_fast = $(FAST_CELLS) $(SLICE)/lff_slice.fast.lib

clock-report-slice: $(foreach corner,$(TIMING_CORNERS),$(SLICE)/clock.$(CLOCK_MODE).$(corner).rpt)

clock-report-top: $(foreach corner,$(TIMING_CORNERS),$(TOP)/clock.$(CLOCK_MODE).$(corner).rpt)

$(SLICE)/clock.$(CLOCK_MODE).%.rpt: $(SLICE_CLOCK_DB) $(SLICE_CLOCK_SPEF) flow/clock_report.tcl \
		constraints/lff_slice.$(CLOCK_MODE).sdc constraints/lff_slice.sdc $(SRAM_SLOW) $(SRAM_FAST)
	@DESIGN_DB=$(SLICE_CLOCK_DB) SPEF=$(SLICE_CLOCK_SPEF) SDC=constraints/lff_slice.$(CLOCK_MODE).sdc CORNER=$* \
		LIBERTY="$(SLICE_CLOCK_LIBERTY_$*)" CLOCK_LIMITS="$(SLICE_CLOCK_LIMITS)" \
		$(ROUTER_RUN) flow/clock_report.tcl > $@.log 2>&1 \
		|| { grep "^clock\|^limit\|^Error\|ERROR" $@.log | tail -40; exit 1; }
	mv $@.log $@
	@grep -E "^clock: \S+ (latency_mean|skew|port_offset|sram_offset_max|block_offset_max) |^limit|^clock report" $@

# the slice's clock is named after its clock port, so its mean latency stands for the pin lff_slice/clk
$(TOP)/clock.$(CLOCK_MODE).%.rpt: $(TOP_CLOCK_DB) $(TOP_CLOCK_SPEF) $(SLICE)/clock.$(CLOCK_MODE).%.rpt flow/clock_report.tcl \
		constraints/lff_top.$(CLOCK_MODE).sdc constraints/lff_top.sdc $(SLICE)/lff_slice.slow.lib $(SLICE)/lff_slice.fast.lib
	@DESIGN_DB=$(TOP_CLOCK_DB) SPEF=$(TOP_CLOCK_SPEF) SDC=constraints/lff_top.$(CLOCK_MODE).sdc CORNER=$* \
		LIBERTY="$(TOP_CLOCK_LIBERTY_$*)" CLOCK_LIMITS="$(TOP_CLOCK_LIMITS)" \
		BLOCK_LATENCY="$$(awk '$$1 == "clock:" && $$3 == "latency_mean" { print "lff_slice/" $$2, $$4 }' $(SLICE)/clock.$(CLOCK_MODE).$*.rpt)" \
		$(ROUTER_RUN) flow/clock_report.tcl > $@.log 2>&1 \
		|| { grep "^clock\|^limit\|^Error\|ERROR" $@.log | tail -40; exit 1; }
	mv $@.log $@
	@grep -E "^clock: \S+ (latency_mean|skew|port_offset|sram_offset_max|block_offset_max) |^limit|^clock report" $@

# flat timing of the top with every slice as its routed netlist, each mode and corner in a session of its own
FLAT = $(BUILD)/flat_timing
FLAT_SLICE_NETLIST ?= $(SLICE)/final.v
FLAT_SLICE_SPEF ?= $(SLICE)/final.spef
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_TOP_SPEF ?= $(TOP)/final.spef
FLAT_UNANNOTATED ?= 0
FLAT_LIBERTY_slow = $(SLOW_LIBERTY)
FLAT_LIBERTY_fast = $(FAST_LIBERTY)
FLAT_REPORTS = $(foreach mode,$(MODES),$(foreach corner,$(TIMING_CORNERS),$(FLAT)/$(mode).$(corner).rpt))
flat_mode = $(firstword $(subst ., ,$*))
flat_corner = $(lastword $(subst ., ,$*))

flat-timing: $(FLAT_REPORTS) scripts/flat_timing.py
	$(PYTHON) scripts/flat_timing.py $(FLAT_REPORTS)

# the port budgets count from the registers that the routed top alone takes at the same mode and corner
.PRECIOUS: $(FLAT)/%.reference
FLAT_REFERENCE_DB ?= $(TOP_RESULTS)/6_final.odb
FLAT_REFERENCE_LIBERTY_slow = $(SLOW_CELLS) $(SLICE)/lff_slice.slow.lib
FLAT_REFERENCE_LIBERTY_fast = $(FAST_CELLS) $(SLICE)/lff_slice.fast.lib

$(FLAT)/%.reference: $(FLAT_REFERENCE_DB) $(FLAT_TOP_SPEF) $(SLICE)/lff_slice.slow.lib $(SLICE)/lff_slice.fast.lib \
		flow/port_reference.tcl $(wildcard constraints/lff_top*.sdc)
	@mkdir -p $(FLAT)
	@DESIGN_DB=$(FLAT_REFERENCE_DB) SPEF=$(FLAT_TOP_SPEF) SDC=constraints/lff_top.$(flat_mode).sdc \
		LIBERTY="$(FLAT_REFERENCE_LIBERTY_$(flat_corner))" CLOCKS="clk rp_clk tck" \
		$(ROUTER_RUN) flow/port_reference.tcl > $@.log 2>&1 \
		|| { grep "^reference\|^Error\|ERROR" $@.log | tail -20; exit 1; }
	awk '$$1 == "reference:" { print $$2, $$3 }' $@.log > $@
	@test $$(wc -l < $@) -eq 3 || { echo "$@: not three clocks"; exit 1; }

$(FLAT)/%.rpt: $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) flow/flat_timing.tcl \
		$(FLAT)/%.reference $(wildcard constraints/lff_top*.sdc) $(SRAM_SLOW) $(SRAM_FAST)
	@mkdir -p $(FLAT)
	@SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) \
		TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) MAX_UNANNOTATED=$(FLAT_UNANNOTATED) \
		PORT_REFERENCE="$$(cat $(FLAT)/$*.reference)" \
		MODE=$(flat_mode) CORNER=$(flat_corner) SDC=constraints/lff_top.$(flat_mode).sdc LIBERTY="$(FLAT_LIBERTY_$(flat_corner))" \
		$(ROUTER_RUN) flow/flat_timing.tcl > $@.log 2>&1 \
		|| { grep "^flat\|^Error\|ERROR" $@.log | tail -40; exit 1; }
	mv $@.log $@
