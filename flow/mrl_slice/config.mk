# ============================================================================
# config.mk  Flow settings of the hardened slice
# ============================================================================

SLICE_FLOW_DIR             := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME          = mrl_slice
export DESIGN_NICKNAME      = mrl_slice
export PLATFORM             = asap7

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                              $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export LAYER_PARASITICS_FILE = $(SLICE_FLOW_DIR)parasitics.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The netlist and constraints come from the project's own synthesis step
export SYNTH_NETLIST_FILES  = $(SLICE_NETLIST)
export SDC_FILE             = $(SLICE_SDC)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core of 2334 sites by 456 rows (126.036 x 123.12 um) inside a 2.16 um
# margin, a multiple of both the row height and the M4 pitch, so that the
# macros' M4 pins stand on tracks.
export DIE_AREA             = 0 0 130.356 127.44
export CORE_AREA            = 2.16 2.16 128.196 125.28
export MAX_ROUTING_LAYER    = M6
export POST_FLOORPLAN_TCL   = $(SLICE_FLOW_DIR)scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL  = $(SLICE_FLOW_DIR)macro_place.tcl
export SLICE_TIMER_CHANNEL  = 18.0
export MACRO_PLACE_HALO     = 0.54 0.54
export MACRO_ROWS_HALO_X    = 0.54
export MACRO_ROWS_HALO_Y    = 0.54

# Taps
export TAPCELL_TCL          = $(SLICE_FLOW_DIR)tapcell.tcl
export SLICE_TAP_DISTANCE   = 25
export SLICE_ROW_MIN_WIDTH  = 14

# Power grid
export PDN_TCL              = $(SLICE_FLOW_DIR)pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY        = 0.55
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS  = 1

# Scan chains, stitched after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW_DIR)scan_stitch.tcl
export SLICE_SCAN_CHAINS   ?= 10
export SLICE_SCAN_MAX_LENGTH = 400

# Pins on M5 at the north and south edges
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# Scan enable tree, after the last global placement
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)scan_tree.tcl
export SLICE_SCAN_ENABLE_FANOUT = 24
export SLICE_SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
