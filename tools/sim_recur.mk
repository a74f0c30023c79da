# Unit test of the depth recursion with Poppy and Verilator, included by the top Makefile

RECUR_BUILD ?= build/recur
RECUR_VECTORS ?= $(RECUR_BUILD)/vectors
PDK_ROOT ?= /opt/pdk
RECUR_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RECUR_FILES = tests/unit/recur_tb.sv rtl/psoct_recur.sv rtl/psoct_recur_dot.sv rtl/clock_gate.sv \
              $(RECUR_CELLS)/sg13g2_udp.v
RECUR_CYCLES ?= 4 6

.PHONY: recur-vectors recur-poppy recur-verilator recur-unit recur-mutant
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

# A copy in which a positive overflow of w gives 0x000 instead of 0x7FF must fail on the vectors.
RECUR_MUTANT := $(RECUR_BUILD)/mutant/psoct_recur.sv
RECUR_MUTANT_FILES = $(subst rtl/psoct_recur.sv,$(RECUR_MUTANT),$(RECUR_FILES))

recur-mutant: recur-vectors
	mkdir -p $(RECUR_BUILD)/mutant
	sed 's/rotation_w_next = saturate12(unit_a_round10)/rotation_w_next = unit_a_round10[18:11] != {8{unit_a_round10[19]}} ? {unit_a_round10[19], 11'\''b0} : unit_a_round10[11:0]/' \
	    rtl/psoct_recur.sv > $(RECUR_MUTANT)
	! cmp -s rtl/psoct_recur.sv $(RECUR_MUTANT)
	for cycles in $(RECUR_CYCLES); do \
	    ! poppy sim --top recur_tb -G PIXEL_CYCLES=$$cycles --threads 4 $(RECUR_MUTANT_FILES) \
	        -v $(RECUR_CELLS)/sg13g2_stdcell.v +vectors=$(RECUR_VECTORS) \
	        > $(RECUR_BUILD)/mutant/poppy$$cycles.log 2>&1 || exit 1; \
	    grep -m 1 'expected first' $(RECUR_BUILD)/mutant/poppy$$cycles.log || exit 1; \
	    verilator --binary --timing -Wno-fatal --assert -j 4 --top-module recur_tb \
	        -GPIXEL_CYCLES=$$cycles --Mdir $(RECUR_BUILD)/mutant/verilator$$cycles $(RECUR_MUTANT_FILES) \
	        $(RECUR_CELLS)/sg13g2_stdcell.v \
	        > $(RECUR_BUILD)/mutant/verilator$$cycles.log 2>&1 || exit 1; \
	    ! $(RECUR_BUILD)/mutant/verilator$$cycles/Vrecur_tb +vectors=$(RECUR_VECTORS) \
	        > $(RECUR_BUILD)/mutant/run$$cycles.log 2>&1 || exit 1; \
	    grep -m 1 'expected first' $(RECUR_BUILD)/mutant/run$$cycles.log || exit 1; \
	done
