# psoct_engine build: model, tests, synthesis, layout, sign-off and hand-off views

PIXEL_CYCLES ?= 4
BUILD := build
PYTHON ?= python3

export TMPDIR := /tmp

.PHONY: all ci model-test cases cases-check unit bench signoff-early signoff clean

all: ci

# reference model
model-test:
	$(PYTHON) -m pytest -q tests/model

cases:
	$(PYTHON) tests/gen_cases.py

cases-check:
	$(PYTHON) tests/gen_cases.py --check

# bench, coverage and mutants through the sign-off command
bench:
	signoff run signoff/psoct_engine.toml --only lock,design,bench

-include tools/tools.mk
-include tools/flow.mk
-include tools/sim.mk

clean:
	rm -rf $(BUILD)/*
