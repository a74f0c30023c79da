# Release 2.1: CTRL.AXIS_NEGATE as a metal-only ECO on the release 2.0 layout. The release 2.0
# sources stay as they are; the patches here are applied to a copy under build/eco1/src.

ECO_DIR = $(BUILD)/eco1
ECO_SOURCE = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_COPIED = rtl tb model tests/gen_cases.py tests/model design_150.json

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

# model tests and cases of the patched copy, written into and checked against tests/cases
ECO_CASES = mirror

.PHONY: eco-model-test eco-cases eco-cases-check eco-cases-check-case

eco-model-test: eco-source
	$(PYTHON) -m pytest -q $(ECO_SOURCE)/tests/model

eco-cases: eco-source
	$(PYTHON) $(ECO_SOURCE)/tests/gen_cases.py --cases tests/cases

eco-cases-check: eco-source
	$(PYTHON) $(ECO_SOURCE)/tests/gen_cases.py --check --cases tests/cases

# The check must fail on a copy of the cases in which one pixel of a negated line leaves with its
# axis as it was before the negation.
ECO_CASES_BAD = $(ECO_DIR)/cases_bad
ECO_CASES_BAD_LINE = 300
ECO_CASES_UNDO = my $$word = hex($$_); my $$axis = ($$word >> 12) & 0xfff; \
	$$word = ($$word & ~(0xfff << 12)) | (((4096 - $$axis) % 4096) << 12); $$_ = sprintf("%011x\n", $$word);

