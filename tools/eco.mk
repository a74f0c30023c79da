# Proofs of release 2.1's layout patch (eqcheck) and of the new field held at its reset value
# (gatesyn and eqcheck), included by eco/eco.mk

ECO_SPARE_REGISTERS = eco/spare_registers.tsv

# Each patched netlist is proved equal to the synthesis of the patched RTL twice, through
# equiv-layout with the unused spares taken out. With free registers, the checker pairs the used
# spare flip-flops by behaviour and compares the ports from the reset. Register by register, with
# those flip-flops named as the registers that they hold, a wrong pin ahead of any register ends
# NOT-EQUIVALENT. The free proof only reaches exit 2 there, because a wrong angle bit shows at a
# port only after a pixel has crossed the whole pipeline.
# $(1) name, $(2) patched netlist, $(3) list of used cells
define eco_patch_proofs
	$(MAKE) --no-print-directory equiv-layout EQ_NAME=$(1)_free EQ_GOLDEN=$(ECO_SYNTH_NETLIST) \
	    EQ_NETLIST=$(2) EQ_SPARES_USED=$(3) EQ_LAYOUT_REGISTERS=free
	$(MAKE) --no-print-directory equiv-layout EQ_NAME=$(1) EQ_GOLDEN=$(ECO_SYNTH_NETLIST) \
	    EQ_NETLIST=$(2) EQ_SPARES_USED=$(3) EQ_SPARE_REGISTERS=$(ECO_SPARE_REGISTERS)
endef

.PHONY: equiv-eco-patch ci-eco-patch ci-eco-patch-case

equiv-eco-patch: eco-synth eco-patched
	$(call eco_patch_proofs,eco1_patch,$(ECO_PATCHED),$(ECO_PATCHED_DIR)/used_cells.txt)

ci-eco-patch: eco-synth eco-patched-ci
	$(call eco_patch_proofs,eco1_ci,$(ECO_CI_PATCHED),$(ECO_CI_DIR)/used_cells.txt)

ci-eco-patch-case: eco-synth eco-patched-ci-case
	-$(MAKE) --no-print-directory equiv-layout EQ_NAME=eco1_ci_case EQ_GOLDEN=$(ECO_SYNTH_NETLIST) \
	    EQ_NETLIST=$(ECO_CASE_DIR)/psoct_engine.v EQ_SPARES_USED=$(ECO_CASE_DIR)/used_cells.txt \
	    EQ_SPARE_REGISTERS=$(ECO_SPARE_REGISTERS)
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(realpath build)/eqcheck/eco1_ci_case/eqcheck.log

# Equivalence with release 2.0 while the new field is held at its reset value
# A copy of the patched RTL has AXIS_NEGATE's register tied to 0. gatesyn's default register policy
# drops the registers that are constant from reset on (the field and its two copies) and the phase
# register that nothing reads then, and eqcheck proves that netlist equal to the release RTL and to
# the tied copy, each from the reset, with free registers. Every output is compared, the read data
# of CTRL included.
ECO_TIE_CHANGE ?= s/cfg_axis_negate <= write_data\[24\];/cfg_axis_negate <= 1'b0;/
ECO_TIE_DROPPED ?= 1
ECO_TIE_NAME ?= eco-tie
ECO_TIE_DIR = $(realpath build)/eqcheck/$(ECO_TIE_NAME)
ECO_TIE_BUDGET_S ?= 1800
ECO_TIE_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef
ECO_TIE_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 'sg13g2_sdf*'
ECO_TIE_REF = TMPDIR=/tmp gatesyn ref --top psoct_engine -G PIXEL_CYCLES=$(PIXEL_CYCLES) \
	$(foreach lib,$(SLOW_LIBS),--lib $(lib))

# job.yaml of one proof: $(1) folder, $(2) golden reference
define eco_tie_job
	{ echo "input_paths:"; \
	  echo "  - ['in/$(2)', 'in/$(2).boxes']"; \
	  echo "  - ['in/netlist.v', 'in/$(2).boxes']"; \
	  echo "verilog_design1_top: 'psoct_engine'"; \
	  echo "verilog_design2_top: 'psoct_engine'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(SLOW_LIBS))))]"; \
	  echo "mode: replace"; \
	  echo "registers: free"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/findings.txt; then \
	      echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 's_axil_aclk']"; \
	  echo "control_rule: off"; \
	  echo "reset: {rst_n: 0, s_axil_aresetn: 0}"; \
	  echo "reset_cycles: $(EQ_RESET_CYCLES)"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(ECO_TIE_BUDGET_S)"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(1)/job.yaml
