# ----------------------------------------------------------------------
# config.mk: layout flow settings for rx_dfe
# ----------------------------------------------------------------------

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
BUILD_DIR   ?= $(PROJECT_DIR)/build/rx_dfe

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export DESIGN_NAME         = rx_dfe
export DESIGN_NICKNAME     = rx_dfe
export PLATFORM            = ihp-sg13g2
export WORK_HOME           = $(BUILD_DIR)/layout
export NUM_CORES           = 8
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/rx_dfe.v
export SDC_FILE            = $(FLOW_DIR)/constraints/rx_dfe.sdc

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_256x16_c2_bm_bist \
           RM_IHPSG13_2P_512x32_c2_bm_bist \
           RM_IHPSG13_2P_256x32_c2_bm_bist \
           RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS              = slow fast

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# outline, tracks and scan flops
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS          = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL        = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl

# Macros and pins. The macro placer finds every macro fixed, and the
# keep-outs are the rows that tapcell.tcl cuts, so it adds no halo.
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACE_HALO     = 0 0

# rows and power grid
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/grid_combs.tcl

# TopMetal1 straps, to which macros.tcl aligns every macro's VDD strip
export GRID_STRAP_PITCH     = 37.8
export GRID_STRAP_OFFSET    = 13.6
export GRID_STRAP_WIDTH     = 2.2

# TopMetal1 bars in the die margins, joined to the straps, and the five
# taps of each net on them
export GRID_BAR_WIDTH       = 8.0
export GRID_BAR_SPACE       = 1.9
export GRID_TAP_WIDTH       = 10.0
export GRID_TAP_OFFSET      = 15.0

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The scan chains are stitched after global placement, so the placer
# can stay timing driven.
export PLACE_DENSITY         = 0.55
export GPL_TIMING_DRIVEN     = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed.tcl

# ----------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------

include $(FLOW_DIR)/clock.mk
include $(FLOW_DIR)/route.mk
