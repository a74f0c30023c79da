# Unit test of the differential stage in Poppy and Verilator, included by the top Makefile

DIFF_DIR ?= $(BUILD)/diff
DIFF_CYCLES ?= 4 6
PDK_ROOT ?= /opt/pdk
DIFF_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
DIFF_SOURCES := rtl/psoct_diff.sv rtl/psoct_diff_cordic.sv rtl/psoct_diff_normalize.sv \
                rtl/clock_gate.sv $(DIFF_CELLS)/sg13g2_udp.v tests/unit/diff_tb.sv

.PHONY: unit-diff
unit-diff:
	mkdir -p $(DIFF_DIR)
	$(PYTHON) tests/unit/diff_vectors.py $(DIFF_DIR)/vectors
	for cycles in $(DIFF_CYCLES); do \
	    poppy sim $(DIFF_SOURCES) -v $(DIFF_CELLS)/sg13g2_stdcell.v --top diff_tb -G PIXEL_CYCLES=$$cycles \
	        +vectors=$(DIFF_DIR)/vectors || exit 1; \
	    verilator --binary --timing -Wno-fatal --top-module diff_tb -GPIXEL_CYCLES=$$cycles \
	        --Mdir $(DIFF_DIR)/verilator_$$cycles -j 4 $(DIFF_SOURCES) $(DIFF_CELLS)/sg13g2_stdcell.v \
	        > $(DIFF_DIR)/verilator_$$cycles.log 2>&1 || { tail -20 $(DIFF_DIR)/verilator_$$cycles.log; exit 1; }; \
	    $(DIFF_DIR)/verilator_$$cycles/Vdiff_tb +vectors=$(DIFF_DIR)/vectors \
	        | tee $(DIFF_DIR)/verilator_$$cycles.run; \
	    grep -q "UNIT PASS" $(DIFF_DIR)/verilator_$$cycles.run || exit 1; \
	done