eco-cases-check-case: eco-source
	rm -rf $(ECO_CASES_BAD) && mkdir -p $(ECO_CASES_BAD)
	cp tests/cases/*.hex $(ECO_CASES_BAD)/
	perl -pi -e 'if ($$. == $(ECO_CASES_BAD_LINE)) { $(ECO_CASES_UNDO) }' $(ECO_CASES_BAD)/mirror.pixels.hex
	! cmp -s tests/cases/mirror.pixels.hex $(ECO_CASES_BAD)/mirror.pixels.hex
	! $(PYTHON) $(ECO_SOURCE)/tests/gen_cases.py --check --cases $(ECO_CASES_BAD) > $(ECO_DIR)/cases_bad.log
	grep -q 'differ from the model: mirror.pixels.hex$$' $(ECO_DIR)/cases_bad.log

# The sign-off's bench check runs only the twelve runs of the design file, and an extra bench
# counts only for coverage and mutants. The mirror and threshold runs are therefore each the only
# run of a configuration of their own, whose design file is eco/design.json with that run.
ECO_RUN_DESIGNS = $(ECO_DIR)/design_mirror.json $(ECO_DIR)/design_threshold.json
ECO_BENCH_OUT = $(BUILD)/signoff/eco1

.PHONY: eco-bench

$(ECO_RUN_DESIGNS): $(ECO_DIR)/design_%.json: eco/design.json
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["bench"]["plusargs"] = ["+test=" + sys.argv[3]]; json.dump(design, open(sys.argv[2], "w"), indent=2)' \
	    $< $@ $*

eco-bench: eco-source $(ECO_RUN_DESIGNS)
	status=0; \
	signoff run signoff/psoct_engine_150_eco1.toml --only lock,design,bench,coverage,mutants \
	    --out $(ECO_BENCH_OUT).bench -j 4 || status=1; \
	$(MAKE) --no-print-directory eco-runs || status=1; \
	exit $$status

# the mirror and threshold runs, on the patched RTL alone or with gatesim on both netlists
ECO_RUN_CHECKS ?= design,bench

.PHONY: eco-runs

eco-runs: eco-source $(ECO_RUN_DESIGNS)
	status=0; \
	for run in mirror threshold; do \
	    signoff run signoff/psoct_engine_150_eco1_$$run.toml --only $(ECO_RUN_CHECKS) --out $(ECO_BENCH_OUT).$$run \
	        -j 4 || status=1; \
	done; \
	exit $$status

# synthesis of the patched copy, with the release's script and settings
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/psoct_engine.v
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

.PHONY: eco-synth

eco-synth: eco-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# Layout patch on a netlist of release 2.0: the final one, and CI's placed one. Each patched
# netlist and its list of used cells are replaced only when their text changes.
ECO_LAYOUT_PATCH = eco/layout_patch.tsv
ECO_LIBERTY = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(FLOW_PLATFORM)/lib/$(FLOW_SRAM)_slow_1p08V_125C.lib
ECO_PATCHED_DIR = $(ECO_DIR)/patched
ECO_PATCHED = $(ECO_PATCHED_DIR)/psoct_engine.v
ECO_CI_DIR = $(ECO_DIR)/ci
ECO_CI_PATCHED = $(ECO_CI_DIR)/psoct_engine.v

# $(1) table, $(2) netlist, $(3) folder of the patched netlist
define eco_apply
	mkdir -p $(3)
	$(PYTHON) scripts/apply_layout_patch.py $(1) $(2) --liberty $(ECO_LIBERTY) \
	    -o $(3)/psoct_engine.v.new --used $(3)/used_cells.txt.new
	for file in psoct_engine.v used_cells.txt; do \
	    if cmp -s $(3)/$$file.new $(3)/$$file; then rm $(3)/$$file.new; else mv $(3)/$$file.new $(3)/$$file; fi; \
	done
endef

.PHONY: eco-patched eco-patched-ci eco-patched-ci-case

eco-patched: $(FLOW_FINAL)/psoct_engine.def $(ECO_LAYOUT_PATCH)
	$(call eco_apply,$(ECO_LAYOUT_PATCH),$(FLOW_FINAL)/psoct_engine.v,$(ECO_PATCHED_DIR))

eco-patched-ci: $(CI_NETLIST) $(ECO_LAYOUT_PATCH)
	$(call eco_apply,$(ECO_LAYOUT_PATCH),$(CI_NETLIST),$(ECO_CI_DIR))

# A copy of the table with one pin on the wrong net: the result register's angle bit 4 takes bit 5.
ECO_CASE_DIR = $(ECO_DIR)/ci_case
ECO_CASE_TABLE = $(ECO_CASE_DIR)/layout_patch.tsv
ECO_CASE_CHANGE = s/^\(u_recur\.res_axis_angle\[4\]\$$_DFF_P_\tD\t\)mirror_angle_4$$/\1mirror_angle_5/

eco-patched-ci-case: $(CI_NETLIST) $(ECO_LAYOUT_PATCH)
	mkdir -p $(ECO_CASE_DIR)
	sed '$(ECO_CASE_CHANGE)' $(ECO_LAYOUT_PATCH) > $(ECO_CASE_TABLE)
	test "$$(diff $(ECO_LAYOUT_PATCH) $(ECO_CASE_TABLE) | grep -c '^>')" = 1
	$(call eco_apply,$(ECO_CASE_TABLE),$(CI_NETLIST),$(ECO_CASE_DIR))

include tools/eco.mk

# Sign-off of release 2.1: the ECO's layout through the sign-off command, then the checks that it
# does not make on the ECO's database, the mirror and threshold runs on the patched RTL and both
# netlists, and the proofs of the patch. Each part runs even when an earlier one fails.
ECO_SIGNOFF_OUT = $(BUILD)/signoff/psoct_engine_150_eco1
ECO_CHECKS_WORK = $(ECO_DIR)/checks

.PHONY: eco-signoff eco-own-checks

eco-signoff: metal-eco eco-source eco-patched
	status=0; \
	signoff run signoff/psoct_engine_150_eco1.toml --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory -k eco-own-checks || status=1; \
	$(MAKE) --no-print-directory report-power SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-runs ECO_RUN_CHECKS=design,bench,gatesim || status=1; \
	$(MAKE) --no-print-directory -k equiv-eco-patch equiv-eco-tie equiv-eco-tie-case eco-masks eco-masks-case || status=1; \
	exit $$status

eco-own-checks: eco-source
	$(MAKE) --no-print-directory xcheck TB_RTL="$(wildcard $(ECO_SOURCE)/rtl/*.sv)" TB_BUILD=$(ECO_DIR)/tb
	$(PYTHON) scripts/check_floorplan.py --def $(METAL_ECO_FINAL)/psoct_engine.def --config flow/config.mk \
	    --netlist $(FLOW_NETLIST)
	$(MAKE) --no-print-directory -k check-floorplan-case check-scan check-scan-case check-current-density \
	    report-avg-paths check-pins-release check-pins-release-case \
	    CHECKS_DB=$(METAL_ECO_RESULTS)/6_final.odb CHECKS_WORK=$(ECO_CHECKS_WORK) CHECKS_SIGNOFF=$(ECO_SIGNOFF_OUT) \
	    CHECKS_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef PINS_DEF=$(METAL_ECO_FINAL)/psoct_engine.def \
	    PINS_MOVED=$(ECO_CHECKS_WORK)/pins_moved.def

# Masks: the layers whose GDS differs from release 2.0's, by XOR, and the held ones unchanged. A
# comparison that holds Metal4 as well must fail, since the patch routes on it.
ECO_HELD_LAYERS = Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

.PHONY: eco-masks eco-masks-case

eco-masks:
	$(PYTHON) scripts/gds_layer_diff.py $(FLOW_FINAL)/psoct_engine.gds $(METAL_ECO_FINAL)/psoct_engine.gds \
	    --held $(ECO_HELD_LAYERS) | tee $(ECO_DIR)/masks.txt

eco-masks-case:
	! $(PYTHON) scripts/gds_layer_diff.py $(FLOW_FINAL)/psoct_engine.gds $(METAL_ECO_FINAL)/psoct_engine.gds \
	    --held Metal4 > $(ECO_DIR)/masks_case.txt
	grep -q '^FAIL held layer Metal4 differs' $(ECO_DIR)/masks_case.txt
