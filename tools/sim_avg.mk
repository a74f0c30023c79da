# Unit test of the averaging network in Poppy (four states) and Verilator
# usage: make -f tools/sim_avg.mk avg-unit   (or include it beside tools/tools.mk)

PDK_ROOT ?= /opt/pdk
AVG_BUILD ?= build/avg
AVG_VECTORS ?= $(AVG_BUILD)/vectors
AVG_CYCLES ?= 4 6
AVG_THREADS ?= 4
AVG_SEED ?= 1

# 512 depths, or 1024 for the deep-range derivative with its 1024x64 memories
AVG_DEPTHS ?= 512
ifeq ($(AVG_DEPTHS),512)
AVG_SRAM := sram_512x64
AVG_DEFINES :=
else
AVG_SRAM := sram_1024x64
AVG_DEFINES := +define+PSOCT_DEEP
endif
AVG_MACRO := RM_IHPSG13_1P_$(subst sram_,,$(AVG_SRAM))_c2_bm_bist

AVG_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(AVG_MACRO).v \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
AVG_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
AVG_RTL := rtl/psoct_avg.sv rtl/psoct_avg_pair.sv rtl/$(AVG_SRAM).sv rtl/clock_gate.sv
AVG_BENCH := tests/unit/avg_tb.sv

.PHONY: avg-unit avg-vectors avg-poppy avg-verilator avg-deep

avg-unit: avg-poppy avg-verilator

# the same runs at 1,024 depths, in a folder of their own
avg-deep:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) avg-unit AVG_DEPTHS=1024 \
	    AVG_BUILD=$(AVG_BUILD)/deep AVG_VECTORS=$(AVG_BUILD)/deep/vectors

avg-vectors:
	python3 tests/unit/avg_vectors.py $(AVG_VECTORS) --seed $(AVG_SEED) --depths $(AVG_DEPTHS)

# the cell file is read as a library, so that only the clock gate is built from it
avg-poppy: avg-vectors
	for cycles in $(AVG_CYCLES); do \
	    poppy sim +define+FUNCTIONAL $(AVG_DEFINES) -G PIXEL_CYCLES=$$cycles -G LINE_DEPTHS=$(AVG_DEPTHS) \
	        --top avg_tb --seed 1 \
	        $(AVG_BENCH) $(AVG_RTL) $(AVG_SRAM_MODELS) $(AVG_CELL_MODELS:%sg13g2_stdcell.v=-v %sg13g2_stdcell.v) \
	        +vectors=$(AVG_VECTORS) || exit 1; \
	done

avg-verilator: avg-vectors
	for cycles in $(AVG_CYCLES); do \
	    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(AVG_THREADS) \
	        +define+FUNCTIONAL $(AVG_DEFINES) -GPIXEL_CYCLES=$$cycles -GLINE_DEPTHS=$(AVG_DEPTHS) --top-module avg_tb \
	        -Mdir $(AVG_BUILD)/verilator_$$cycles -o avg_tb \
	        $(AVG_BENCH) $(AVG_RTL) $(AVG_SRAM_MODELS) $(AVG_CELL_MODELS) > $(AVG_BUILD)/verilator_$$cycles.log \
	        || { tail -20 $(AVG_BUILD)/verilator_$$cycles.log; exit 1; }; \
	    $(AVG_BUILD)/verilator_$$cycles/avg_tb +vectors=$(AVG_VECTORS) || exit 1; \
	done
