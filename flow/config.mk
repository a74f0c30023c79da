# psoct_engine layout settings for OpenROAD-flow-scripts

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = psoct_engine
export PLATFORM = ihp-sg13g2

# design and libraries
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds

# The platform's copies of the SRAM views quote A_DOUT's max_capacitance as "6.4e-14", which the
# timer reads in pF, so repair buffered every read-data pin. The kit's own SRAM Liberty gives
# 0.064 pF there, and the flow reads copies of the platform views with that value, made by
# flow/flow.mk in SRAM_LIB_DIR. Sign-off reads the platform views and holds A_DOUT to 64 fF.
SRAM_LIB_DIR ?= $(PLATFORM_DIR)/lib

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_typ_1p20V_25C.lib

# floorplan: release 2.2's outline (FLOW_LAYOUT = base) or the compact derivative's 4:1 strip
# (FLOW_LAYOUT = compact); the rest of the settings serve both layouts
export FLOW_LAYOUT ?= base
ifeq ($(FLOW_LAYOUT),compact)
include $(FLOW_DIR)/floorplan_compact.mk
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
