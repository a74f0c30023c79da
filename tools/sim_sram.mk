# Unit test of the two-cycle read of sram_1024x64 in Poppy and Verilator, with the cases that its
# checks must refuse
# usage: make -f tools/sim_sram.mk sram-unit   (or include it beside tools/tools.mk)

PDK_ROOT ?= /opt/pdk
SRAM_BUILD ?= build/sram_read
SRAM_THREADS ?= 4

SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(SRAM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
               $(SRAM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_CELLS := $(SRAM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_SOURCES := tests/unit/sram_read_tb.sv rtl/clock_gate.sv $(SRAM_MODELS)

# A copy of the wrapper that captures at the first edge: read_due is loaded from the access itself
# instead of from read_pending, so that only a check against the access can tell.
SRAM_FIRST_EDGE := $(SRAM_BUILD)/first_edge/sram_1024x64.sv

.PHONY: sram-unit sram-poppy sram-verilator

sram-unit: sram-poppy sram-verilator

$(SRAM_FIRST_EDGE): rtl/sram_1024x64.sv
	mkdir -p $(@D)
	sed 's/read_due <= read_pending;/read_due <= enable \& ~write;/' $< > $@
	grep -q 'read_due <= enable & ~write;' $@

# The good run must pass; the back-to-back reads and the first-edge copy must fail on their checks.
sram-poppy: $(SRAM_FIRST_EDGE)
	poppy sim +define+FUNCTIONAL --top sram_read_tb --seed 1 $(SRAM_SOURCES) rtl/sram_1024x64.sv \
	    -v $(SRAM_CELLS) > $(SRAM_BUILD)/poppy_good.log 2>&1 || { tail -5 $(SRAM_BUILD)/poppy_good.log; exit 1; }
	grep 'UNIT PASS' $(SRAM_BUILD)/poppy_good.log
	! poppy sim +define+FUNCTIONAL --top sram_read_tb --seed 1 $(SRAM_SOURCES) rtl/sram_1024x64.sv \
	    -v $(SRAM_CELLS) +mode=bad > $(SRAM_BUILD)/poppy_bad.log 2>&1
	grep -m 1 'access in the cycle after a read' $(SRAM_BUILD)/poppy_bad.log
	! poppy sim +define+FUNCTIONAL --top sram_read_tb --seed 1 $(SRAM_SOURCES) $(SRAM_FIRST_EDGE) \
	    -v $(SRAM_CELLS) > $(SRAM_BUILD)/poppy_first_edge.log 2>&1
	grep -m 1 'read data loaded at an edge other than the second' $(SRAM_BUILD)/poppy_first_edge.log
	grep -m 1 'read data changed at the first edge after the read' $(SRAM_BUILD)/poppy_first_edge.log

SRAM_VERILATOR = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(SRAM_THREADS) \
	+define+FUNCTIONAL --top-module sram_read_tb -o sram_read_tb

sram-verilator: $(SRAM_FIRST_EDGE)
	mkdir -p $(SRAM_BUILD)
	$(SRAM_VERILATOR) -Mdir $(SRAM_BUILD)/verilator $(SRAM_SOURCES) rtl/sram_1024x64.sv $(SRAM_CELLS) \
	    > $(SRAM_BUILD)/verilator.log 2>&1 || { tail -20 $(SRAM_BUILD)/verilator.log; exit 1; }
	$(SRAM_VERILATOR) -Mdir $(SRAM_BUILD)/verilator_first_edge $(SRAM_SOURCES) $(SRAM_FIRST_EDGE) $(SRAM_CELLS) \
	    > $(SRAM_BUILD)/verilator_first_edge.log 2>&1 || { tail -20 $(SRAM_BUILD)/verilator_first_edge.log; exit 1; }
	$(SRAM_BUILD)/verilator/sram_read_tb > $(SRAM_BUILD)/verilator_good.log 2>&1 \
	    || { tail -5 $(SRAM_BUILD)/verilator_good.log; exit 1; }
	grep 'UNIT PASS' $(SRAM_BUILD)/verilator_good.log
	! $(SRAM_BUILD)/verilator/sram_read_tb +mode=bad > $(SRAM_BUILD)/verilator_bad.log 2>&1
	grep -m 1 'access in the cycle after a read' $(SRAM_BUILD)/verilator_bad.log
	! $(SRAM_BUILD)/verilator_first_edge/sram_read_tb > $(SRAM_BUILD)/verilator_first_edge_run.log 2>&1
	grep -m 1 'read data loaded at an edge other than the second' $(SRAM_BUILD)/verilator_first_edge_run.log
	grep -m 1 'read data changed at the first edge after the read' $(SRAM_BUILD)/verilator_first_edge_run.log
