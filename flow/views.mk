# Hand-off views of the routed block for chip integration

VIEWS_DIR = $(BUILD)/views
# views under the top's own cell name
VIEWS_CELL = $(FLOW_DESIGN)
VIEWS_BASE = $(VIEWS_DIR)/$(VIEWS_CELL)

# The views are the flow's final layout, from the database that the timing ECO stage wrote (make
# flow-final), with the block's functional constraints.
VIEWS_SOURCE = $(ECO_RESULTS)
VIEWS_SDC_SOURCE = $(FLOW_SDC)

VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_TECH_LEF = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef
VIEWS_RULES = $(FLOW_PLATFORM)/rcx_patterns.rules
VIEWS_ABSTRACT_ARGS ?= -bloat_occupied_layers
VIEWS_THREADS ?= 4

VIEWS_LIBS_SLOW = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(FLOW_SRAMS),$(FLOW_LIBS)/$(sram)_slow_1p08V_125C.lib)
VIEWS_LIBS_FAST = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(FLOW_SRAMS),$(FLOW_LIBS)/$(sram)_fast_1p32V_m55C.lib)

# The kit has one set of extraction rules. The slow corner takes its capacitance 12% high and the
# fast corner 12% low, as our sign-off timing does, through the SPEF's capacitance unit.
VIEWS_CAP_UNIT_slow = 1.12
VIEWS_CAP_UNIT_fast = 0.88

VIEWS_PINS = $(addprefix $(VIEWS_BASE)_,north.pins south.pins west.pins)
VIEWS = $(addprefix $(VIEWS_BASE),.gds .lef .v .sdc _slow.lib _fast.lib _slow.spef \
	_fast.spef) $(VIEWS_PINS)

.PHONY: views views-check check-pins-case

views: $(VIEWS)

# The flow's final database and GDS are copied together, so every view comes from one layout
# while the flow goes on.
$(VIEWS_WORK)/final.odb: $(VIEWS_SOURCE)/6_final.odb
	mkdir -p $(VIEWS_WORK)
	cp $(VIEWS_SOURCE)/6_final.gds $(VIEWS_WORK)/final.gds
	cp $< $@

$(VIEWS_BASE).gds: $(VIEWS_WORK)/final.odb
	cp $(VIEWS_WORK)/final.gds $@

# abstract, DEF and netlist
VIEWS_LAYOUT = $(VIEWS_WORK)/abstract.lef $(VIEWS_WORK)/$(VIEWS_CELL).def $(VIEWS_BASE).v

$(VIEWS_LAYOUT) &: $(VIEWS_WORK)/final.odb flow/views_layout.tcl
	VIEWS_DB=$< VIEWS_ABSTRACT_ARGS="$(VIEWS_ABSTRACT_ARGS)" VIEWS_ABSTRACT=$(VIEWS_WORK)/abstract.lef \
	    VIEWS_DEF=$(VIEWS_WORK)/$(VIEWS_CELL).def VIEWS_NETLIST=$(VIEWS_BASE).v \
	    $(FLOW_OPENROAD) -threads $(VIEWS_THREADS) \
	    -exit flow/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1 \
	    || { rm -f $(VIEWS_LAYOUT); tail -20 $(VIEWS_WORK)/layout.log; exit 1; }

# Parasitics by OpenROAD's extractor from the DEF in a fresh database, the way sign-off extracts
# them, so that the block timed with the views' SPEF gives sign-off's slack. The flow's own tool
# gave about 8% more capacitance a net with the same rules, and -0.024 ns where sign-off gives
# +0.037 ns at the slow corner (Tools notes, section Views).
VIEWS_EXTRACT_OPENROAD ?= openroad
VIEWS_LEFS = $(VIEWS_TECH_LEF) $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(FLOW_SRAMS),$(FLOW_PLATFORM)/lef/$(sram).lef)

$(VIEWS_WORK)/nominal.spef: $(VIEWS_WORK)/$(VIEWS_CELL).def flow/views_extract.tcl
	VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$< VIEWS_RULES=$(VIEWS_RULES) VIEWS_SPEF=$@.part \
	    $(VIEWS_EXTRACT_OPENROAD) -no_splash -threads $(VIEWS_THREADS) -exit flow/views_extract.tcl \
	    > $(VIEWS_WORK)/extract.log 2>&1 || { tail -20 $(VIEWS_WORK)/extract.log; exit 1; }
	grep -q '^\*D_NET' $@.part
	mv $@.part $@

$(VIEWS_BASE).lef: $(VIEWS_WORK)/abstract.lef scripts/abstract_lef.py
	$(PYTHON) scripts/abstract_lef.py --lef $< --tech $(VIEWS_TECH_LEF) --output $@

