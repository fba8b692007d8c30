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
export SDC_FILE             = $(TOP_ROOT)/constraints/mrl_func$(if $(GRADE),_$(GRADE)).sdc

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS      = $(SLICE_VIEW_DIR)/mrl_slice.lef
export ADDITIONAL_LIBS      = $(SLICE_VIEW_DIR)/mrl_slice_slow.lib
export ADDITIONAL_GDS       = $(SLICE_VIEW_DIR)/mrl_slice.gds
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/parasitics.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# DIE_AREA and CORE_AREA, derived from the slice abstract
include $(TOP_BUILD)/outline.mk

export POST_FLOORPLAN_TCL   = $(TOP_FLOW)/floorplan.tcl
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
export SKIP_REPORT_METRICS  = 1

# Scan chains and the scan enable tree, after global placement
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
export TOP_SCAN_CHAINS     ?= 28
export TOP_SCAN_MAX_LENGTH  = 400
export TOP_SCAN_ENABLE_FANOUT = 24
export TOP_SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export TOP_SCAN_ENABLE_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R
export TOP_SCAN_PORT_SEGMENT = 100

# Clock gates go onto their registers' tap, and the hold paths that the
# clock plan decides are padded, after legalization with the planned
# latencies of each register's tap. Margins in ps.
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW)/place_hold.tcl
export TOP_PLACE_HOLD_MARGIN  = 12
export TOP_PLACE_SETUP_MARGIN = 20

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# From the clock tree on, repair sees the slow and the fast corner together
# (CORNERS is given by the make call of those stages), each with the slice
# view of its own corner.
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(SLICE_VIEW_DIR)/mrl_slice_slow.lib
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(SLICE_VIEW_DIR)/mrl_slice_fast.lib

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The stages before the tree read its planned latencies, which cts.tcl
# removes again
export PRE_FLOORPLAN_TCL    = $(TOP_FLOW)/pre_tree.tcl
export TOP_PRE_TREE_SDC     = $(TOP_ROOT)/constraints/mrl_pre_tree.sdc
# Each grade reads the latencies measured on its own routed top
export TOP_LATENCY_SDC      = $(TOP_ROOT)/constraints/mrl_latency$(if $(GRADE),_$(GRADE)).sdc

export PRE_CTS_TCL          = $(TOP_FLOW)/cts.tcl
export POST_CTS_TCL         = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The repairs of the tree and the global route swap the threshold of cells
# on paths that met, which placement never sees. In run V4 that slowed the
# counters by up to 511.6 ps after placement (stage margin 474.3 ps), and
# without the swaps run V7 read 167.1 ps with sign-off setup +148.2 ps.
export SKIP_VT_SWAP         = 1

export TOP_CONSTRAINTS      = $(SDC_FILE)
export TOP_PORT_BUFFER      = BUFx2_ASAP7_75t_R

# Trunk buffers stand at most one segment apart along the centre channel
export TOP_TRUNK_BUFFER     = BUFx12f_ASAP7_75t_L
export TOP_TRUNK_SEGMENT    = 75

# Insertion from each clock pin to the top's registers in ps, and the delay
# cell that evens out the taps and reaches these targets. The core clock
# aims 20 ps above its target and the register clock 35 ps. With the wire
# values of layer_rc.tcl the estimate reads the core clock's top registers
# 13.6 ps earlier than sign-off's extraction (614.9 against 628.5 ps, run
# L3), and the registers through the slices lie at 577.1 to 628.9 ps (L3)
# and at 580.5 to 635.9 ps in the 935 MHz grade (L5), inside 595 +- 50 ps.
export TOP_CLK_INSERTION    = 595
export TOP_CLK_ALLOWANCE    = 20
export TOP_REG_CLK_INSERTION = 714
export TOP_REG_CLK_ALLOWANCE = 35
export TOP_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
# The cells that the last stage of a delay run may take, from about 20 to
# 55 ps a stage at the slow corner
export TOP_CLOCK_TRIM_CELLS = $(foreach vt,R L,$(foreach drive,2 3 4 4f 5 6f 8 10 12 12f 16f,BUFx$(drive)_ASAP7_75t_$(vt)))

# Limits of the trees below the taps and of the register clock's tree in ps.
# The names are those that the tree options read.
export SLICE_CLOCK_MAX_SKEW = 20
export SLICE_CLOCK_MAX_SLEW = 50

# Repair margins in ps. Hold is padded to a margin only on the extracted,
# routed top (TOP_ECO_HOLD_MARGIN below). Padded to 20 ps on the estimates
# of the tree and the global route, 2,792 scan paths that met hold got
# buffers, and 1,403 buffers went on paths from the slices that extraction
# read at 26 ps of slack without them (run record of the top's hold
# buffers). At 0 the router's repair still pads paths that meet hold
# narrowly (1,210 buffers at global routing for 13 failing endpoints in run
# T36), and a margin just under 0 ends that. The paths whose hold need the
# clock plan fixes (clk to reg_clk registers, and the ports) are padded at
# placement (TOP_PLACE_HOLD_MARGIN) and again with the extracted top's
# margin right after the tree's repair (hold_plan.tcl).
export SETUP_SLACK_MARGIN   = 20
export HOLD_SLACK_MARGIN    = -1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/detail_route.tcl

# Margins of the repair on the routed, extracted top in ps. With both
# extractions alike, sign-off reads the top's hold at most 1.7 ps below the
# flow on the worst endpoints (check-hold-gap), and 8 ps keeps hold at
# sign-off above 6 ps.
export TOP_ECO_SETUP_MARGIN = 10
export TOP_ECO_HOLD_MARGIN  = 8

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# A grade other than 850 MHz changes the settings that its own file names
ifneq ($(GRADE),)
include $(TOP_FLOW)/config_$(GRADE).mk
endif
