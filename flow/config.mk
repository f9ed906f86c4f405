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
# The joined functional constraints of the grade that the flow closes to (Makefile)
HOG_SDC ?= $(HOG_BUILD)/constraints/135/hog_func.sdc
export SDC_FILE = $(HOG_SDC)
export HOG_SDC

# LIBRARIES AND CORNERS
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
# The SRAM's slow and fast views are run-time copies with the read data pins' load limit in the library's units
# (Makefile).
export ADDITIONAL_SLOW_LIBS = $(HOG_BUILD)/flow_libs/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(HOG_BUILD)/flow_libs/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds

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
# Chains are stitched by location once the cells have their first places, and the band B regions are then removed.
export POST_GLOBAL_PLACE_TCL = $(HOG_ROOT)/flow/global_place_post.tcl

# SPARE CELLS
# Spare clusters are inserted before the scan stitch, and held firm once legalized.
export POST_DETAIL_PLACE_TCL = $(HOG_ROOT)/flow/spare_lock.tcl

# CLOCK TREES
# The Liberty fanout limit of 8 binds the clock nets too, so no leaf cluster is larger. The skew bound keeps the
# tree builder from spending skew on data paths, which without it spread the clk registers over 0.8 ns. With every
# buffer of the library, the builder balanced branches with buf_1 and buf_2 cells, whose delay grows most with the
# routed load: the routed spread followed no order (0.440 ns under 0.12 ns, 0.253 under 0.15, 0.229 under 0.18, runs
# R11a to R11c). Built of buf_4, buf_8 and buf_16 alone, the tree spreads 0.214, 0.251 and 0.283 ns under the same
# three bounds, each within the clock report's 0.3 ns, at 1.73 to 1.86 ns of insertion delay.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# The skew bound comes with the layout's outline in floorplan.mk: 0.15 ns on the main layout, 0.12 ns on the compact
# one.
export HOG_CLOCK_BUFFERS ?= sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -max_skew $(HOG_CLOCK_SKEW) -buf_list {$(HOG_CLOCK_BUFFERS)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOG_ROOT)/flow/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.1
# The repairs after the tree and at global route keep 0.2 ns of setup in hand. Without it the weight SRAM's read
# path reached the routed layout behind a single small buffer, which the routed repair left 0.02 ns short of the
# +0.40 ns target (run R09).
export SETUP_SLACK_MARGIN = 0.2

# ROUTING
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
