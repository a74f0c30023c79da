# Timing ECO on the routed database
# The routed layout is timed by the sign-off command alone, and what that timing still shows is
# repaired on its own database with the parasitics that sign-off extracted. The stage runs under
# a variant of its own, and the stock flow then writes its final report and GDS.
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(FLOW_DESIGN)/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/$(FLOW_DESIGN)/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/$(FLOW_DESIGN)/$(ECO_VARIANT)
ECO_WORK = $(abspath $(BUILD))/eco
ECO_TIMING_OUT = $(BUILD)/signoff/routed
ECO_SPEFS = $(ECO_TIMING_OUT)/parasitics/slow_1p08V_125C.spef $(ECO_TIMING_OUT)/parasitics/fast_1p32V_m40C.spef
ECO_SETUP_MARGIN ?= 0.03
ECO_HOLD_MARGIN ?= 0.03
ECO_AREA_PER_PERIOD ?= 20

.PHONY: eco-timing

# sign-off timing of the routed layout, from a copy of the configuration that reads it
$(ECO_WORK)/routed.toml: signoff/$(SIGNOFF_MAIN).toml
	mkdir -p $(@D)
	sed 's#$(BUILD)/flow/final/#$(BUILD)/flow/routed/#' $< > $@
	grep -q '"$(BUILD)/flow/routed/$(FLOW_DESIGN).def"' $@

$(ECO_SPEFS) &: $(FLOW_ROUTED)/$(FLOW_DESIGN).def $(ECO_WORK)/routed.toml
	-signoff run $(ECO_WORK)/routed.toml --only slack --out $(ECO_TIMING_OUT) -j $(FLOW_CORES)
	test -s $(word 1,$(ECO_SPEFS)) && test -s $(word 2,$(ECO_SPEFS))

eco-timing: $(ECO_SPEFS)

# The stage runs again when the content of an input changes, not its date.
ECO_SCRIPTS = flow/eco_timing.tcl flow/optimization.tcl flow/fastroute.tcl flow/layer_parasitics.tcl \
	flow/before_global_route.tcl
ECO_INPUTS = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(ECO_SPEFS) $(ECO_SCRIPTS) \
	flow/config.mk $(FLOW_FLOORPLAN) flow/routing.mk flow/clock_tree.mk flow/eco.mk constraints/shift.sdc
ECO_STAMP = $(ECO_WORK)/inputs.sha256

$(ECO_STAMP): $(ECO_INPUTS)
	mkdir -p $(ECO_WORK)
	sha256sum $(ECO_INPUTS) | sed 's|$(CURDIR)/||' > $(ECO_STAMP).new
	if cmp -s $(ECO_STAMP).new $(ECO_STAMP); then rm $(ECO_STAMP).new; else mv $(ECO_STAMP).new $(ECO_STAMP); fi

ECO_ENV = ECO_START_DB=$(FLOW_RESULTS)/6_final.odb ECO_START_SDC=$(FLOW_RESULTS)/6_final.sdc \
	ECO_SPEF_SLOW=$(abspath $(word 1,$(ECO_SPEFS))) ECO_SPEF_FAST=$(abspath $(word 2,$(ECO_SPEFS))) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_AREA_PER_PERIOD=$(ECO_AREA_PER_PERIOD)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMP)
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ENV) $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco

$(FLOW_FINAL)/$(FLOW_DESIGN).def: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	mkdir -p $(FLOW_FINAL)
	$(FLOW_ENV) FLOW_DB=$(ECO_RESULTS)/6_final.odb FLOW_DEF=$@ $(FLOW_OPENROAD) -exit flow/write_def.tcl
	cp $(ECO_RESULTS)/6_final.gds $(FLOW_FINAL)/$(FLOW_DESIGN).gds
	cp $(ECO_RESULTS)/6_final.v $(FLOW_FINAL)/$(FLOW_DESIGN).v

$(ECO_RESULTS)/6_final.odb: $(FLOW_FINAL)/$(FLOW_DESIGN).def ;
