# psoct_engine build: model, tests, synthesis, layout, sign-off and hand-off views

PIXEL_CYCLES ?= 4
PYTHON ?= python3
DEEP_NETLIST ?= build/deep/synth/psoct_engine_deep.v

# Three layouts: LAYOUT = base is release 2.2's layout in the 150 MHz grade's outline, built in
# build/; LAYOUT = compact is the compact derivative of the same netlist (build/synth) in its 4:1
# strip, built in build/compact/; LAYOUT = deep is the deep-range derivative, a top of its own
# (psoct_engine_deep) with its own synthesis, built in build/deep/. Each names its floorplan, its
# sign-off configurations, the one whose run the own checks and views read, and its pin reference.
LAYOUT ?= base
ifeq ($(LAYOUT),base)
BUILD := build
FLOW_FLOORPLAN = flow/floorplan.mk
SIGNOFF_CONFIGS = psoct_engine_150 psoct_engine_150_lp
SIGNOFF_MAIN = psoct_engine_150_lp
BENCH_RUN_PREFIX = psoct_engine_150_lp
PINS_REFERENCE = tests/cases/pins_release_1.2.tsv
else ifeq ($(LAYOUT),compact)
BUILD := build/compact
FLOW_FLOORPLAN = flow/floorplan_compact.mk
SIGNOFF_CONFIGS = psoct_engine_150_compact
SIGNOFF_MAIN = psoct_engine_150_compact
BENCH_RUN_PREFIX = psoct_engine_150_compact
PINS_REFERENCE = tests/cases/pins_compact.tsv
# Results repeat exactly only at one thread count: the derivative's layout is pinned at four, so that
# it runs beside release 2.2's (six) within the machine's cores.
FLOW_CORES = 4
FLOW_OUTLINE_LIMITS = signoff/psoct_engine_150_compact.limits.toml
else ifeq ($(LAYOUT),deep)
BUILD := build/deep
FLOW_FLOORPLAN = flow/floorplan_deep.mk
FLOW_OUTLINE_LIMITS = signoff/psoct_engine_150_deep.limits.toml
SIGNOFF_CONFIGS = psoct_engine_150_deep
SIGNOFF_MAIN = psoct_engine_150_deep
BENCH_RUN_PREFIX = psoct_engine_150_deep
BENCH_RUN_DESIGN = design_150_deep.json
BENCH_RUN_SOURCES = $(addprefix $(BUILD)/tb/,axil_master.sv stream_source.sv stream_sink.sv psoct_engine_tb.sv)
PINS_REFERENCE = tests/cases/pins_deep.tsv
# pinned at four threads, as the compact derivative is
FLOW_CORES = 4
FLOW_DESIGN = psoct_engine_deep
FLOW_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
FLOW_NETLIST = $(DEEP_NETLIST)
# the two-cycle read of the 1024x64 SRAMs on top of the functional constraints
FLOW_SDC = $(BUILD)/flow/func.sdc
FLOW_SDC_PARTS = constraints/func.sdc constraints/deep_read.sdc
CHECKS_SDC = $(FLOW_SDC)
# the four-state check and the random-start runs on the derivative's own sources, with its bench copy
TB_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design_150_deep.json"))["files"]))')
TB_BUILD = $(BUILD)/sim
TB_DEEP_EXTRA = +define+PSOCT_DEEP $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
XCHECK_EXTRA = +define+XCHECK_TOP=psoct_engine_deep $(TB_DEEP_EXTRA)
TB_RANDOM_DUT = psoct_engine_deep
TB_RANDOM_BENCH = $(BENCH_RUN_SOURCES)
TB_RANDOM_EXTRA = $(TB_DEEP_EXTRA)
EQ_GOLDEN = $(DEEP_NETLIST)
EQ_LAYOUT_TOP = psoct_engine_deep
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(foreach sram,$(FLOW_SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
else
$(error LAYOUT is base, compact or deep, not $(LAYOUT))
endif
export FLOW_LAYOUT := $(LAYOUT)

export TMPDIR := /tmp

.PHONY: all ci ci-model ci-function ci-layout model-test cases cases-check cases-check-case bench bench-runs \
	ci-compact ci-equiv ci-equiv-place ci-early ci-floorplan ci-scan ci-pins check-pins-release check-pins-release-case signoff own-checks report-power report-hold-cells drc-extra clean

all: ci

# reference model and the own checks' unit tests
model-test:
	$(PYTHON) -m pytest -q tests/model tests/checks

cases:
	$(PYTHON) tests/gen_cases.py

# Every committed case, the mirror case of AXIS_NEGATE and the deep-range derivative's cases
# included, against the generator. The generator counts a case file that it does not write as a
# difference too.
cases-check:
	$(PYTHON) tests/gen_cases.py --check

# The check must fail on a copy of the cases in which one pixel of a negated line of the mirror case
# leaves with its axis as it was before the negation.
CASES_BAD = $(BUILD)/cases_bad
CASES_BAD_LINE = 300
CASES_UNDO = my $$word = hex($$_); my $$axis = ($$word >> 12) & 0xfff; \
	$$word = ($$word & ~(0xfff << 12)) | (((4096 - $$axis) % 4096) << 12); $$_ = sprintf("%011x\n", $$word);

# A second copy does the same to the deep-range derivative's mirror case and leaves out one file
# of its workload, and the check must name both.
CASES_DEEP_BAD = $(BUILD)/cases_deep_bad

cases-check-case:
	rm -rf $(CASES_BAD) && mkdir -p $(CASES_BAD)
	cp tests/cases/*.hex $(CASES_BAD)/
	perl -pi -e 'if ($$. == $(CASES_BAD_LINE)) { $(CASES_UNDO) }' $(CASES_BAD)/mirror.pixels.hex
	! cmp -s tests/cases/mirror.pixels.hex $(CASES_BAD)/mirror.pixels.hex
	! $(PYTHON) tests/gen_cases.py --check --cases $(CASES_BAD) > $(BUILD)/cases_bad.log
	grep -q 'differ from the model: mirror.pixels.hex$$' $(BUILD)/cases_bad.log
	rm -rf $(CASES_DEEP_BAD) && mkdir -p $(CASES_DEEP_BAD)
	cp tests/cases/*.hex $(CASES_DEEP_BAD)/
	rm $(CASES_DEEP_BAD)/deep_workload.lines.hex
	perl -pi -e 'if ($$. == $(CASES_BAD_LINE)) { $(CASES_UNDO) }' $(CASES_DEEP_BAD)/deep_mirror.pixels.hex
	! cmp -s tests/cases/deep_mirror.pixels.hex $(CASES_DEEP_BAD)/deep_mirror.pixels.hex
	! $(PYTHON) tests/gen_cases.py --check --cases $(CASES_DEEP_BAD) > $(BUILD)/cases_deep_bad.log
	grep -q 'differ from the model: deep_mirror.pixels.hex deep_workload.lines.hex$$' $(BUILD)/cases_deep_bad.log

# bench, coverage and mutants through the sign-off command
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run signoff/psoct_engine_150_lp.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench -j 4

# The sign-off's bench check runs the twelve runs of the design file, the most that a design may
# list, and an extra bench counts only for coverage and mutants. The mirror run of AXIS_NEGATE and
# the threshold run of UNIFORMITY_MIN are therefore each the only run of a configuration of their
# own, whose design file is the block's with that run, written here; both are also the extra bench
# of psoct_engine_150_lp for coverage and mutants.
BENCH_RUNS = mirror threshold
BENCH_RUN_DESIGNS = $(foreach run,$(BENCH_RUNS),$(BUILD)/design_$(run).json)
BENCH_RUN_DESIGN ?= design_150.json
BENCH_RUN_SOURCES ?=
BENCH_RUN_CHECKS ?= design,bench

$(BENCH_RUN_DESIGNS): $(BUILD)/design_%.json: $(BENCH_RUN_DESIGN)
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["bench"]["plusargs"] = ["+test=" + sys.argv[3]]; json.dump(design, open(sys.argv[2], "w"), indent=2)' \
	    $< $@ $*

# the mirror and threshold runs, on the RTL alone or with gatesim on both netlists; each runs even
# when the other fails (the deep-range derivative's on its copy of the bench)
bench-runs: $(BENCH_RUN_DESIGNS) $(BENCH_RUN_SOURCES)
	status=0; \
	for run in $(BENCH_RUNS); do \
	    signoff run signoff/$(BENCH_RUN_PREFIX)_$$run.toml --only $(BENCH_RUN_CHECKS) \
	        --out $(BUILD)/signoff/$$run -j 4 || status=1; \
	done; \
	exit $$status

include tools/tools.mk
include tools/flow.mk
include tools/sim.mk
include tools/sim_tb.mk
include tools/checks.mk
include tools/views.mk

# Continuous integration: the model, the unit tests, the bench through sign-off, then synthesis and the
# flow through global placement, which must prove equal to the RTL and pass the early sign-off run.
ci: ci-model ci-function ci-layout ci-compact ci-deep

ci-model: model-test cases-check cases-check-case

ci-function: unit xcheck bench bench-runs formal-mutants formal-sram-hold equiv-rtl-frozen equiv-rtl-frozen-case \
	ci-random-deep

# the deep-range derivative's share of the random-start runs
.PHONY: ci-random-deep
ci-random-deep:
	$(MAKE) --no-print-directory LAYOUT=deep tb-random-ci

CI_DIR = $(BUILD)/flow/ci
CI_DB = $(FLOW_RESULTS)/3_place.odb
CI_DEF = $(FLOW_PLACED)/$(FLOW_DESIGN).def

ci-layout: flow-ci flow-place ci-floorplan check-floorplan-case ci-early ci-equiv ci-scan \
	check-current-density-case check-pins-case ci-pins

# the compact derivative's floorplan through placement, with its floorplan, scan and pin checks,
# the early sign-off run and its placed netlist's proof against the same synthesized netlist
ci-compact: synth
	$(MAKE) --no-print-directory LAYOUT=compact flow-ci ci-floorplan check-floorplan-case ci-early ci-scan ci-pins \
	    ci-equiv-place

# the same for the deep-range derivative, from its own synthesis
ci-deep: $(DEEP_NETLIST)
	$(MAKE) --no-print-directory LAYOUT=deep flow-ci ci-floorplan check-floorplan-case ci-early ci-scan ci-pins \
	    ci-equiv-place

ci-pins: flow-place
	$(MAKE) --no-print-directory check-pins-release check-pins-release-case PINS_DEF=$(CI_DEF)

# The placed netlist is proved equal to the synthesized one register by register, and that one to
# the RTL. A direct proof of the placed netlist left the squares of the averaging network undecided.
CI_NETLIST = $(CI_DIR)/$(FLOW_DESIGN).v
CI_EQ = ci_$(LAYOUT)

ci-equiv: synth flow-place
	$(MAKE) --no-print-directory equiv EQ_NAME=$(CI_EQ)
	$(MAKE) --no-print-directory ci-equiv-place

ci-equiv-place: flow-place
	$(MAKE) --no-print-directory $(CI_NETLIST)
	$(MAKE) --no-print-directory equiv-layout equiv-layout-case EQ_NAME=$(CI_EQ)_place EQ_NETLIST=$(CI_NETLIST)

$(CI_NETLIST): $(CI_DB)
	mkdir -p $(CI_DIR)
	FLOW_DB=$(CI_DB) FLOW_NETLIST_OUT=$(CI_NETLIST) $(FLOW_OPENROAD) -exit flow/write_netlist.tcl \
	    > $(CI_DIR)/write_netlist.log 2>&1 || { tail -5 $(CI_DIR)/write_netlist.log; exit 1; }

ci-floorplan: flow-place
	$(PYTHON) scripts/check_floorplan.py --def $(CI_DEF) --config flow/config.mk --layout $(FLOW_LAYOUT) \
	    --floorplan $(FLOW_FLOORPLAN) --netlist $(FLOW_NETLIST)

ci-early: flow-place
	signoff run signoff/$(SIGNOFF_MAIN).toml --early $(CI_DEF) --out $(BUILD)/signoff/ci.early

ci-scan: flow-place
	$(MAKE) --no-print-directory check-scan check-scan-case CHECKS_DB=$(CI_DB) CHECKS_WORK=$(CI_DIR)/checks

# Sign-off: every stage to GDS, the sign-off command, then the checks that it does not make, and the
# mirror and threshold runs on the RTL and both netlists, for each layout. Each part runs even when
# an earlier one fails, and the target fails if any did. Both tops are synthesized first, and the
# three layouts are then built and judged side by side, each in its own build folder (flows on
# six, four and four threads).
# Release 2.2's layout is judged twice: at the 150 MHz grade's limits (psoct_engine_150) and at its
# own 74 mW power goal (psoct_engine_150_lp). The runs of a layout go side by side, on
# SIGNOFF_CORES each, and each writes its log beside its folder.
SIGNOFF_OUT = $(BUILD)/signoff/$(SIGNOFF_MAIN)
SIGNOFF_CORES ?= 4
SIGNOFF_RUNS = $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
SIGNOFF_LAYOUTS = base compact deep

.PHONY: signoff-layout signoff-runs $(SIGNOFF_RUNS) $(addprefix signoff-,$(SIGNOFF_LAYOUTS))

signoff: synth $(DEEP_NETLIST)
	$(MAKE) --no-print-directory -k -j 3 $(addprefix signoff-,$(SIGNOFF_LAYOUTS))

$(addprefix signoff-,$(SIGNOFF_LAYOUTS)): signoff-%:
	$(MAKE) --no-print-directory LAYOUT=$* signoff-layout

# The flow's stages run one after the other, whatever -j the call was given.
signoff-layout:
	$(MAKE) --no-print-directory -j 1 flow-final
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-runs || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory report-power || status=1; \
	$(MAKE) --no-print-directory bench-runs BENCH_RUN_CHECKS=design,bench,gatesim || status=1; \
	exit $$status

signoff-runs: $(SIGNOFF_RUNS)

# A whole run peaks at 8 to 13 GB, and four side by side ran out of the machine's 47 GB, so the
# runs of all layouts share SIGNOFF_SLOTS lock files and the others wait for a free one.
SIGNOFF_SLOTS ?= 3
SIGNOFF_SLOT_DIR = build/.signoff_slots

# the derivative's runs read its patched bench copy
$(SIGNOFF_RUNS): signoff-run-%: $(BENCH_RUN_SOURCES)
	mkdir -p $(BUILD)/signoff $(SIGNOFF_SLOT_DIR)
	while :; do \
	    for slot in $$(seq 1 $(SIGNOFF_SLOTS)); do \
	        flock -n -E 200 $(SIGNOFF_SLOT_DIR)/$$slot \
	            signoff run signoff/$*.toml --out $(BUILD)/signoff/$* -j $(SIGNOFF_CORES) \
	            > $(BUILD)/signoff/$*.log 2>&1; status=$$?; \
	        [ $$status -ne 200 ] && break 2; \
	    done; \
	    sleep 20; \
	done; \
	grep -E '^(FAIL|OPEN|ERROR) ' $(BUILD)/signoff/$*.log; tail -3 $(BUILD)/signoff/$*.log; exit $$status

# Outline, pins and supply pins equal the layout's reference (PINS_REFERENCE): release 1.2's, whose list
# was written from its routed DEF, or the compact derivative's pin plan.
# A copy of the DEF with m_axis_tlast moved by one track must fail on that pin alone.
PINS_DEF ?= $(FLOW_FINAL)/$(FLOW_DESIGN).def
PINS_MOVED = $(BUILD)/checks/pins_moved.def

check-pins-release:
	$(PYTHON) scripts/pin_list.py check --def $(PINS_DEF) --reference $(PINS_REFERENCE)

check-pins-release-case:
	mkdir -p $(dir $(PINS_MOVED))
	perl -pe 'if (/^    - m_axis_tlast / .. /;$$/) { s/FIXED \( (\d+) /"FIXED ( " . ($$1 + 480) . " "/e }' \
	    $(PINS_DEF) > $(PINS_MOVED)
	! cmp -s $(PINS_DEF) $(PINS_MOVED)
	! $(PYTHON) scripts/pin_list.py check --def $(PINS_MOVED) --reference $(PINS_REFERENCE) \
	    > $(BUILD)/checks/pins_moved.log
	grep -q '^FAIL m_axis_tlast differs' $(BUILD)/checks/pins_moved.log
	grep -q '^FAIL 1 of ' $(BUILD)/checks/pins_moved.log

own-checks:
	$(MAKE) --no-print-directory -k xcheck check-floorplan check-floorplan-case check-scan check-scan-case \
	    check-current-density check-current-density-case report-avg-paths check-pins-release check-pins-release-case \
	    CHECKS_DB=$(ECO_RESULTS)/6_final.odb CHECKS_SIGNOFF=$(SIGNOFF_OUT) \
	    CHECKS_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef

# power of the sign-off run by part and unit, and how long each clock gate is open
report-power:
	$(PYTHON) scripts/power_parts.py $(SIGNOFF_OUT) | tee $(SIGNOFF_OUT)/power_parts.txt

# hold cells of the routed netlist by the class of path that they delay, with their power
HOLD_NETLIST ?= $(BUILD)/flow/final/$(FLOW_DESIGN).v

report-hold-cells:
	$(PYTHON) scripts/hold_cells.py $(HOLD_NETLIST) $(SIGNOFF_OUT)/power/instances.tsv \
	    | tee $(SIGNOFF_OUT)/hold_cells.txt

# The kit's extra DRC rule sets, which a release of this size leaves out, in a run of their own on
# the routed layout. They run flat on one core each, so the tools' time-outs are stretched.
DRC_EXTRA_DIR = $(BUILD)/drc_extra
DRC_EXTRA_PATIENCE ?= 12

# The decks' setting stands in the shared file, so the copy of the configuration includes a copy of
# that file with the extra rules on.
drc-extra:
	mkdir -p $(DRC_EXTRA_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/psoct_engine.common.toml \
	    > $(DRC_EXTRA_DIR)/psoct_engine.common.toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_DIR)/psoct_engine.common.toml
	sed -e 's#"signoff/psoct_engine.common.toml"#"$(DRC_EXTRA_DIR)/psoct_engine.common.toml"#' \
	    -e 's/^patience = .*/patience = $(DRC_EXTRA_PATIENCE)/' \
	    signoff/psoct_engine_150_lp.toml > $(DRC_EXTRA_DIR)/psoct_engine_150_lp.toml
	grep -q '"$(DRC_EXTRA_DIR)/psoct_engine.common.toml"' $(DRC_EXTRA_DIR)/psoct_engine_150_lp.toml
	grep -q '^patience = $(DRC_EXTRA_PATIENCE)$$' $(DRC_EXTRA_DIR)/psoct_engine_150_lp.toml
	signoff run $(DRC_EXTRA_DIR)/psoct_engine_150_lp.toml --only drc --out $(BUILD)/signoff/drc_extra -j 2

clean:
	rm -rf $(BUILD)/*

# formal checks of the surviving mutants
include tests/formal/formal.mk

# the deep-range derivative's bench, a patched copy of the locked one
include tests/deep/deep.mk
