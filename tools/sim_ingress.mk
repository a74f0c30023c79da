# Unit tests of ingress and egress in Poppy (four states) and Verilator
# usage: make -f tools/sim_ingress.mk ingress-unit egress-unit   (or include it beside tools/tools.mk)

PDK_ROOT ?= /opt/pdk
EDGE_BUILD ?= build/ingress
EDGE_CYCLES ?= 4 6
EDGE_THREADS ?= 4
EDGE_SEED ?= 1

# 512 depths, or 1024 for the deep-range derivative with its 1024x64 demux buffer
EDGE_DEPTHS ?= 512
ifeq ($(EDGE_DEPTHS),512)
EDGE_SRAM := sram_512x64
EDGE_DEFINES :=
else
EDGE_SRAM := sram_1024x64
EDGE_DEFINES := +define+PSOCT_DEEP
endif
EDGE_MACRO := RM_IHPSG13_1P_$(subst sram_,,$(EDGE_SRAM))_c2_bm_bist
EDGE_FLAGS = +define+FUNCTIONAL $(EDGE_DEFINES) -GPIXEL_CYCLES=$$cycles -GLINE_DEPTHS=$(EDGE_DEPTHS)

EDGE_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(EDGE_MACRO).v \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
EDGE_CELL_PRIMITIVES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
EDGE_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
INGRESS_RTL := rtl/psoct_ingress.sv rtl/psoct_ingress_skid.sv rtl/$(EDGE_SRAM).sv rtl/clock_gate.sv
EGRESS_RTL := rtl/psoct_egress.sv rtl/clock_gate.sv

.PHONY: ingress-unit ingress-poppy ingress-verilator egress-unit egress-poppy egress-verilator edge-deep

ingress-unit: ingress-poppy ingress-verilator

egress-unit: egress-poppy egress-verilator

# both units at 1,024 depths, in a folder of their own
edge-deep:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ingress-unit egress-unit EDGE_DEPTHS=1024 \
	    EDGE_BUILD=$(EDGE_BUILD)/deep

ingress-poppy:
	for cycles in $(EDGE_CYCLES); do \
	    poppy sim $(EDGE_FLAGS) --top ingress_tb --seed $(EDGE_SEED) \
	        tests/unit/ingress_tb.sv $(INGRESS_RTL) $(EDGE_SRAM_MODELS) $(EDGE_CELL_PRIMITIVES) -v $(EDGE_CELLS) \
	        || exit 1; \
	done

egress-poppy:
	for cycles in $(EDGE_CYCLES); do \
	    poppy sim $(EDGE_FLAGS) --top egress_tb --seed $(EDGE_SEED) \
	        tests/unit/egress_tb.sv $(EGRESS_RTL) $(EDGE_CELL_PRIMITIVES) -v $(EDGE_CELLS) || exit 1; \
	done

ingress-verilator:
	mkdir -p $(EDGE_BUILD)
	for cycles in $(EDGE_CYCLES); do \
	    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(EDGE_THREADS) \
	        $(EDGE_FLAGS) --top-module ingress_tb \
	        -Mdir $(EDGE_BUILD)/ingress_$$cycles -o ingress_tb \
	        tests/unit/ingress_tb.sv $(INGRESS_RTL) $(EDGE_SRAM_MODELS) $(EDGE_CELL_PRIMITIVES) $(EDGE_CELLS) \
	        > $(EDGE_BUILD)/ingress_$$cycles.log \
	        || { tail -20 $(EDGE_BUILD)/ingress_$$cycles.log; exit 1; }; \
	    $(EDGE_BUILD)/ingress_$$cycles/ingress_tb +seed=$(EDGE_SEED) | tee $(EDGE_BUILD)/ingress_run_$$cycles.log; \
	    grep -q "UNIT PASS" $(EDGE_BUILD)/ingress_run_$$cycles.log || exit 1; \
	done

egress-verilator:
	mkdir -p $(EDGE_BUILD)
	for cycles in $(EDGE_CYCLES); do \
	    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(EDGE_THREADS) \
	        $(EDGE_FLAGS) --top-module egress_tb \
	        -Mdir $(EDGE_BUILD)/egress_$$cycles -o egress_tb \
	        tests/unit/egress_tb.sv $(EGRESS_RTL) $(EDGE_CELL_PRIMITIVES) $(EDGE_CELLS) \
	        > $(EDGE_BUILD)/egress_$$cycles.log \
	        || { tail -20 $(EDGE_BUILD)/egress_$$cycles.log; exit 1; }; \
	    $(EDGE_BUILD)/egress_$$cycles/egress_tb +seed=$(EDGE_SEED) | tee $(EDGE_BUILD)/egress_run_$$cycles.log; \
	    grep -q "UNIT PASS" $(EDGE_BUILD)/egress_run_$$cycles.log || exit 1; \
	done
