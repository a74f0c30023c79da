# Layout targets from the synthesized netlist to the placed design

FLOW_HOME ?= /opt/orfs/flow
FLOW_OPENROAD ?= openroad
FLOW_VIEWER ?= openroad
FLOW_NETLIST ?= build/synth/psoct_engine.v
FLOW_SDC ?= constraints/func.sdc
FLOW_SHIFT_SDC ?= constraints/shift.sdc
BUILD ?= build
FLOW_WORK ?= $(abspath $(BUILD)/flow)
# the layout (flow/config.mk reads FLOW_LAYOUT) and its outline, configuration and floorplan check
FLOW_LAYOUT ?= base
FLOW_FLOORPLAN ?= flow/floorplan.mk
SIGNOFF_MAIN ?= psoct_engine_150_lp
# Results repeat exactly only at one thread count, so the count is fixed.
FLOW_CORES ?= 6
# the top's name, which names the flow's results and the layout's files, and its SRAM masters
FLOW_DESIGN ?= psoct_engine
FLOW_SRAMS ?= RM_IHPSG13_1P_512x64_c2_bm_bist
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(FLOW_DESIGN)/base
FLOW_PLACED = $(FLOW_WORK)/place
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_LIBS = $(FLOW_WORK)/lib
FLOW_SRAM_VIEWS = $(foreach sram,$(FLOW_SRAMS),$(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,\
	$(FLOW_LIBS)/$(sram)_$(corner).lib))

# The netlist and constraints are copied in by hand and marked old for the stock flow, which
# would else rerun its synthesis step on every call.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(FLOW_OPENROAD) SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	SDC_FILE=$(abspath $(FLOW_SDC)) TIMING_SDC=$(abspath $(FLOW_SDC)) \
	SHIFT_SDC=$(abspath $(FLOW_SHIFT_SDC)) FLOW_LAYOUT=$(FLOW_LAYOUT) NUM_CORES=$(FLOW_CORES) SRAM_LIB_DIR=$(FLOW_LIBS) $(FLOW_ARGS) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_ENV = FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_RESULTS=$(FLOW_RESULTS) FLOW_LIBS=$(FLOW_LIBS) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_PLACED=$(FLOW_PLACED) FLOW_SRAMS="$(FLOW_SRAMS)"

.PHONY: flow-outline flow-floorplan flow-global-place flow-ci flow-place flow-cts flow-grt \
	flow-route flow-routed flow-final flow-clock-report flow-sram-reads flow-route-use flow-timing flow-image flow-final-image flow-units-image flow-early \
	flow-clean check-floorplan check-floorplan-case check-floorplan-height-case

# outline from the synthesized area, or the largest within the die goals of a limits file
FLOW_OUTLINE_LIMITS ?=

flow-outline: $(FLOW_NETLIST)
	python3 scripts/floorplan.py --netlist $(FLOW_NETLIST) --output $(FLOW_FLOORPLAN) $(FLOW_OUTLINE_LIMITS:%=--limits %)

# SRAM views with the kit's own read-data load limit
$(FLOW_LIBS)/%.lib: $(FLOW_PLATFORM)/lib/%.lib
	mkdir -p $(FLOW_LIBS)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

# The deep-range derivative's functional constraints add the two-cycle read of its 1024x64 SRAMs,
# which sign-off reads as a file of its own.
ifdef FLOW_SDC_PARTS
$(FLOW_SDC): $(FLOW_SDC_PARTS)
	mkdir -p $(@D)
	cat $(FLOW_SDC_PARTS) > $@
endif

# Each stage starts again when its own scripts or settings change, and every later stage follows.
# A change to the netlist, the constraints or a floorplan or placement script starts from the top.
FLOW_PLACE_INPUTS = flow/config.mk $(FLOW_FLOORPLAN) $(addprefix flow/,floorplan.tcl unit_regions.tcl make_tracks.tcl optimization.tcl \
	fastroute.tcl layer_parasitics.tcl scan_replace.tcl tapcell.tcl pdn.tcl sram_registers.tcl \
	after_global_place.tcl scan_stitch.tcl spare_cells.tcl)
FLOW_CTS_INPUTS = $(FLOW_SHIFT_SDC) flow/clock_tree.mk flow/after_clock_tree.tcl flow/clock_latency.tcl \
	flow/sram_clock.tcl
