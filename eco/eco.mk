# Release 1.2 ECO: a patched copy of the release 1.1 sources, built and signed off beside them

ECO_DIR = $(BUILD)/eco
ECO_SOURCE = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_COPIED = rtl tb model tests/gen_cases.py tests/model design.json

.PHONY: eco-source

# The copy is made in a scratch folder and updated file by file, so that files which the patches
# leave alone keep their dates, nothing downstream is rebuilt for them, and a run that reads the
# copy meanwhile never finds it missing. A patch that does not apply exactly stops the build.
eco-source:
	rm -rf $(ECO_DIR)/scratch && mkdir -p $(ECO_DIR)/scratch/tests $(ECO_SOURCE)
	for path in $(ECO_COPIED); do cp -r $$path $(ECO_DIR)/scratch/$$path; done
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_DIR)/scratch --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	        || { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(ECO_DIR)/scratch && find . -type f | while read -r file; do \
	    mkdir -p ../src/$$(dirname $$file); \
	    cmp -s $$file ../src/$$file || cp $$file ../src/$$file; \
	done
	cd $(ECO_SOURCE) && find . -type f | while read -r file; do \
	    [ -f ../scratch/$$file ] || rm $$file; \
	done
	rm -rf $(ECO_DIR)/scratch

include tools/eco.mk

# synthesis of the patched copy, with the release's script and settings
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(shell $(DESIGN_FILES)))

.PHONY: eco-synth

eco-synth: eco-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# model tests and cases of the patched copy, written into and checked against tests/cases
.PHONY: eco-model-test eco-cases eco-cases-check eco-cases-check-case eco-bench

eco-model-test: eco-source
	$(PYTHON) -m pytest -q $(ECO_SOURCE)/tests/model

eco-cases: eco-source
	$(PYTHON) $(ECO_SOURCE)/tests/gen_cases.py --cases tests/cases

eco-cases-check: eco-source
	$(PYTHON) $(ECO_SOURCE)/tests/gen_cases.py --check --cases tests/cases

# The check must fail on a copy of the cases with one pixel word changed.
ECO_CASES_BAD = $(ECO_DIR)/cases_bad

