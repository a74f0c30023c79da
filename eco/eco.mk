# Release 1.2 ECO: a patched copy of the release 1.1 sources, built and signed off beside them

ECO_DIR = $(BUILD)/eco
ECO_SOURCE = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_COPIED = rtl tb model tests/gen_cases.py tests/model design.json

.PHONY: eco-source

# The copy is made in a scratch folder and synced by content, so that files which the patches
# leave alone keep their dates and nothing downstream is rebuilt for them. A patch that does
# not apply exactly stops the build.
eco-source:
	rm -rf $(ECO_DIR)/scratch && mkdir -p $(ECO_DIR)/scratch/tests $(ECO_SOURCE)
	for path in $(ECO_COPIED); do cp -r $$path $(ECO_DIR)/scratch/$$path; done
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_DIR)/scratch --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	        || { echo "$$patch does not apply"; exit 1; }; \
	done
	rm -rf $(ECO_SOURCE).old && mv $(ECO_SOURCE) $(ECO_SOURCE).old && mkdir -p $(ECO_SOURCE)
	cd $(ECO_DIR)/scratch && find . -type f | while read -r file; do \
	    mkdir -p ../src/$$(dirname $$file); \
	    if cmp -s $$file ../src.old/$$file; then cp -p ../src.old/$$file ../src/$$file; else cp $$file ../src/$$file; fi; \
	done
	rm -rf $(ECO_DIR)/scratch $(ECO_SOURCE).old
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
