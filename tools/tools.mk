# Synthesis (gatesyn) and equivalence (eqcheck) targets, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM ?= RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

PIXEL_CYCLES ?= 4
# Results repeat exactly only at one thread count, so the count is fixed.
TOOL_THREADS ?= 6
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design_150.json"))["files"]))' \
                2>/dev/null || ls rtl/*.sv)
RTL_INCLUDES := $(wildcard rtl/*.svh)

SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/psoct_engine.v

# synthesis
.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(RTL_INCLUDES) constraints/func.sdc tools/synth.tcl tools/cell_count.py
	mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp SYNTH_THREADS=$(TOOL_THREADS) gatesyn tools/synth.tcl $(SYNTH_DIR) $(PIXEL_CYCLES) psoct_engine \
	    $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|Error)|FLOW-040' $(SYNTH_DIR)/synth.log || true
	python3 tools/cell_count.py $(SYNTH_DIR)/cell_usage.txt | tee $(SYNTH_DIR)/cells.txt

# The deep-range derivative, from its design file's sources and macros, with the SRAM cells of
# both sizes and the two-cycle read's constraints where the layout has them.
DEEP_DESIGN = design_150_deep.json
DEEP_SYNTH_DIR ?= build/deep/synth
DEEP_SYNTH_NETLIST := $(DEEP_SYNTH_DIR)/psoct_engine_deep.v
DEEP_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DEEP_DESIGN)"))["files"]))')
DEEP_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DEEP_DESIGN)")).get("defines") or []))')
DEEP_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
DEEP_SDC = constraints/func.sdc $(wildcard constraints/deep_read.sdc)

.PHONY: synth-deep
synth-deep: $(DEEP_SYNTH_NETLIST)

$(DEEP_SYNTH_NETLIST): $(DEEP_RTL_FILES) $(RTL_INCLUDES) $(DEEP_DESIGN) $(DEEP_SDC) tools/synth.tcl \
		tools/cell_count.py
	mkdir -p $(DEEP_SYNTH_DIR)
	TMPDIR=/tmp SYNTH_THREADS=$(TOOL_THREADS) SYNTH_SRAMS="$(DEEP_SRAMS)" SYNTH_DEFINES="$(DEEP_DEFINES)" \
	    SYNTH_SDC="$(DEEP_SDC)" gatesyn tools/synth.tcl $(DEEP_SYNTH_DIR) $(PIXEL_CYCLES) psoct_engine_deep \
	    $(DEEP_RTL_FILES) > $(DEEP_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(DEEP_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|Error)|FLOW-04[02]' $(DEEP_SYNTH_DIR)/synth.log || true
	python3 tools/cell_count.py $(DEEP_SYNTH_DIR)/cell_usage.txt | tee $(DEEP_SYNTH_DIR)/cells.txt

# trial synthesis over the pixel interval
TRIAL_CYCLES ?= 4 5 6

.PHONY: synth-trial
synth-trial: $(RTL_FILES) $(RTL_INCLUDES) constraints/func.sdc tools/synth.tcl tools/cell_count.py
	mkdir -p $(SYNTH_DIR)/trial
	echo "pixel_cycles,cells,flops,cell_area_um2,total_area_um2" > $(SYNTH_DIR)/trial.csv
	for cycles in $(TRIAL_CYCLES); do \
	    TMPDIR=/tmp SYNTH_THREADS=$(TOOL_THREADS) gatesyn tools/synth.tcl $(SYNTH_DIR)/trial/$$cycles $$cycles psoct_engine \
	        $(RTL_FILES) > $(SYNTH_DIR)/trial/$$cycles.log 2>&1 || exit 1; \
	    python3 tools/cell_count.py --csv-row $$cycles $(SYNTH_DIR)/trial/$$cycles/cell_usage.txt \
	        >> $(SYNTH_DIR)/trial.csv; \
	done
	cat $(SYNTH_DIR)/trial.csv

# equivalence of a netlist with the RTL
# eqcheck refuses paths through the build link and inputs in its working folder, so it runs
# in the real folder with its inputs one level below. Both resets are held through the
# synchronizers, and where the findings list an x of the reference, it may take any value.
EQ_NAME ?= synth
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_SCAN ?= 0
EQ_BUDGET_S ?= 3600
EQ_REGISTERS ?= free
EQ_RESET_CYCLES ?= 8
EQ_DIR = $(realpath build)/eqcheck/$(EQ_NAME)
empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: equiv
equiv: $(EQ_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	TMPDIR=/tmp gatesyn ref --top psoct_engine -I rtl -G PIXEL_CYCLES=$(PIXEL_CYCLES) \
	    $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out) \
	    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	$(if $(filter 1,$(EQ_SCAN)), \
	    python3 tools/remove_output.py scan_out $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v, \
	    cp $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v)
	if [ -d $(EQ_STAGES) ]; then cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages; fi
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'psoct_engine'"; \
	  echo "verilog_design2_top: 'psoct_engine'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(SLOW_LIBS))))]"; \
	  echo "mode: replace"; \
	  echo "registers: $(EQ_REGISTERS)"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/findings.txt; then \
	      echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 's_axil_aclk']"; \
	  echo "control_rule: off"; \
	  echo "reset: {rst_n: 0, s_axil_aresetn: 0}"; \
	  echo "reset_cycles: $(EQ_RESET_CYCLES)"; \
	  $(if $(filter 1,$(EQ_SCAN)),echo "constants: {scan_en: 0$(comma) test_mode: 0}";) \
	  if [ -d $(EQ_DIR)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQ_DIR)/job.yaml
	@cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict' $(EQ_DIR)/eqcheck.log; exit $$status

# equivalence of a layout netlist with the synthesized one
# The layout keeps every register and net name, so the flip-flops are paired by name and the proof
# is combinational. The spare cells have no partner and no function, and are taken out of the
# layout's copy first; the checker refuses registers without a partner in a paired job. make equiv on the synthesized netlist carries it on to the RTL, because a direct
# proof of the placed netlist left the squares of the averaging network undecided.
EQ_GOLDEN ?= $(SYNTH_NETLIST)
EQ_LAYOUT_TOP ?= psoct_engine
EQ_LAYOUT_BUDGET_S ?= 600

# A netlist with a metal patch keeps the spares that the patch uses (EQ_SPARES_USED, a list of
# cells). Its used spare flip-flops then have no partner by name, unless EQ_SPARE_REGISTERS names
# the golden register that each holds; with EQ_LAYOUT_REGISTERS = free the checker pairs them by
# behaviour and proves the ports equal from the reset instead.
EQ_SPARES_USED ?=
EQ_SPARE_REGISTERS ?=
EQ_LAYOUT_REGISTERS ?= paired

.PHONY: equiv-layout equiv-layout-case
equiv-layout: $(EQ_GOLDEN) $(EQ_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	python3 tools/remove_output.py scan_out $(EQ_GOLDEN) > $(EQ_DIR)/in/golden.v
	python3 tools/remove_output.py scan_out $(EQ_NETLIST) > $(EQ_DIR)/netlist_ports.v
	python3 tools/remove_spares.py $(if $(EQ_SPARES_USED),--keep $(EQ_SPARES_USED)) $(EQ_DIR)/netlist_ports.v \
	    > $(EQ_DIR)/netlist_spares.v
	$(if $(EQ_SPARE_REGISTERS), \
	    python3 tools/name_spares.py $(EQ_DIR)/netlist_spares.v --map $(EQ_SPARE_REGISTERS) --golden $(EQ_DIR)/in/golden.v \
	        > $(EQ_DIR)/in/netlist.v, \
	    mv $(EQ_DIR)/netlist_spares.v $(EQ_DIR)/in/netlist.v)
	@{ echo "input_paths: ['in/golden.v', 'in/netlist.v']"; \
	  echo "verilog_design1_top: '$(EQ_LAYOUT_TOP)'"; \
	  echo "verilog_design2_top: '$(EQ_LAYOUT_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(SLOW_LIBS))))]"; \
	  echo "registers: $(EQ_LAYOUT_REGISTERS)"; \
	  $(if $(filter free,$(EQ_LAYOUT_REGISTERS)),echo "mode: replace"; \
	  echo "reset: {rst_n: 0$(comma) s_axil_aresetn: 0}"; echo "reset_cycles: $(EQ_RESET_CYCLES)";) \
	  echo "clock: ['clk', 's_axil_aclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "budget_wall_s: $(EQ_LAYOUT_BUDGET_S)"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQ_DIR)/job.yaml
	@cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict' $(EQ_DIR)/eqcheck.log || tail -5 $(EQ_DIR)/run.log; exit $$status

# A layout netlist with one NAND turned into a NOR must be found different (exit 1), not undecided.
EQ_CHANGED = $(EQ_DIR)-changed.v

equiv-layout-case: $(EQ_GOLDEN) $(EQ_NETLIST)
	mkdir -p $(dir $(EQ_DIR))
	python3 tools/change_gate.py $(EQ_NETLIST) --cell sg13g2_nand2_1 --to sg13g2_nor2_1 > $(EQ_CHANGED)
	-$(MAKE) --no-print-directory equiv-layout EQ_NAME=$(EQ_NAME)-case EQ_NETLIST=$(EQ_CHANGED)
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQ_DIR)-case/eqcheck.log

# The RTL at 512 depths against the RTL that release 4.1's layouts were built from (FROZEN_COMMIT),
# register by register, so that no later commit changes the signed-off design unnoticed. Both sides
# are generic gates from the synthesis front end, before any optimisation, with every register kept.
# Against a word-level reference of the same RTL the averaging network's coherent sums stayed
# undecided after 900 s; from the same front end on both sides the proof takes seconds. The
# reference step still writes the SRAM boxes. The frozen sources come from git at run time, and a
# missing git or commit stops the target.
FROZEN_COMMIT ?= 7b0bf51
FROZEN_RTL ?= rtl
FROZEN_NAME ?= rtl_frozen
FROZEN_DIR = $(realpath build)/eqcheck/$(FROZEN_NAME)
FROZEN_BUDGET_S ?= 900
FROZEN_THREADS ?= 4

.PHONY: equiv-rtl-frozen equiv-rtl-frozen-case
equiv-rtl-frozen:
	@command -v git > /dev/null || { echo "equiv-rtl-frozen: git is not installed"; exit 1; }
	@git cat-file -e $(FROZEN_COMMIT)^{commit} 2> /dev/null \
	    || { echo "equiv-rtl-frozen: commit $(FROZEN_COMMIT) is not in this repository"; exit 1; }
	mkdir -p build/eqcheck
	rm -rf $(FROZEN_DIR) && mkdir -p $(FROZEN_DIR)/in $(FROZEN_DIR)/frozen
	git archive $(FROZEN_COMMIT) rtl design_150.json | tar -x -C $(FROZEN_DIR)/frozen
	cd $(FROZEN_DIR)/frozen && TMPDIR=/tmp gatesyn ref --top psoct_engine \
	    $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --findings $(FROZEN_DIR)/in/findings.txt \
	    -o $(FROZEN_DIR)/in/frozen.v \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design_150.json"))["files"]))') \
	    > $(FROZEN_DIR)/frozen_ref.log 2>&1 || { tail -5 $(FROZEN_DIR)/frozen_ref.log; exit 1; }
	TMPDIR=/tmp SYNTH_THREADS=$(FROZEN_THREADS) gatesyn tools/rtl_gates.tcl $(FROZEN_DIR)/in/frozen.gates.v \
	    psoct_engine $(FROZEN_DIR)/frozen/rtl $$(python3 -c 'import json, sys; folder = sys.argv[1]; \
	    print(" ".join(folder + "/" + name for name in json.load(open(folder + "/design_150.json"))["files"]))' \
	    $(FROZEN_DIR)/frozen) \
	    > $(FROZEN_DIR)/frozen_gates.log 2>&1 || { tail -5 $(FROZEN_DIR)/frozen_gates.log; exit 1; }
	TMPDIR=/tmp SYNTH_THREADS=$(FROZEN_THREADS) gatesyn tools/rtl_gates.tcl $(FROZEN_DIR)/in/rtl.gates.v \
	    psoct_engine $(FROZEN_RTL) $(patsubst rtl/%,$(FROZEN_RTL)/%,$(RTL_FILES)) \
	    > $(FROZEN_DIR)/rtl_gates.log 2>&1 || { tail -5 $(FROZEN_DIR)/rtl_gates.log; exit 1; }
	@{ echo "input_paths:"; \
	  echo "  - ['in/frozen.gates.v', 'in/frozen.v.boxes']"; \
	  echo "  - ['in/rtl.gates.v', 'in/frozen.v.boxes']"; \
	  echo "verilog_design1_top: 'psoct_engine'"; \
	  echo "verilog_design2_top: 'psoct_engine'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(SLOW_LIBS))))]"; \
	  echo "registers: paired"; \
	  echo "coarse_cells: true"; \
	  echo "fine_cells: both"; \
	  echo "clock: ['clk', 's_axil_aclk']"; \
	  echo "control_rule: off"; \
	  echo "budget_wall_s: $(FROZEN_BUDGET_S)"; \
	  echo "threads: $(FROZEN_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(FROZEN_DIR)/job.yaml
	@cd $(FROZEN_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict' $(FROZEN_DIR)/eqcheck.log || tail -5 $(FROZEN_DIR)/run.log; exit $$status

# A copy of the RTL with the derivative's ID in the 512-depth top must be found different.
FROZEN_CASE_RTL = $(realpath build)/eqcheck/rtl_frozen_case_rtl

equiv-rtl-frozen-case:
	mkdir -p build/eqcheck
	rm -rf $(FROZEN_CASE_RTL) && cp -r rtl $(FROZEN_CASE_RTL)
	sed -i "s/32'h5053_4F43/32'h5053_4F44/" $(FROZEN_CASE_RTL)/psoct_engine.sv
	! cmp -s rtl/psoct_engine.sv $(FROZEN_CASE_RTL)/psoct_engine.sv
	-$(MAKE) --no-print-directory equiv-rtl-frozen FROZEN_RTL=$(FROZEN_CASE_RTL) FROZEN_NAME=rtl_frozen_case
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' build/eqcheck/rtl_frozen_case/eqcheck.log