# one pin order file for each neighbour
$(VIEWS_PINS) &: $(VIEWS_WORK)/$(VIEWS_CELL).def scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py --def $< --prefix $(VIEWS_BASE) --cell $(VIEWS_CELL)

$(VIEWS_BASE)_%.spef: $(VIEWS_WORK)/nominal.spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEWS_CAP_UNIT_$*) PF/' $< > $@.part
	grep -q '^\*C_UNIT $(VIEWS_CAP_UNIT_$*) PF$$' $@.part
	mv $@.part $@

# timing models, one session a corner
$(VIEWS_WORK)/func.sdc: $(VIEWS_SDC_SOURCE)
	mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_BASE)_slow.lib: VIEWS_CORNER_LIBS = $(VIEWS_LIBS_SLOW)
$(VIEWS_BASE)_fast.lib: VIEWS_CORNER_LIBS = $(VIEWS_LIBS_FAST)
$(VIEWS_BASE)_%.lib: $(VIEWS_BASE)_%.spef $(VIEWS_WORK)/func.sdc \
		$(VIEWS_WORK)/final.odb $(FLOW_SRAM_VIEWS) flow/views_model.tcl
	VIEWS_CORNER=$* VIEWS_CELL=$(VIEWS_CELL) VIEWS_LIBS="$(VIEWS_CORNER_LIBS)" VIEWS_DB=$(VIEWS_WORK)/final.odb \
	    VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS_WORK)/func.sdc VIEWS_LIB=$@ \
	    $(FLOW_OPENROAD) -threads $(VIEWS_THREADS) -exit flow/views_model.tcl \
	    > $(VIEWS_WORK)/model_$*.log 2>&1 || { rm -f $@; tail -20 $(VIEWS_WORK)/model_$*.log; exit 1; }

# constraints for the integrator
$(VIEWS_BASE).sdc: $(VIEWS_SDC_SOURCE) $(VIEWS_BASE)_slow.spef \
		$(VIEWS_BASE)_fast.spef $(VIEWS_WORK)/final.odb $(FLOW_SRAM_VIEWS) \
		flow/views_sdc.tcl
	VIEWS_LIBS_SLOW="$(VIEWS_LIBS_SLOW)" VIEWS_LIBS_FAST="$(VIEWS_LIBS_FAST)" \
	    VIEWS_DB=$(VIEWS_WORK)/final.odb VIEWS_SPEF_SLOW=$(VIEWS_BASE)_slow.spef \
	    VIEWS_SPEF_FAST=$(VIEWS_BASE)_fast.spef VIEWS_SDC=$(VIEWS_SDC_SOURCE) VIEWS_OUTPUT=$@ \
	    $(FLOW_OPENROAD) -threads $(VIEWS_THREADS) -exit flow/views_sdc.tcl \
	    > $(VIEWS_WORK)/sdc.log 2>&1 || { rm -f $@; tail -20 $(VIEWS_WORK)/sdc.log; exit 1; }
	grep 'budgets count from' $(VIEWS_WORK)/sdc.log

# A bad pin order must be rejected for its faults, and not by a crash.
check-pins-case:
	mkdir -p $(VIEWS_WORK)
	$(PYTHON) scripts/pin_order.py --def tests/cases/pins_bad.def > $(VIEWS_WORK)/pins_bad.log 2>&1; \
	    test $$? -eq 1
	grep -q 'is on the north edge, not the south edge' $(VIEWS_WORK)/pins_bad.log
	grep -q 'lies among the input_stream pins' $(VIEWS_WORK)/pins_bad.log
	cat $(VIEWS_WORK)/pins_bad.log

# views in a small top, one corner a session
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_CHECK_OPENROAD ?= openroad
VIEWS_CHECK_STA ?= sta

views-check: $(addprefix $(VIEWS_CHECK_DIR)/,route.log density.log block_slow.log block_fast.log \
	top_slow.log top_fast.log signoff_match.log) views-signoff-case

# The block timed alone with the views must give the sign-off run's worst slacks of the functional
# mode at both corners. It reads that run's report, so it runs after make signoff.
VIEWS_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(SIGNOFF_MAIN)/report.json

$(VIEWS_CHECK_DIR)/signoff_match.log: $(VIEWS_CHECK_DIR)/block_slow.log $(VIEWS_CHECK_DIR)/block_fast.log \
		$(VIEWS_SIGNOFF_REPORT) scripts/views_signoff_match.py
	$(PYTHON) scripts/views_signoff_match.py --report $(VIEWS_SIGNOFF_REPORT) \
	    --slow $(VIEWS_CHECK_DIR)/block_slow.log --fast $(VIEWS_CHECK_DIR)/block_fast.log > $@.part \
	    || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

