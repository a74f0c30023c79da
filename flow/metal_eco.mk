# Release 2.1: metal-only ECO on release 2.0's final database
# The stage reads the database that the timing ECO wrote and the parasitics that sign-off
# extracted from it, and runs under a variant of its own. The stock flow then writes its final
# report and GDS.
METAL_ECO_VARIANT = metal_eco
METAL_ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/psoct_engine/$(METAL_ECO_VARIANT)
METAL_ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/psoct_engine/$(METAL_ECO_VARIANT)
METAL_ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/psoct_engine/$(METAL_ECO_VARIANT)
METAL_ECO_WORK = $(abspath $(BUILD))/eco1
METAL_ECO_FINAL = $(METAL_ECO_WORK)/final
METAL_ECO_PATCH = eco/layout_patch.tsv

.PHONY: metal-eco

# The stage runs again when the content of an input changes, not its date.
METAL_ECO_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(FLOW_FINAL)/psoct_engine.def \
	$(METAL_ECO_PATCH) flow/metal_eco.tcl flow/metal_eco_finish.tcl scripts/join_eco_def.py flow/fastroute.tcl \
	flow/config.mk flow/routing.mk flow/metal_eco.mk
METAL_ECO_STAMP = $(METAL_ECO_WORK)/inputs.sha256

$(METAL_ECO_STAMP): $(METAL_ECO_INPUTS)
	mkdir -p $(METAL_ECO_WORK)
	sha256sum $(METAL_ECO_INPUTS) | sed 's|$(CURDIR)/||' > $(METAL_ECO_STAMP).new
	if cmp -s $(METAL_ECO_STAMP).new $(METAL_ECO_STAMP); then rm $(METAL_ECO_STAMP).new; \
	else mv $(METAL_ECO_STAMP).new $(METAL_ECO_STAMP); fi

# The patch's nets keep to Metal4 and below. Metal5 and the top metals, with the vias that reach
# them, carry the power grid and are held, so the masks from Via4 up are those of release 2.0.
METAL_ECO_TOP_LAYER = Metal4
METAL_ECO_HELD_LAYERS = Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
METAL_ECO_ROUTED_DEF = $(METAL_ECO_RESULTS)/6_0_metal_eco_routed.def
METAL_ECO_JOINED_DEF = $(METAL_ECO_RESULTS)/6_0_metal_eco_joined.def
METAL_ECO_NETS = $(METAL_ECO_RESULTS)/6_0_metal_eco_nets.txt
METAL_ECO_ENV = METAL_ECO_START_DB=$(ECO_RESULTS)/6_final.odb METAL_ECO_START_SDC=$(ECO_RESULTS)/6_final.sdc \
	METAL_ECO_PATCH=$(abspath $(METAL_ECO_PATCH)) METAL_ECO_TOP_LAYER=$(METAL_ECO_TOP_LAYER) \
	METAL_ECO_HELD_LAYERS="$(METAL_ECO_HELD_LAYERS)" METAL_ECO_ROUTED_DEF=$(METAL_ECO_ROUTED_DEF) \
	METAL_ECO_NETS=$(METAL_ECO_NETS) METAL_ECO_JOINED_DEF=$(METAL_ECO_JOINED_DEF)

$(METAL_ECO_RESULTS)/6_1_fill.odb: $(METAL_ECO_STAMP)
	rm -rf $(METAL_ECO_RESULTS) $(METAL_ECO_LOGS) $(METAL_ECO_REPORTS)
	mkdir -p $(METAL_ECO_RESULTS)
	$(METAL_ECO_ENV) $(ORFS) FLOW_VARIANT=$(METAL_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_metal_eco
	python3 scripts/join_eco_def.py --release $(FLOW_FINAL)/psoct_engine.def --routed $(METAL_ECO_ROUTED_DEF) \
	    --nets $(METAL_ECO_NETS) --output $(METAL_ECO_JOINED_DEF)
	$(METAL_ECO_ENV) $(ORFS) FLOW_VARIANT=$(METAL_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/metal_eco_finish.tcl \
	    RUN_LOG_NAME_STEM=6_0_metal_eco_finish

$(METAL_ECO_FINAL)/psoct_engine.def: $(METAL_ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(METAL_ECO_VARIANT) do-6_report do-gds
	cp $(METAL_ECO_RESULTS)/6_1_fill.sdc $(METAL_ECO_RESULTS)/6_final.sdc
	mkdir -p $(METAL_ECO_FINAL)
	$(FLOW_ENV) FLOW_DB=$(METAL_ECO_RESULTS)/6_final.odb FLOW_DEF=$@ $(FLOW_OPENROAD) -exit flow/write_def.tcl
	cp $(METAL_ECO_RESULTS)/6_final.gds $(METAL_ECO_FINAL)/psoct_engine.gds
	cp $(METAL_ECO_RESULTS)/6_final.v $(METAL_ECO_FINAL)/psoct_engine.v

metal-eco: $(METAL_ECO_STAMP)
	$(MAKE) --no-print-directory $(METAL_ECO_FINAL)/psoct_engine.def

# picture with the patch's spare cells and nets marked
.PHONY: metal-eco-image

metal-eco-image: $(METAL_ECO_FINAL)/psoct_engine.def
	$(FLOW_ENV) FLOW_DEF=$< FLOW_IMAGE=$(METAL_ECO_FINAL)/psoct_engine_eco.png METAL_ECO_PATCH=$(METAL_ECO_PATCH) \
	    QT_QPA_PLATFORM=offscreen $(FLOW_VIEWER) -gui -exit flow/save_image_eco.tcl