endef

.PHONY: equiv-eco-tie equiv-eco-tie-case

equiv-eco-tie: eco-source
	rm -rf $(ECO_TIE_DIR) && mkdir -p $(ECO_TIE_DIR)/tied $(ECO_TIE_DIR)/release/in $(ECO_TIE_DIR)/copy/in
	cp -r $(ECO_SOURCE)/rtl $(ECO_TIE_DIR)/tied/
	sed -i "$(ECO_TIE_CHANGE)" $(ECO_TIE_DIR)/tied/rtl/psoct_regs.sv
	! cmp -s $(ECO_SOURCE)/rtl/psoct_regs.sv $(ECO_TIE_DIR)/tied/rtl/psoct_regs.sv
	cd $(ECO_TIE_DIR)/tied && TMPDIR=/tmp gatesyn --top psoct_engine -G PIXEL_CYCLES=$(PIXEL_CYCLES) \
	    $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach lef,$(ECO_TIE_LEF),--lef $(lef)) \
	    $(foreach cell,$(ECO_TIE_DONT_USE),--dont-use $(cell)) --same-polarity --threads $(TOOL_THREADS) \
	    --stages $(ECO_TIE_DIR)/release/in/stages -o $(ECO_TIE_DIR)/release/in/netlist.v \
	    $(RTL_FILES) > $(ECO_TIE_DIR)/synth.log 2>&1 || { tail -20 $(ECO_TIE_DIR)/synth.log; exit 1; }
	$(if $(filter 1,$(ECO_TIE_DROPPED)),! grep -q 'axis_negate' $(ECO_TIE_DIR)/release/in/netlist.v)
	cp -r $(ECO_TIE_DIR)/release/in/netlist.v $(ECO_TIE_DIR)/release/in/stages $(ECO_TIE_DIR)/copy/in/
	$(ECO_TIE_REF) --findings $(ECO_TIE_DIR)/release/in/findings.txt -o $(ECO_TIE_DIR)/release/in/release.v \
	    $(RTL_FILES) > $(ECO_TIE_DIR)/release.log 2>&1 || { tail -20 $(ECO_TIE_DIR)/release.log; exit 1; }
	cd $(ECO_TIE_DIR)/tied && $(ECO_TIE_REF) --findings $(ECO_TIE_DIR)/copy/in/findings.txt \
	    -o $(ECO_TIE_DIR)/copy/in/tied.v $(RTL_FILES) > $(ECO_TIE_DIR)/tied.log 2>&1 \
	    || { tail -20 $(ECO_TIE_DIR)/tied.log; exit 1; }
	@$(call eco_tie_job,$(ECO_TIE_DIR)/release,release.v)
	@$(call eco_tie_job,$(ECO_TIE_DIR)/copy,tied.v)
	@status=0; for proof in release copy; do \
	    (cd $(ECO_TIE_DIR)/$$proof && eqcheck --config job.yaml > run.log 2>&1); \
	    grep -h 'Verdict' $(ECO_TIE_DIR)/$$proof/eqcheck.log | cut -c1-160 || tail -5 $(ECO_TIE_DIR)/$$proof/run.log; \
	    grep -q 'Verdict: EQUIVALENT (exit 0)' $(ECO_TIE_DIR)/$$proof/eqcheck.log || status=1; \
	done; exit $$status

# With the field held at 1 from reset on instead, the netlist reads 1 in CTRL bit 24 and negates
# every angle, so the proof against the release must end different (exit 1), not undecided.
equiv-eco-tie-case:
	-$(MAKE) --no-print-directory equiv-eco-tie ECO_TIE_NAME=$(ECO_TIE_NAME)-case ECO_TIE_DROPPED=0 \
	    ECO_TIE_CHANGE="/cfg_axis_negate <= /s/<= [^;]*;/<= 1'b1;/"
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(realpath build)/eqcheck/$(ECO_TIE_NAME)-case/release/eqcheck.log
