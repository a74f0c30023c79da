# psoct_engine build: model, tests, synthesis, layout, sign-off and hand-off views

PIXEL_CYCLES ?= 4
BUILD := build
PYTHON ?= python3

export TMPDIR := /tmp

.PHONY: all ci ci-model ci-function ci-layout model-test cases cases-check bench \
	ci-equiv ci-early ci-floorplan ci-scan signoff own-checks clean

all: ci

# reference model and the own checks' unit tests
model-test:
	$(PYTHON) -m pytest -q tests/model tests/checks

cases:
	$(PYTHON) tests/gen_cases.py

cases-check:
	$(PYTHON) tests/gen_cases.py --check

# bench, coverage and mutants through the sign-off command
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run signoff/psoct_engine.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench -j 4

include tools/tools.mk
include tools/flow.mk
include tools/sim.mk
include tools/sim_tb.mk
include tools/checks.mk
include tools/views.mk

# Continuous integration: the model, the unit tests, the bench through sign-off, then synthesis and the
# flow through global placement, which must prove equal to the RTL and pass the early sign-off run.
ci: ci-model ci-function ci-layout

ci-model: model-test cases-check

ci-function: unit xcheck bench

CI_DIR = $(BUILD)/flow/ci
CI_DB = $(FLOW_RESULTS)/3_place.odb
CI_DEF = $(FLOW_PLACED)/psoct_engine.def

ci-layout: flow-ci flow-place ci-floorplan check-floorplan-case ci-early ci-equiv ci-scan \
	check-current-density-case check-pins-case

# The equivalence checker proves the synthesized netlist in under a minute, but left 208 compare
# points undecided on the netlist of global placement after 800 s, so CI proves the former and
# the placed netlist is compared by the sign-off run's equiv and rtl checks.
ci-equiv: synth
	$(MAKE) --no-print-directory equiv EQ_NAME=ci

ci-floorplan: flow-place
	$(PYTHON) scripts/check_floorplan.py --def $(CI_DEF) --config flow/config.mk --netlist $(SYNTH_NETLIST)

ci-early: flow-place
	signoff run signoff/psoct_engine.toml --early $(CI_DEF) --out $(BUILD)/signoff/ci.early

ci-scan: flow-place
	$(MAKE) --no-print-directory check-scan check-scan-case CHECKS_DB=$(CI_DB) CHECKS_WORK=$(CI_DIR)/checks

# Sign-off: every stage to GDS, the sign-off command, then the checks that it does not make. Each part
# runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_OUT = $(BUILD)/signoff/psoct_engine
SIGNOFF_CORES ?= 8

signoff: flow-final
	status=0; \
	signoff run signoff/psoct_engine.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

own-checks:
	$(MAKE) --no-print-directory -k xcheck check-floorplan check-floorplan-case check-scan check-scan-case \
	    check-current-density check-current-density-case report-avg-paths \
	    CHECKS_DB=$(FLOW_RESULTS)/6_final.odb CHECKS_SIGNOFF=$(SIGNOFF_OUT) \
	    CHECKS_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef

clean:
	rm -rf $(BUILD)/*

# formal checks of the surviving mutants
include tests/formal/formal.mk
