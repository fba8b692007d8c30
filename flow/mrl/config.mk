# ============================================================================
# config.mk  Flow settings of the top level
# ============================================================================

TOP_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW       := $(TOP_ROOT)/flow/mrl
TOP_BUILD      ?= $(TOP_ROOT)/build/mrl
SLICE_VIEW_DIR ?= $(TOP_BUILD)/views

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

export DESIGN_NAME          = mrl
export DESIGN_NICKNAME      = mrl
export PLATFORM             = asap7
export PLATFORM_DIR         = $(TOP_ROOT)/build/kit/asap7

# Flops and clock buffers come from the first threshold named
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The netlist comes from the project's synthesis with the slices as black
# boxes, so the flow's own synthesis only copies it.
export SYNTH_NETLIST_FILES  = $(TOP_BUILD)/synth/mrl.v
export SDC_FILE             = $(TOP_ROOT)/constraints/mrl_func.sdc

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS      = $(SLICE_VIEW_DIR)/mrl_slice.lef
export ADDITIONAL_LIBS      = $(SLICE_VIEW_DIR)/mrl_slice_slow.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# DIE_AREA and CORE_AREA, derived from the slice abstract
include $(TOP_BUILD)/outline.mk

export POST_FLOORPLAN_TCL   = $(TOP_FLOW)/slices.tcl
export IO_CONSTRAINTS       = $(TOP_FLOW)/pins.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/guides.tcl
export PDN_TCL              = $(TOP_FLOW)/pdn.tcl

# Rows stop 6 um from a slice's west and east sides, so the 12 um channels
# between columns and the 7 um east strip hold no cells. The channels carry
# the clock branches and the wires between strips, and their short rows
# would get no taps.
export MACRO_ROWS_HALO_X    = 6.0
export MACRO_ROWS_HALO_Y    = 1.08

# The macro placer skips the fixed slices but still rings each with a soft
# blockage of this width. The platform's 10 um would cover the north strip.
export MACRO_PLACE_HALO     = 1.08 1.08

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY        = 0.60
