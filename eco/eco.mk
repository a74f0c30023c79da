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
	for run in mirror threshold; do \
	    signoff run signoff/psoct_engine_150_eco1_$$run.toml --only design,bench --out $(ECO_BENCH_OUT).$$run -j 4 \
	        || status=1; \
	done; \
	exit $$status
