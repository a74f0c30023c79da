# Unit test of the depth recursion with Poppy and Verilator, included by the top Makefile

RECUR_BUILD ?= build/recur
RECUR_VECTORS ?= $(RECUR_BUILD)/vectors
PDK_ROOT ?= /opt/pdk
RECUR_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RECUR_FILES = tests/unit/recur_tb.sv rtl/psoct_recur.sv rtl/psoct_recur_dot.sv rtl/clock_gate.sv \
              $(RECUR_CELLS)/sg13g2_udp.v
RECUR_CYCLES ?= 4 6

.PHONY: recur-vectors recur-poppy recur-verilator recur-unit
recur-vectors:
	python3 tests/unit/recur_vectors.py $(RECUR_VECTORS)

recur-poppy: recur-vectors
	for cycles in $(RECUR_CYCLES); do \
	    poppy sim --top recur_tb -G PIXEL_CYCLES=$$cycles --threads 4 $(RECUR_FILES) \
	        -v $(RECUR_CELLS)/sg13g2_stdcell.v \
	        +vectors=$(RECUR_VECTORS) || exit 1; \
	done

recur-verilator: recur-vectors
	for cycles in $(RECUR_CYCLES); do \
	    verilator --binary --timing -Wno-fatal --assert -j 4 --top-module recur_tb \
	        -GPIXEL_CYCLES=$$cycles --Mdir $(RECUR_BUILD)/verilator$$cycles $(RECUR_FILES) \
	        $(RECUR_CELLS)/sg13g2_stdcell.v \
	        > $(RECUR_BUILD)/verilator$$cycles.log 2>&1 || exit 1; \
	    $(RECUR_BUILD)/verilator$$cycles/Vrecur_tb +vectors=$(RECUR_VECTORS) | tee $(RECUR_BUILD)/run$$cycles.log; \
	    grep -q "UNIT PASS" $(RECUR_BUILD)/run$$cycles.log || exit 1; \
	done

recur-unit: recur-poppy recur-verilator
