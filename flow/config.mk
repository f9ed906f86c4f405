HOG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HOG_BUILD ?= $(HOG_ROOT)/build
HOG_FLOORPLAN ?= $(HOG_BUILD)/flow/floorplan
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

export DESIGN_NAME = hog
export DESIGN_NICKNAME = hog
export PLATFORM = ihp-sg13g2

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(HOG_BUILD)/synth/hog.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(HOG_ROOT)/constraints/hog_func.sdc
export HOG_SDC = $(SDC_FILE)

# LIBRARIES AND CORNERS
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# FLOORPLAN
include $(HOG_FLOORPLAN)/floorplan.mk
export IO_CONSTRAINTS = $(HOG_FLOORPLAN)/pins.tcl
export MACRO_PLACEMENT_TCL = $(HOG_FLOORPLAN)/macros.tcl
export MACRO_PLACE_HALO = 40 40
export POST_FLOORPLAN_TCL = $(HOG_ROOT)/flow/scan_swap.tcl
export TAPCELL_TCL = $(HOG_ROOT)/flow/rows.tcl
export PDN_TCL = $(HOG_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(HOG_ROOT)/flow/fastroute.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# SCAN
# Chains are stitched by location once the cells have their first places.
export POST_GLOBAL_PLACE_TCL = $(HOG_ROOT)/flow/scan_stitch.tcl
