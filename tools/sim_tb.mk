# Top-level testbench in Verilator and the four-state reset check in Poppy
# usage: make -f tools/sim_tb.mk tb-runs xcheck   (or include it beside tools/tools.mk)

PDK_ROOT ?= /opt/pdk
TB_BUILD ?= build/tb
TB_THREADS ?= 4
PERIOD_NS ?= 8.333

TB_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
TB_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
TB_RTL ?= $(wildcard rtl/*.sv)
TB_FILES := tb/axil_master.sv tb/stream_source.sv tb/stream_sink.sv tb/psoct_engine_tb.sv
TB_BINARY := $(TB_BUILD)/obj/psoct_engine_tb

# one word a run: the test, then further plusargs after colons
TB_RUNS ?= workload stalls:seed=1 stalls:seed=2 config errors layers reset_core reset_axil reset_both \
           reset_sweep regs test_mode

.PHONY: tb-build tb-runs xcheck

tb-build: $(TB_BINARY)

$(TB_BINARY): $(TB_RTL) $(TB_FILES)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TB_THREADS) +define+FUNCTIONAL \
	    --top-module psoct_engine_tb -Mdir $(TB_BUILD)/obj -o psoct_engine_tb \
	    $(TB_RTL) $(TB_SRAM_MODELS) $(TB_CELL_MODELS) $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 \
	    || { tail -20 $(TB_BUILD)/build.log; exit 1; }

# runs from the project root, with the clock period last as sign-off gives it
tb-runs: $(TB_BINARY)
	status=0; \
	for run in $(TB_RUNS); do \
	    args="+test=$$(echo $$run | sed 's/:/ +/g')"; \
	    start=$$(date +%s%N); \
	    $(TB_BINARY) $$args +period_ns=$(PERIOD_NS) > $(TB_BUILD)/$$run.log 2>&1; \
	    last=$$(grep -v '^- ' $(TB_BUILD)/$$run.log | tail -1); \
	    printf '%-28s %-24s %6d ms\n' "$$args" "$$last" $$(( ($$(date +%s%N) - start) / 1000000 )); \
	    [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# the cell file is read as a library, so that only the clock gate is built from it
xcheck:
	mkdir -p $(TB_BUILD)
	poppy sim +define+FUNCTIONAL --top xcheck_tb --seed 1 tests/xcheck_tb.sv \
	    $(TB_RTL) $(TB_SRAM_MODELS) $(TB_CELL_MODELS:%sg13g2_stdcell.v=-v %sg13g2_stdcell.v) \
	    > $(TB_BUILD)/xcheck.log 2>&1 || { tail -20 $(TB_BUILD)/xcheck.log; exit 1; }
	tail -1 $(TB_BUILD)/xcheck.log