# its case: the slow log of views whose SPEF gave the block 61 ps less setup slack than sign-off
.PHONY: views-signoff-case
views-signoff-case: $(VIEWS_CHECK_DIR)/block_fast.log $(VIEWS_SIGNOFF_REPORT) scripts/views_signoff_match.py
	$(PYTHON) scripts/views_signoff_match.py --report $(VIEWS_SIGNOFF_REPORT) \
	    --slow tests/cases/views_block_slow_bad.txt --fast $(VIEWS_CHECK_DIR)/block_fast.log \
	    > $(VIEWS_CHECK_DIR)/signoff_match_case.log; test $$? -eq 1
	grep '^FAIL slow setup' $(VIEWS_CHECK_DIR)/signoff_match_case.log

# the models between stand-ins of the neighbours, against the block's own port paths
$(VIEWS_CHECK_DIR)/top_slow.log: VIEWS_CHECK_CELLS = $(firstword $(VIEWS_LIBS_SLOW))
$(VIEWS_CHECK_DIR)/top_fast.log: VIEWS_CHECK_CELLS = $(firstword $(VIEWS_LIBS_FAST))
$(VIEWS_CHECK_DIR)/top_%.log: $(VIEWS_BASE)_%.lib $(VIEWS_CHECK_DIR)/block_%.log \
		flow/views_check.tcl
	mkdir -p $(VIEWS_CHECK_DIR)
	VIEWS_CORNER=$* VIEWS_CELL=$(VIEWS_CELL) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_CHECK_MODEL=$< \
	    VIEWS_CHECK_BLOCK=$(VIEWS_CHECK_DIR)/block_$*.log VIEWS_CHECK_LIBS="$(VIEWS_CHECK_CELLS) $<" \
	    $(VIEWS_CHECK_STA) -threads $(VIEWS_THREADS) -exit flow/views_check.tcl > $@.part 2>&1 \
	    || { tail -30 $@.part; exit 1; }
	mv $@.part $@
	grep -E '^$* ' $@

# the abstract between the neighbours' stand-ins, joined to a top grid and routed to
$(VIEWS_CHECK_DIR)/route.log: $(VIEWS_BASE).lef flow/views_check_route.tcl
	mkdir -p $(VIEWS_CHECK_DIR)
	VIEWS_CELL=$(VIEWS_CELL) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_CHECK_TRACKS=flow/make_tracks.tcl \
	    VIEWS_CHECK_LEFS="$(VIEWS_TECH_LEF) $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $<" \
	    $(VIEWS_CHECK_OPENROAD) -threads $(VIEWS_THREADS) -exit flow/views_check_route.tcl > $@.part 2>&1 \
	    || { tail -20 $@.part; exit 1; }
	mv $@.part $@
	grep -E '^(abstract|route):' $@

# the netlist, parasitics and integrator's constraints in a timer without the flow's helpers
$(VIEWS_CHECK_DIR)/block_slow.log: VIEWS_CORNER_LIBS = $(VIEWS_LIBS_SLOW)
$(VIEWS_CHECK_DIR)/block_fast.log: VIEWS_CORNER_LIBS = $(VIEWS_LIBS_FAST)
$(VIEWS_CHECK_DIR)/block_%.log: $(VIEWS_BASE).v $(VIEWS_BASE)_%.spef \
		$(VIEWS_BASE).sdc flow/views_check_block.tcl
	mkdir -p $(VIEWS_CHECK_DIR)
	VIEWS_CORNER=$* VIEWS_CELL=$(VIEWS_CELL) VIEWS_CHECK_LIBS="$(VIEWS_CORNER_LIBS)" VIEWS_NETLIST=$< \
	    VIEWS_SPEF=$(VIEWS_BASE)_$*.spef VIEWS_SDC=$(VIEWS_BASE).sdc \
	    $(VIEWS_CHECK_STA) -threads $(VIEWS_THREADS) flow/views_check_block.tcl > $@.part 2>&1 \
	    || { tail -20 $@.part; exit 1; }
	grep -q '^$* block input_stream' $@.part || { tail -20 $@.part; exit 1; }
	mv $@.part $@
	grep -E '^$* (block|reference)' $@

# metal and front-end density of the GDS against the kit's rules; the block has no metal fill
$(VIEWS_CHECK_DIR)/density.log: $(VIEWS_BASE).gds scripts/layer_density.py
	mkdir -p $(VIEWS_CHECK_DIR)
	$(PYTHON) scripts/layer_density.py --gds $< --threads $(VIEWS_THREADS) > $@.part 2>&1 \
	    || { tail -20 $@.part; exit 1; }
	mv $@.part $@
	cat $@
