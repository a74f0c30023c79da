# Unit tests of the compensation unit and the register file in Poppy (four states) and Verilator
# usage: make -f tools/sim_comp.mk comp-unit regs-unit   (or include it beside tools/tools.mk)

PDK_ROOT ?= /opt/pdk
COMP_BUILD ?= build/comp
COMP_VECTORS ?= $(COMP_BUILD)/vectors
COMP_CYCLES ?= 4 6
COMP_THREADS ?= 4

COMP_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
COMP_CELL_PRIMITIVES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
COMP_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
COMP_RTL := rtl/psoct_comp.sv rtl/sram_512x64.sv rtl/clock_gate.sv
REGS_RTL := rtl/psoct_regs.sv rtl/reset_sync.sv $(COMP_RTL)

.PHONY: comp-unit comp-vectors comp-poppy comp-verilator regs-unit regs-poppy regs-verilator

comp-unit: comp-poppy comp-verilator

comp-vectors:
	python3 tests/unit/comp_vectors.py $(COMP_VECTORS)

# the cell file is read as a library, so that only the clock gate is built from it
comp-poppy: comp-vectors
	for cycles in $(COMP_CYCLES); do \
	    poppy sim +define+FUNCTIONAL -G PIXEL_CYCLES=$$cycles --top comp_tb --seed 1 \
	        tests/unit/comp_tb.sv $(COMP_RTL) $(COMP_SRAM_MODELS) $(COMP_CELL_PRIMITIVES) -v $(COMP_CELLS) \
	        +vectors=$(COMP_VECTORS) || exit 1; \
	done

comp-verilator: comp-vectors
	for cycles in $(COMP_CYCLES); do \
	    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(COMP_THREADS) \
	        +define+FUNCTIONAL -GPIXEL_CYCLES=$$cycles --top-module comp_tb \
	        -Mdir $(COMP_BUILD)/verilator_$$cycles -o comp_tb \
	        tests/unit/comp_tb.sv $(COMP_RTL) $(COMP_SRAM_MODELS) $(COMP_CELL_PRIMITIVES) $(COMP_CELLS) \
	        > $(COMP_BUILD)/verilator_$$cycles.log || { tail -20 $(COMP_BUILD)/verilator_$$cycles.log; exit 1; }; \
	    $(COMP_BUILD)/verilator_$$cycles/comp_tb +vectors=$(COMP_VECTORS) || exit 1; \
	done

regs-unit: regs-poppy regs-verilator

regs-poppy:
	for cycles in $(COMP_CYCLES); do \
	    poppy sim +define+FUNCTIONAL -G PIXEL_CYCLES=$$cycles --top regs_tb --seed 1 \
	        tests/unit/regs_tb.sv $(REGS_RTL) $(COMP_SRAM_MODELS) $(COMP_CELL_PRIMITIVES) -v $(COMP_CELLS) \
	        || exit 1; \
	done

regs-verilator:
	mkdir -p $(COMP_BUILD)
	for cycles in $(COMP_CYCLES); do \
	    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(COMP_THREADS) \
	        +define+FUNCTIONAL -GPIXEL_CYCLES=$$cycles --top-module regs_tb \
	        -Mdir $(COMP_BUILD)/regs_verilator_$$cycles -o regs_tb \
	        tests/unit/regs_tb.sv $(REGS_RTL) $(COMP_SRAM_MODELS) $(COMP_CELL_PRIMITIVES) $(COMP_CELLS) \
	        > $(COMP_BUILD)/regs_verilator_$$cycles.log || { tail -20 $(COMP_BUILD)/regs_verilator_$$cycles.log; exit 1; }; \
	    $(COMP_BUILD)/regs_verilator_$$cycles/regs_tb || exit 1; \
	done