FLOW_ROUTE_INPUTS = flow/routing.mk flow/before_global_route.tcl flow/after_detailed_route.tcl
FLOW_ROUTED = $(FLOW_WORK)/routed
FLOW_FINAL = $(FLOW_WORK)/final

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SRAM_VIEWS) $(FLOW_PLACE_INPUTS)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $@
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	rm -f $(FLOW_RESULTS)/1_synth.odb

# stages
flow-floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) floorplan

flow-global-place: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

flow-place: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) place
	$(MAKE) --no-print-directory $(FLOW_PLACED)/$(FLOW_DESIGN).def

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) place

# clock trees and repair
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_CTS_INPUTS)
	$(ORFS) do-cts

flow-cts: $(FLOW_RESULTS)/4_cts.odb

# global routing, to judge a change before detailed routing
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_ROUTE_INPUTS)
	$(ORFS) do-5_1_grt

flow-grt: $(FLOW_RESULTS)/5_1_grt.odb

# detailed routing and fill cells
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

flow-route: $(FLOW_RESULTS)/5_route.odb

# final database, netlist, DEF and GDS
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds

$(FLOW_ROUTED)/$(FLOW_DESIGN).def: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(FLOW_ROUTED)
	$(FLOW_ENV) FLOW_DB=$< FLOW_DEF=$@ $(FLOW_OPENROAD) -exit flow/write_def.tcl
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_ROUTED)/$(FLOW_DESIGN).gds
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_ROUTED)/$(FLOW_DESIGN).v

flow-routed: $(FLOW_ROUTED)/$(FLOW_DESIGN).def

# The timing ECO on the routed database gives the final layout (flow/eco.mk).
include flow/eco.mk

flow-final: $(FLOW_FINAL)/$(FLOW_DESIGN).def

# Continuous integration stops after global placement and fails on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected supply.
flow-ci: flow-global-place
	mkdir -p $(FLOW_PLACED)
	$(FLOW_ENV) FLOW_DB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	    $(FLOW_OPENROAD) -exit flow/ci_check.tcl > $(FLOW_PLACED)/ci_check.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|PASS)' $(FLOW_PLACED)/ci_check.log; exit $$status

# placed design as DEF, for the sign-off command's early run and for pictures
$(FLOW_PLACED)/$(FLOW_DESIGN).def: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(FLOW_PLACED)
	$(FLOW_ENV) FLOW_DB=$< FLOW_DEF=$@ $(FLOW_OPENROAD) -exit flow/write_def.tcl

# worst paths of a saved stage by unit, by default at placement
FLOW_TIMING_STAGE ?= 3_place
FLOW_TIMING_DIR = $(if $(filter 3_place,$(FLOW_TIMING_STAGE)),$(FLOW_PLACED),$(FLOW_WORK)/timing_$(FLOW_TIMING_STAGE))

flow-timing: $(FLOW_PLACED)/$(FLOW_DESIGN).def
	mkdir -p $(FLOW_TIMING_DIR)
	$(FLOW_ENV) FLOW_DB=$(FLOW_RESULTS)/$(FLOW_TIMING_STAGE).odb FLOW_PLACED=$(FLOW_TIMING_DIR) \
	    $(FLOW_OPENROAD) -exit flow/report_timing.tcl > $(FLOW_TIMING_DIR)/timing.log 2>&1
	python3 scripts/triage_timing.py $(FLOW_TIMING_DIR)/paths.tsv | tee $(FLOW_TIMING_DIR)/triage.txt

# clock trees of a saved stage, by default right after their repair
FLOW_CLOCK_STAGE ?= 4_cts
flow-clock-report: $(FLOW_RESULTS)/$(FLOW_CLOCK_STAGE).odb
	$(FLOW_ENV) FLOW_DB=$< FLOW_REPORT=$(FLOW_WORK)/clock_tree_$(FLOW_CLOCK_STAGE).txt \
	    $(FLOW_OPENROAD) -exit flow/report_clock_tree.tcl > $(FLOW_WORK)/clock_tree.log 2>&1
	cat $(FLOW_WORK)/clock_tree_$(FLOW_CLOCK_STAGE).txt

