# psoct_engine layout settings for OpenROAD-flow-scripts

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export FLOW_LAYOUT ?= base
export PLATFORM = ihp-sg13g2

# design and libraries
# The deep-range derivative has a top of its own, with 1024x64 SRAMs for the demux buffer and the
# history beside the 512x64 calibration rows.
ifeq ($(FLOW_LAYOUT),deep)
export DESIGN_NAME = psoct_engine_deep
export SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
else
export DESIGN_NAME = psoct_engine
export SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist
endif

export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
export ADDITIONAL_LEFS = $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/gds/$(sram).gds)

# The platform's copies of the SRAM views quote A_DOUT's max_capacitance as "6.4e-14", which the
# timer reads in pF, so repair buffered every read-data pin. The kit's own SRAM Liberty gives
# 0.064 pF there, and the flow reads copies of the platform views with that value, made by
# flow/flow.mk in SRAM_LIB_DIR. Sign-off reads the platform views and holds A_DOUT to 64 fF.
SRAM_LIB_DIR ?= $(PLATFORM_DIR)/lib

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAM_MASTERS),$(SRAM_LIB_DIR)/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAM_MASTERS),$(SRAM_LIB_DIR)/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAM_MASTERS),$(SRAM_LIB_DIR)/$(sram)_typ_1p20V_25C.lib)

# floorplan: release 2.2's outline (FLOW_LAYOUT = base), the compact derivative's 4:1 strip
# (FLOW_LAYOUT = compact) or the deep-range derivative's (FLOW_LAYOUT = deep); the rest of the
# settings serve every layout
ifeq ($(FLOW_LAYOUT),compact)
include $(FLOW_DIR)/floorplan_compact.mk
else ifeq ($(FLOW_LAYOUT),deep)
include $(FLOW_DIR)/floorplan_deep.mk
else
include $(FLOW_DIR)/floorplan.mk
endif

export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_parasitics.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.70
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/sram_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl

# routing layers
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# clock tree, routing and finishing
include $(FLOW_DIR)/clock_tree.mk
include $(FLOW_DIR)/routing.mk

# optimization aims (flow/optimization.tcl)
export AREA_PER_POWER ?= 1
export SPEND_SLACK ?= 0