eco-cases-check-case: eco-source
	rm -rf $(ECO_CASES_BAD) && mkdir -p $(ECO_CASES_BAD)
	cp tests/cases/*.hex $(ECO_CASES_BAD)/
	sed -i '1000y/0123456789abcdef/123456789abcdef0/' $(ECO_CASES_BAD)/threshold.pixels.hex
	! $(PYTHON) $(ECO_SOURCE)/tests/gen_cases.py --check --cases $(ECO_CASES_BAD) > $(ECO_DIR)/cases_bad.log
	grep -q 'differ from the model: threshold.pixels.hex$$' $(ECO_DIR)/cases_bad.log

# The sign-off's bench check runs only the twelve runs of the design file, and an extra bench
# counts only for coverage and mutants. The threshold run is therefore checked as the only run of
# a second configuration, whose design file is eco/design.json with that run.
ECO_THRESHOLD_DESIGN = $(ECO_DIR)/design_threshold.json

$(ECO_THRESHOLD_DESIGN): eco/design.json
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["bench"]["plusargs"] = ["+test=threshold"]; json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

eco-bench: eco-source $(ECO_THRESHOLD_DESIGN)
	status=0; \
	signoff run signoff/psoct_engine_eco1.toml --only lock,design,bench --out $(BUILD)/signoff/eco1.bench -j 4 \
	    || status=1; \
	signoff run signoff/psoct_engine_eco1_threshold.toml --only design,bench --out $(BUILD)/signoff/eco1.threshold \
	    -j 4 || status=1; \
	exit $$status

# Layout ECO on the release 1.1 database
# The patch is worked out from the two synthesized netlists, and the ECO stage runs in the stock
# flow's environment under a variant of its own, from the release's final database and the
# parasitics that sign-off extracted from it. The stock flow then writes the final report and GDS.
ECO_VARIANT = eco1
ECO_PATCH = $(ECO_DIR)/patch/$(ECO_VARIANT).tcl
ECO_PATCHED = $(ECO_DIR)/patched/psoct_engine.v
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/psoct_engine/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/psoct_engine/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/psoct_engine/$(ECO_VARIANT)
ECO_SPEF_DIR = $(BUILD)/signoff/psoct_engine/parasitics
ECO_SPEFS = $(ECO_SPEF_DIR)/slow_1p08V_125C.spef $(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
ECO_FINAL = $(ECO_DIR)/final
ECO_LIBERTY = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(FLOW_LIBS)/$(FLOW_SRAM)_slow_1p08V_125C.lib
ECO_SCRIPTS = $(wildcard flow/eco/*.tcl) flow/fastroute.tcl flow/layer_parasitics.tcl flow/before_global_route.tcl

.PHONY: eco-patch eco-inputs eco-layout

# The patch is written again on every call, but replaced only when its text changes. The release's
# synthesized netlist with the same patch applied is written beside it, for sign-off to compare the
# layout with gate for gate.
eco-patch: eco-synth $(FLOW_RESULTS)/1_2_yosys.v
	mkdir -p $(dir $(ECO_PATCH)) $(dir $(ECO_PATCHED))
	$(PYTHON) scripts/eco_patch.py --old $(FLOW_RESULTS)/1_2_yosys.v --new $(ECO_SYNTH_DIR)/psoct_engine.v \
	    --liberty $(ECO_LIBERTY) --prefix $(ECO_VARIANT)_ --output $(ECO_PATCH).new --netlist $(ECO_PATCHED).new
	if cmp -s $(ECO_PATCH).new $(ECO_PATCH); then rm $(ECO_PATCH).new; else mv $(ECO_PATCH).new $(ECO_PATCH); fi
	if cmp -s $(ECO_PATCHED).new $(ECO_PATCHED); then rm $(ECO_PATCHED).new; else mv $(ECO_PATCHED).new $(ECO_PATCHED); fi

# The stage runs again when the content of an input changes, not its date, so that a release
# database rebuilt the same does not start it.
ECO_INPUTS = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(ECO_SPEFS) $(ECO_PATCH) $(ECO_SCRIPTS) \
	flow/config.mk flow/routing.mk flow/clock_tree.mk constraints/shift.sdc
ECO_STAMP = $(ECO_DIR)/inputs.sha256

$(ECO_SPEFS):
	@echo "$@ is missing: the ECO starts from the parasitics of the release's sign-off run (make signoff)"; exit 1

eco-inputs: eco-patch $(FLOW_RESULTS)/6_final.odb $(ECO_SPEFS)
	mkdir -p $(ECO_DIR)
	sha256sum $(ECO_INPUTS) | sed 's|$(CURDIR)/||' > $(ECO_STAMP).new
	if cmp -s $(ECO_STAMP).new $(ECO_STAMP); then rm $(ECO_STAMP).new; else mv $(ECO_STAMP).new $(ECO_STAMP); fi

ECO_ENV = ECO_START_DB=$(FLOW_RESULTS)/6_final.odb ECO_START_SDC=$(FLOW_RESULTS)/6_final.sdc \
	ECO_SPEF_SLOW=$(abspath $(word 1,$(ECO_SPEFS))) ECO_SPEF_FAST=$(abspath $(word 2,$(ECO_SPEFS))) \
	ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_PREFIX=$(ECO_VARIANT)_

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMP)
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ENV) $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco

$(ECO_FINAL)/psoct_engine.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	mkdir -p $(ECO_FINAL)
	$(FLOW_ENV) FLOW_DB=$(ECO_RESULTS)/6_final.odb FLOW_DEF=$@ $(FLOW_OPENROAD) -exit flow/write_def.tcl
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/psoct_engine.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/psoct_engine.v

eco-layout: eco-inputs
	$(MAKE) --no-print-directory $(ECO_FINAL)/psoct_engine.def

# The patched release netlist and the ECO's final netlist against the synthesis of the patched
# RTL, register by register, and scan shift through the re-stitched chains, each with its broken
# case.
.PHONY: eco-checks

eco-checks: eco-layout
	$(MAKE) --no-print-directory equiv-layout EQ_NAME=$(ECO_VARIANT)_patched \
	    EQ_GOLDEN=$(ECO_SYNTH_DIR)/psoct_engine.v EQ_NETLIST=$(ECO_PATCHED)
	$(MAKE) --no-print-directory -k equiv-layout equiv-layout-case EQ_NAME=$(ECO_VARIANT)_final \
	    EQ_GOLDEN=$(ECO_SYNTH_DIR)/psoct_engine.v EQ_NETLIST=$(ECO_FINAL)/psoct_engine.v
	$(MAKE) --no-print-directory -k check-scan check-scan-case CHECKS_DB=$(ECO_RESULTS)/6_final.odb \
	    CHECKS_STITCH_LOG=$(ECO_LOGS)/6_0_eco.log CHECKS_WORK=$(ECO_DIR)/checks

# The ECO's own paths on the parasitics of its sign-off run
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/psoct_engine_$(ECO_VARIANT)
ECO_PATHS = $(ECO_DIR)/paths.tsv

.PHONY: eco-paths

eco-paths:
	ECO_SPEF_SLOW=$(abspath $(ECO_SIGNOFF_OUT))/parasitics/slow_1p08V_125C.spef \
	ECO_SPEF_FAST=$(abspath $(ECO_SIGNOFF_OUT))/parasitics/fast_1p32V_m40C.spef \
	ECO_PREFIX=$(ECO_VARIANT)_ FLOW_DB=$(ECO_RESULTS)/6_final.odb FLOW_SDC=$(abspath $(FLOW_SDC)) \
	FLOW_REPORT=$(abspath $(ECO_PATHS)) \
	    $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco/report_paths.tcl RUN_LOG_NAME_STEM=6_paths
	column -t -s '	' $(ECO_PATHS)

# Sign-off of the ECO: the whole run of its configuration, the threshold run on the RTL and both
# netlists, and the checks that the command does not make, on the ECO database. Each part runs
# even when an earlier one fails.
ECO_THRESHOLD_OUT = $(BUILD)/signoff/psoct_engine_eco1_threshold

.PHONY: eco-signoff eco-own-checks eco-report-power eco-views

eco-signoff: eco-layout $(ECO_THRESHOLD_DESIGN)
	status=0; \
	signoff run signoff/psoct_engine_eco1.toml --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/psoct_engine_eco1_threshold.toml --only design,bench,gatesim --out $(ECO_THRESHOLD_OUT) \
	    -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory -k eco-own-checks || status=1; \
	$(MAKE) --no-print-directory eco-report-power eco-paths || status=1; \
	exit $$status

eco-own-checks:
	$(MAKE) --no-print-directory -k eco-checks eco-model-test eco-cases-check eco-cases-check-case \
	    equiv-eco-tie equiv-eco-tie-case check-floorplan-case check-current-density-case
	$(MAKE) --no-print-directory -k xcheck TB_RTL="$(ECO_RTL_FILES)" TB_BUILD=$(ECO_DIR)/tb
	python3 scripts/check_floorplan.py --def $(ECO_FINAL)/psoct_engine.def --config flow/config.mk \
	    --netlist $(ECO_SYNTH_DIR)/psoct_engine.v
	$(MAKE) --no-print-directory -k check-current-density report-avg-paths CHECKS_DB=$(ECO_RESULTS)/6_final.odb \
	    CHECKS_SIGNOFF=$(ECO_SIGNOFF_OUT) CHECKS_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	    CHECKS_WORK=$(ECO_DIR)/checks

eco-report-power:
	$(PYTHON) scripts/power_parts.py $(ECO_SIGNOFF_OUT) | tee $(ECO_SIGNOFF_OUT)/power_parts.txt
	$(PYTHON) scripts/hold_cells.py $(ECO_FINAL)/psoct_engine.v $(ECO_SIGNOFF_OUT)/power/instances.tsv \
	    | tee $(ECO_SIGNOFF_OUT)/hold_cells.txt

# The hand-off views of release 1.2 come from the ECO database, into build/eco/views.
eco-views:
	$(MAKE) --no-print-directory views views-check FLOW_RESULTS=$(ECO_RESULTS) VIEWS_DIR=$(ECO_DIR)/views

# pictures of the ECO layout with the patch highlighted, whole and the register file's end
ECO_IMAGES = $(ECO_DIR)/images

.PHONY: eco-image

eco-image: $(ECO_FINAL)/psoct_engine.def
	mkdir -p $(ECO_IMAGES)
	QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_DEF=$< ECO_PREFIX=$(ECO_VARIANT)_ \
	    FLOW_IMAGE=$(ECO_IMAGES)/layout.png FLOW_IMAGE_AREA="0 0 700 1077.3" \
	    FLOW_IMAGE_DETAIL=$(ECO_IMAGES)/west.png $(FLOW_VIEWER) -gui -exit flow/eco/save_image.tcl \
	    > $(ECO_IMAGES)/image.log 2>&1 || { tail -5 $(ECO_IMAGES)/image.log; exit 1; }
	! grep -q 'Failed to write image' $(ECO_IMAGES)/image.log
