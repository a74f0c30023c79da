# Top-level testbench in Verilator and the four-state reset check in Poppy
# usage: make -f tools/sim_tb.mk tb-runs xcheck   (or include it beside tools/tools.mk)

PDK_ROOT ?= /opt/pdk
TB_BUILD ?= build/tb
TB_THREADS ?= 4
PERIOD_NS ?= 6.666

TB_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
TB_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
TB_RTL ?= $(RTL_FILES)
TB_FILES := tb/axil_master.sv tb/stream_source.sv tb/stream_sink.sv tb/psoct_engine_tb.sv
TB_BINARY := $(TB_BUILD)/obj/psoct_engine_tb

# one word a run: the test, then further plusargs after colons
TB_RUNS ?= workload stalls:seed=1 stalls:seed=2 config errors layers reset_core reset_axil reset_both \
           reset_sweep regs test_mode

.PHONY: tb-build tb-runs xcheck tb-random-start tb-random-ci

tb-build: $(TB_BINARY)

$(TB_BINARY): $(TB_RTL) $(RTL_INCLUDES) $(TB_FILES)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TB_THREADS) +define+FUNCTIONAL -Irtl \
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

# a derivative's top and further models (+define+XCHECK_TOP=NAME and files)
XCHECK_EXTRA ?=

# the cell file is read as a library, so that only the clock gate is built from it
xcheck:
	mkdir -p $(TB_BUILD)
	poppy sim +define+FUNCTIONAL +incdir+rtl --top xcheck_tb --seed 1 tests/xcheck_tb.sv \
	    $(TB_RTL) $(TB_SRAM_MODELS) $(XCHECK_EXTRA) $(TB_CELL_MODELS:%sg13g2_stdcell.v=-v %sg13g2_stdcell.v) \
	    > $(TB_BUILD)/xcheck.log 2>&1 || { tail -20 $(TB_BUILD)/xcheck.log; exit 1; }
	tail -1 $(TB_BUILD)/xcheck.log

# Bench runs in Poppy with psoct_engine started from a random two-state value, one draw a seed,
# while the bench stays four-state. A run passes with exit status 0, BENCH PASS as its last line
# and no ERROR line, which is where a failed assertion shows.
TB_RANDOM_DIR ?= $(TB_BUILD)/random_start
TB_RANDOM_RUNS ?= $(TB_RUNS)
TB_RANDOM_SEEDS ?= $(shell seq 1 50)
TB_RANDOM_CI_RUNS ?= reset_core reset_axil reset_both reset_sweep test_mode
TB_RANDOM_CI_SEEDS ?= 1 2

# a derivative's top, bench copy, and further defines and models
TB_RANDOM_DUT ?= psoct_engine
TB_RANDOM_BENCH ?= $(TB_FILES)
TB_RANDOM_EXTRA ?=

tb-random-start: $(TB_RANDOM_BENCH)
	rm -rf $(TB_RANDOM_DIR) && mkdir -p $(TB_RANDOM_DIR)
	{ echo +define+FUNCTIONAL +incdir+rtl; echo $(TB_RTL) $(TB_SRAM_MODELS); \
	  echo $(TB_CELL_MODELS:%sg13g2_stdcell.v=-v %sg13g2_stdcell.v); echo $(TB_RANDOM_BENCH); } > $(TB_RANDOM_DIR)/files.f
	$(if $(TB_RANDOM_EXTRA),echo $(TB_RANDOM_EXTRA) >> $(TB_RANDOM_DIR)/files.f)
	for run in $(TB_RANDOM_RUNS); do for seed in $(TB_RANDOM_SEEDS); do echo $$run $$seed; done; done \
	| xargs -P $(TB_THREADS) -L 1 sh -c ' \
	    log=$(TB_RANDOM_DIR)/$$0.$$1.log; \
	    poppy sim -f $(TB_RANDOM_DIR)/files.f --top psoct_engine_tb --threads 1 --seed $$1 \
	        --two-state=random:$$1 --two-state-module $(TB_RANDOM_DUT) \
	        +test=$$(echo $$0 | sed "s/:/ +/g") +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "^ERROR" $$log; \
	    then echo "$$0 $$1 pass"; else echo "$$0 $$1 FAIL"; fi' \
	| sort -k1,1 -k2,2n > $(TB_RANDOM_DIR)/results.txt
	@awk '{ runs[$$1]++; if ($$3 != "pass") { misses[$$1]++; seeds[$$1] = seeds[$$1] " " $$2 } } \
	     END { for (r in runs) printf "%-22s %3d seeds, %3d failed%s\n", r, runs[r], misses[r], seeds[r] }' \
	    $(TB_RANDOM_DIR)/results.txt | sort | tee $(TB_RANDOM_DIR)/summary.txt
	@expected=$$(( $(words $(TB_RANDOM_RUNS)) * $(words $(TB_RANDOM_SEEDS)) )); \
	    found=$$(wc -l < $(TB_RANDOM_DIR)/results.txt); \
	    [ "$$found" -eq "$$expected" ] || { echo "$$found results, expected $$expected"; exit 1; }; \
	    ! grep -q ' FAIL$$' $(TB_RANDOM_DIR)/results.txt

# a cheap share of the same runs for CI
tb-random-ci:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tb-random-start \
	    TB_RANDOM_DIR=$(TB_BUILD)/random_start_ci TB_RANDOM_RUNS="$(TB_RANDOM_CI_RUNS)" \
	    TB_RANDOM_SEEDS="$(TB_RANDOM_CI_SEEDS)"

ci-function: tb-random-ci