# SRAM read paths and inputs of a saved stage, by default after the tree
FLOW_SRAM_STAGE ?= 4_cts
flow-sram-reads: $(FLOW_RESULTS)/$(FLOW_SRAM_STAGE).odb
	$(FLOW_ENV) FLOW_DB=$< FLOW_REPORT=$(FLOW_WORK)/sram_reads_$(FLOW_SRAM_STAGE).txt \
	    $(FLOW_OPENROAD) -exit flow/report_sram_reads.tcl > $(FLOW_WORK)/sram_reads.log 2>&1
	cat $(FLOW_WORK)/sram_reads_$(FLOW_SRAM_STAGE).txt

# global-route overflow and free tracks in the band and at the SRAM corners
flow-route-use: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_ENV) FLOW_DB=$< FLOW_REPORT=$(FLOW_WORK)/route_use.txt \
	    $(FLOW_OPENROAD) -exit flow/report_route_use.tcl > $(FLOW_WORK)/route_use.log 2>&1
	cat $(FLOW_WORK)/route_use.txt

flow-image: $(FLOW_PLACED)/$(FLOW_DESIGN).def
	$(FLOW_ENV) FLOW_DEF=$< FLOW_IMAGE=$(FLOW_PLACED)/$(FLOW_DESIGN).png QT_QPA_PLATFORM=offscreen \
	    $(FLOW_VIEWER) -exit flow/save_image.tcl

# Each unit's registers and SRAMs in its own highlight colour, in the order ingress, compensation,
# averaging, differential stage, recursion, egress, register file, spares.
flow-units-image: $(FLOW_FINAL)/$(FLOW_DESIGN).def
	$(FLOW_ENV) FLOW_DEF=$< FLOW_IMAGE=$(FLOW_FINAL)/$(FLOW_DESIGN)_units.png QT_QPA_PLATFORM=offscreen \
	    $(FLOW_VIEWER) -gui -exit flow/save_image_units.tcl

flow-final-image: $(FLOW_FINAL)/$(FLOW_DESIGN).def
	$(FLOW_ENV) FLOW_DEF=$< FLOW_IMAGE=$(FLOW_FINAL)/$(FLOW_DESIGN).png QT_QPA_PLATFORM=offscreen \
	    $(FLOW_VIEWER) -exit flow/save_image.tcl

flow-early: $(FLOW_PLACED)/$(FLOW_DESIGN).def
	signoff run signoff/$(SIGNOFF_MAIN).toml --early $< --out $(BUILD)/signoff/early

flow-clean:
	rm -rf $(FLOW_WORK)

# floorplan and scan targets on the placed design
check-floorplan: $(FLOW_PLACED)/$(FLOW_DESIGN).def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk --layout $(FLOW_LAYOUT) \
	    --floorplan $(FLOW_FLOORPLAN) --netlist $(FLOW_NETLIST)

# A bad floorplan must be rejected.
check-floorplan-case: $(if $(filter deep,$(FLOW_LAYOUT)),check-floorplan-height-case)
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config flow/config.mk \
	    --layout $(FLOW_LAYOUT) --floorplan $(FLOW_FLOORPLAN)

# In the deep-range derivative, a copy of the placed DEF with u_hist0 moved up by 145.12 um, to where
# a 512x64 SRAM would stand flush with the north edge, must fail on that SRAM.
FLOORPLAN_MOVED = $(BUILD)/checks/floorplan_moved

check-floorplan-height-case: $(FLOW_PLACED)/$(FLOW_DESIGN).def
	mkdir -p $(dir $(FLOORPLAN_MOVED))
	perl -pe 's/^(    - u_avg\.u_hist0\.u_macro \S+ \+ FIXED \( \d+ )(\d+)/$$1 . ($$2 + 145120)/e' $< \
	    > $(FLOORPLAN_MOVED).def
	! cmp -s $< $(FLOORPLAN_MOVED).def
	! python3 scripts/check_floorplan.py --def $(FLOORPLAN_MOVED).def --config flow/config.mk \
	    --layout $(FLOW_LAYOUT) --floorplan $(FLOW_FLOORPLAN) > $(FLOORPLAN_MOVED).log
	grep 'FAIL' $(FLOORPLAN_MOVED).log
	grep -q '^FAIL: u_hist0 is not flush with the north edge$$' $(FLOORPLAN_MOVED).log
