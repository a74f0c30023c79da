# Checks of our own on a placed or routed layout: scan shift in Poppy, supply current density and the
# averaging network's worst paths (laypnr reads the database)
# usage: make -f tools/checks.mk check-scan   (or include it beside tools/flow.mk)

PDK_ROOT ?= /opt/pdk
BUILD ?= build
CHECKS_WORK ?= $(BUILD)/checks
CHECKS_THREADS ?= 4
CHECKS_OPENROAD ?= /usr/local/bin/laypnr
CHECKS_PLATFORM ?= /opt/orfs/flow/platforms/ihp-sg13g2
CHECKS_LIBS ?= $(BUILD)/flow/lib
CHECKS_SDC ?= constraints/func.sdc
FLOW_DESIGN ?= psoct_engine
FLOW_SRAMS ?= RM_IHPSG13_1P_512x64_c2_bm_bist
CHECKS_RESULTS ?= $(BUILD)/flow/results/ihp-sg13g2/$(FLOW_DESIGN)/base
CHECKS_DB ?= $(CHECKS_RESULTS)/3_place.odb
CHECKS_STITCH_LOG ?= $(BUILD)/flow/logs/ihp-sg13g2/$(FLOW_DESIGN)/base/3_3_place_gp.log
CHECKS_SIGNOFF ?= $(BUILD)/signoff/full
CHECKS_SPEF ?=

CHECKS_CELL_MODELS = $(foreach sram,$(FLOW_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(sram).v) \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                      -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SCAN_SIM = poppy sim -nospecify --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	--top scan_shift_tb --seed 1 +define+SCAN_TOP=$(FLOW_DESIGN) tests/scan/scan_shift_tb.sv
SCAN_DIR = $(CHECKS_WORK)/scan
CHECKS_ENV = FLOW_PLATFORM=$(CHECKS_PLATFORM) FLOW_LIBS=$(CHECKS_LIBS) FLOW_SDC=$(CHECKS_SDC) \
	FLOW_SPEF=$(CHECKS_SPEF) FLOW_SRAMS="$(FLOW_SRAMS)"

.PHONY: scan-netlist check-scan check-scan-case check-current-density check-current-density-case report-avg-paths checks

checks: check-scan check-scan-case check-current-density-case report-avg-paths

# scan shift through every chain of the database's netlist
# The netlist is written afresh on each call, as the database may be swapped for an older one.
scan-netlist:
	mkdir -p $(SCAN_DIR)
	FLOW_DB=$(CHECKS_DB) FLOW_NETLIST_OUT=$(SCAN_DIR)/psoct_engine.v $(CHECKS_OPENROAD) -exit flow/write_netlist.tcl \
	    > $(SCAN_DIR)/write_netlist.log 2>&1 || { tail -5 $(SCAN_DIR)/write_netlist.log; exit 1; }
	python3 scripts/scan_chains.py --log $(CHECKS_STITCH_LOG) --netlist $(SCAN_DIR)/psoct_engine.v \
	    --output $(SCAN_DIR)/lengths.txt

check-scan: scan-netlist
	$(SCAN_SIM) $(SCAN_DIR)/psoct_engine.v $(CHECKS_CELL_MODELS) +lengths=$(SCAN_DIR)/lengths.txt \
	    > $(SCAN_DIR)/shift.log 2>&1; status=$$?; cat $(SCAN_DIR)/shift.log; exit $$status

# Netlist copies with chain 3 cut, one flip-flop short, or its output swapped with that of another
# chain (of the same length where there is one) must each fail on the broken chains alone.
check-scan-case: scan-netlist
	for mode in cut short swap; do \
	    python3 tests/scan/break_chain.py $(SCAN_DIR)/psoct_engine.v $(SCAN_DIR)/psoct_engine_$$mode.v \
	        --chain 3 --mode $$mode || exit 1; \
	    if $(SCAN_SIM) $(SCAN_DIR)/psoct_engine_$$mode.v $(CHECKS_CELL_MODELS) \
	        +lengths=$(SCAN_DIR)/lengths.txt > $(SCAN_DIR)/shift_$$mode.log 2>&1; then \
	        echo "$$mode: the broken netlist passed"; exit 1; \
	    fi; \
	    grep -E 'FAIL|passed' $(SCAN_DIR)/shift_$$mode.log; \
	    grep -q '^chain 3: .*FAIL' $(SCAN_DIR)/shift_$$mode.log || exit 1; \
	    failed=$$(grep -c 'FAIL' $(SCAN_DIR)/shift_$$mode.log); \
	    if [ $$mode = swap ]; then [ $$failed = 2 ] || exit 1; else [ $$failed = 1 ] || exit 1; fi; \
	done

# supply current density of the sign-off run's drop analysis
check-current-density:
	python3 scripts/check_current_density.py --lef $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef \
	    --ir $(CHECKS_SIGNOFF)/ir --def $(CHECKS_SIGNOFF)/layout/final.def \
	    --macro-lef $(foreach sram,$(FLOW_SRAMS),$(CHECKS_PLATFORM)/lef/$(sram).lef)

# The hand-written sample passes, the same grid over its limits fails.
check-current-density-case:
	python3 scripts/check_current_density.py --lef $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef \
	    --ir tests/cases/ir_sample --def tests/cases/ir_sample/grid.def
	! python3 scripts/check_current_density.py --lef $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef \
	    --ir tests/cases/ir_over_limit --def tests/cases/ir_sample/grid.def

# twenty worst setup paths of the averaging network at the slow corner
report-avg-paths:
	mkdir -p $(CHECKS_WORK)/avg_paths
	$(CHECKS_ENV) FLOW_DB=$(CHECKS_DB) FLOW_AVG_COUNT=20 FLOW_AVG_PATHS=$(CHECKS_WORK)/avg_paths/paths.tsv \
	    $(CHECKS_OPENROAD) -exit flow/report_avg_paths.tcl > $(CHECKS_WORK)/avg_paths/report.log 2>&1 \
	    || { tail -5 $(CHECKS_WORK)/avg_paths/report.log; exit 1; }
	python3 scripts/format_avg_paths.py $(CHECKS_WORK)/avg_paths/paths.tsv > $(CHECKS_WORK)/avg_paths/avg_paths.txt
	cat $(CHECKS_WORK)/avg_paths/avg_paths.txt
