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

# Core of 2182 sites by 424 rows (117.828 x 114.48 um) inside a 2.16 um
# margin. The height is a multiple of the row height and of the M4 pitch, so
# that the macros' M4 pins stand on tracks, and the width a multiple of the
# site and of the M3 pitch.
export DIE_AREA             = 0 0 122.148 118.8
export CORE_AREA            = 2.16 2.16 119.988 116.64
export MAX_ROUTING_LAYER    = M6
export POST_FLOORPLAN_TCL   = $(SLICE_FLOW_DIR)scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL  = $(SLICE_FLOW_DIR)macro_place.tcl
# The north row overlaps the list columns by 11.6 um. Its pin channels of
# 15.66 um keep row pieces of 14.58 um between the halos, and leave 5.6 um
# at each end, so that the 5 um in front of the end macros and the columns
# is free of macros.
export SLICE_TIMER_CHANNEL  = 15.66
export SLICE_MACRO_FACING   = 5.0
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

# At 0.55 the walk contexts packed the middle of the slice so tightly that
# global routing kept one M4 edge over capacity; 0.50 routes with none.
export PLACE_DENSITY        = 0.50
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

# Hold of the input ports and SRAM inputs, padded after resizing against
# the fast corner's planned latencies. The margin in ps is the repair's 15
# and 10 more, because the built tree clocks a register up to about 8 ps
# after the mean of its group at the fast corner.
export POST_RESIZE_TCL         = $(SLICE_FLOW_DIR)place_hold.tcl
export SLICE_PORT_HOLD_MARGIN  = 25
export SLICE_PORT_SETUP_MARGIN = 20
export SLICE_PRE_TREE_FAST_SDC = $(abspath $(SLICE_FLOW_DIR)../../constraints/mrl_slice_latency_fast.sdc)

# Scan enable tree, after the last global placement
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)scan_tree.tcl
export SLICE_SCAN_ENABLE_FANOUT = 24
export SLICE_SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# From resizing on, repair sees the slow and the fast corner together
# (CORNERS is given by the make call of those stages). The macros have a
# typical view only, which both corners take.
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The stages before the tree read its planned latencies, which cts.tcl
# removes again
export PRE_FLOORPLAN_TCL    = $(SLICE_FLOW_DIR)pre_tree.tcl
export SLICE_PRE_TREE_SDC   = $(abspath $(SLICE_FLOW_DIR)../../constraints/mrl_slice_pre_tree.sdc)

export PRE_CTS_TCL          = $(SLICE_FLOW_DIR)cts.tcl
export POST_CTS_TCL         = $(SLICE_FLOW_DIR)post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_CONSTRAINTS    = $(SLICE_SDC)

# Limits in ps. The slew aim at the slow corner keeps the typical corner
# under the 60 ps that sign-off allows on ASAP7. The SRAM clock pins stay on
# the register tree, and the flow stops if one lands further than the offset
# from the registers' mean arrival.
export SLICE_CLOCK_MAX_SKEW = 20
export SLICE_CLOCK_MAX_SLEW = 50
export SLICE_MACRO_CLOCK_OFFSET = 20

# Repair margins in ps. Hold must keep about 10 ps in hand after
# extraction, because flat timing reads hold inside the slice a few ps worse
# than the slice alone. Extraction itself reads the fast corner's hold up to
# 5 ps worse than the estimates that repair works on.
export SETUP_SLACK_MARGIN   = 20
export HOLD_SLACK_MARGIN    = 15

# Cells within this many ps of the worst setup slack stay free for the
# repairs of the tree and the global route
export SLICE_FREE_SLACK     = 100

# The tree's hold repairs leave the endpoints within this many ps of the
# worst setup slack alone
export SLICE_HOLD_SETUP_GAP = 30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(SLICE_FLOW_DIR)detail_route.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(SLICE_FLOW_DIR)final.tcl

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# A grade other than 850 MHz changes the settings that its own file names
ifneq ($(GRADE),)
include $(SLICE_FLOW_DIR)config_$(GRADE).mk
endif
