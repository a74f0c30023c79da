# Formal checks of the mutants that survive the bench: each must prove equal to the RTL or show a
# difference, as listed in tests/formal/mutants.py

FORMAL_OUT = $(BUILD)/formal

.PHONY: formal-mutants

formal-mutants:
	YOSYS_MAX_THREADS=4 $(PYTHON) tests/formal/mutants.py --out $(FORMAL_OUT)
