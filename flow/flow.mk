# ============================================================================
# flow.mk  Kit, synthesis and placement targets of the slice
# ============================================================================

include tools/tools.mk

FLOW_HOME     ?= /opt/orfs/flow
BUILD_DIR     ?= build

# The flow repeats exactly only at a fixed thread count, so each level pins
# its own. The slice's runs from S18 on used eight, the top's six.
SLICE_THREADS  = 8
SLICE_TARGETS  = slice-synth slice-floorplan slice-place slice-equiv slice-cts slice-route \
                 slice-final slice-views
$(SLICE_TARGETS): TOOL_THREADS = $(SLICE_THREADS)
top-synth: TOOL_THREADS = $(TOP_THREADS)

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

KIT_DIR        = $(BUILD_DIR)/kit/asap7
KIT_STOCK      = $(FLOW_HOME)/platforms/asap7

-include $(KIT_DIR)/kit.mk

$(KIT_DIR)/kit.mk $(KIT_DIR)/config.mk: flow/kit/setup_kit.tcl
	tclsh flow/kit/setup_kit.tcl $(KIT_STOCK) $(KIT_DIR)

.PHONY: kit
kit: $(KIT_DIR)/config.mk

# Slow-corner views for synthesis, low threshold first
KIT_LIB_DIR    = $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR    = $(KIT_DIR)/lef
SYNTH_VTS      = L R SL
slow_cell_libs = $(foreach vt,$(1), \
                   $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                   $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                   $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
MACRO_LIBS     = $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeram7_256x32.lib
MACRO_LEFS     = $(KIT_LEF_DIR)/fakeram_256x64.lef $(KIT_LEF_DIR)/fakeram7_256x32.lef
CELL_LEFS      = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
                 $(foreach vt,$(SYNTH_VTS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

RTL_PACKAGE    = rtl/mrl_pkg.sv
RTL_FILES      = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
SIGNOFF_SDC_DIR ?= /opt/signoff

SLICE_DIR      = $(BUILD_DIR)/mrl_slice
SLICE_SYNTH    = $(SLICE_DIR)/synth
SLICE_NETLIST  = $(SLICE_SYNTH)/mrl_slice.v
SLICE_SDC     ?= constraints/mrl_slice_func$(GRADE_SUFFIX).sdc

# A grade is built from release 1.4's sources, the copy with ECO 1 that
# eco/eco1.mk writes into the grade's own build folder.
ifneq ($(GRADE),)
SLICE_RTL     ?= $(addprefix $(BUILD_DIR)/eco1/src/,$(RTL_FILES))
TOP_RTL       ?= $(addprefix $(BUILD_DIR)/eco1/src/,$(RTL_FILES))
endif
SLICE_RTL     ?= $(RTL_FILES)
TOP_RTL       ?= $(RTL_FILES)

# $(1) top, $(2) output folder, $(3) RTL, $(4) SDC, $(5) black boxes
define run_synthesis
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_BLACKBOXES="$(5)" \
	SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_CELL_LIBS="$(call slow_cell_libs,$(SYNTH_VTS))" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS) $(SYNTH_EXTRA_MACRO_LIBS)" \
	SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(strip $(KIT_DONT_USE))" \
	SYNTH_TIE_HIGH="$(KIT_TIE_HIGH)" SYNTH_TIE_LOW="$(KIT_TIE_LOW)" \
	$(SYNTH_RUN) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
	grep -h "SLVT share" $(2)/synth.log
endef

$(SLICE_NETLIST): $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl $(KIT_DIR)/kit.mk
	$(call run_synthesis,mrl_slice,$(SLICE_SYNTH),$(SLICE_RTL),$(SLICE_SDC),)

.PHONY: slice-synth
slice-synth: $(SLICE_NETLIST)

# The top is built with the slice as a black box until its views exist
TOP_DIR        = $(BUILD_DIR)/mrl
TOP_SYNTH      = $(TOP_DIR)/synth
TOP_NETLIST    = $(TOP_SYNTH)/mrl.v
TOP_SDC       ?= constraints/mrl_func$(GRADE_SUFFIX).sdc

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(KIT_DIR)/kit.mk
	$(call run_synthesis,mrl,$(TOP_SYNTH),$(TOP_RTL),$(TOP_SDC),mrl_slice)

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

SLICE_ORFS_DIR    = $(SLICE_DIR)/orfs
SLICE_RESULTS     = $(SLICE_ORFS_DIR)/results/asap7/mrl_slice/base
SLICE_PLACE_DIR   = $(SLICE_DIR)/place
SLICE_PLACED_DEF  = $(SLICE_PLACE_DIR)/mrl_slice.def
SLICE_SCAN_CHAINS = $(shell sed -n 's/.*SLICE_SCAN_CHAINS *= *\([0-9][0-9]*\).*/\1/p' $(RTL_PACKAGE))
SLICE_FLOW_FILES  = flow/mrl_slice/config.mk $(if $(GRADE),flow/mrl_slice/config_$(GRADE).mk) $(addprefix flow/mrl_slice/, \
                      layer_rc.tcl macro_place.tcl parasitics.tcl pdn.tcl pins.tcl pins_fixed.tcl pin_places.tcl pre_tree.tcl \
                      scan_stitch.tcl scan_swap.tcl scan_tree.tcl tapcell.tcl tree_latency.tcl) \
                    constraints/mrl_slice_pre_tree.sdc constraints/mrl_slice_latency.sdc

SLICE_ORFS_CALL = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/mrl_slice/config.mk) \
  PLATFORM_DIR=$(abspath $(KIT_DIR)) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(TOOL_THREADS) \
  SLICE_NETLIST=$(abspath $(SLICE_NETLIST)) \
  SLICE_SDC=$(abspath $(SLICE_SDC)) \
  SLICE_SCAN_CHAINS=$(SLICE_SCAN_CHAINS) GRADE=$(GRADE)
SLICE_ORFS = $(SLICE_ORFS_CALL) WORK_HOME=$(abspath $(SLICE_ORFS_DIR))

SLICE_PLACE_STAGES = do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc \
  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_FLOW_FILES) $(KIT_DIR)/config.mk
	rm -rf $(SLICE_ORFS_DIR)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) $(SLICE_PLACE_STAGES)

# Checks, reports, DEF and netlist of the placed slice
SLVT_MAX_PCT      = 28

$(SLICE_PLACED_DEF): $(SLICE_RESULTS)/3_3_place_gp.odb flow/mrl_slice/place_report.tcl
	SLICE_PLACE_OUT=$(SLICE_PLACE_DIR) SLICE_ODB=$< SLICE_SDC=$(SLICE_SDC) SLICE_SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	SLICE_LIBS="$(call slow_cell_libs,$(SYNTH_VTS)) $(MACRO_LIBS)" \
	LAYER_PARASITICS_FILE=flow/mrl_slice/parasitics.tcl PLATFORM_DIR=$(KIT_DIR) \
	$(PNR_RUN) flow/mrl_slice/place_report.tcl > $(SLICE_PLACE_DIR).log 2>&1 \
	  || (tail -25 $(SLICE_PLACE_DIR).log; exit 1)
	cat $(SLICE_PLACE_DIR)/summary.rpt

.PHONY: slice-floorplan slice-place
slice-floorplan: $(SLICE_NETLIST) $(KIT_DIR)/config.mk
	rm -rf $(SLICE_ORFS_DIR)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) $(filter do-1% do-2%,$(SLICE_PLACE_STAGES))

slice-place: $(SLICE_PLACED_DEF)

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist
# ----------------------------------------------------------------------------

# Scan is held off and its outputs, which the RTL ties low, are left out
SLICE_EQUIV_DIR = $(SLICE_DIR)/equiv

.PHONY: slice-equiv
slice-equiv: $(SLICE_PLACED_DEF)
	EQUIV_LIBS="$(call slow_cell_libs,$(SYNTH_VTS))" EQUIV_MACRO_LIBS="$(MACRO_LIBS)" \
	EQUIV_REMOVE_PORTS=scan_out EQUIV_CONSTANTS=scan_en=0 \
	TOOL_THREADS=$(TOOL_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	$(EQUIV_RUN) mrl_slice $(SLICE_PLACE_DIR)/mrl_slice.v $(SLICE_SYNTH)/stages \
	  $(SLICE_EQUIV_DIR) $(SLICE_RTL)

# ----------------------------------------------------------------------------
# Floorplan and scan targets, picture
# ----------------------------------------------------------------------------

# A grade is held to its own flow settings and its own copy of the package
SLICE_CELL_LEFS        = $(foreach vt,$(SYNTH_VTS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOORPLAN_CHECK_CONFIG = flow/mrl_slice/config.mk $(if $(GRADE),flow/mrl_slice/config_$(GRADE).mk)

.PHONY: slice-floorplan-check slice-image
slice-floorplan-check: $(SLICE_PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(SLICE_PLACED_DEF) \
	  --lef $(SLICE_CELL_LEFS) $(MACRO_LEFS) --config $(strip $(FLOORPLAN_CHECK_CONFIG)) \
	  --kit $(KIT_DIR)/kit.mk --package $(filter $(RTL_PACKAGE) %/$(RTL_PACKAGE),$(SLICE_RTL)) $(FLOORPLAN_CHECK_ARGS)

slice-image: $(SLICE_PLACED_DEF)
	SLICE_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SLICE_DEF=$(SLICE_PLACED_DEF) \
	SLICE_IMAGE=$(SLICE_DIR)/mrl_slice_placed.png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/mrl_slice/place_image.tcl > $(SLICE_DIR)/image.log 2>&1

# ----------------------------------------------------------------------------
# Clock tree, routing and hand-off
# ----------------------------------------------------------------------------

# The late stages run in a work folder of their own, which starts from a
# copy of the globally placed slice, so that a new placement for CI leaves
# them alone until they are asked for again.
SLICE_BACK_DIR     = $(SLICE_DIR)/back
SLICE_BACK_RESULTS = $(SLICE_BACK_DIR)/results/asap7/mrl_slice/base
SLICE_BACK_REPORTS = $(SLICE_BACK_DIR)/reports/asap7/mrl_slice/base
SLICE_FINAL_DIR    = $(SLICE_DIR)/final
SLICE_VIEWS_DIR    = $(SLICE_DIR)/views
SLICE_SIGNOFF_DIR  = $(BUILD_DIR)/signoff/mrl_slice
SIGNOFF           ?= signoff
SIGNOFF_JOBS      ?= 4

# Extra flags of the whole runs, such as --release or --record
SIGNOFF_FLAGS     ?=

SLICE_BACK_ORFS = $(SLICE_ORFS_CALL) WORK_HOME=$(abspath $(SLICE_BACK_DIR)) \
  CORNERS="slow fast" PNR_CTS_TCL=$(PNR_CTS_TCL)

SLICE_HOOKS_CTS   = flow/mrl_slice/cts.tcl flow/mrl_slice/post_cts.tcl \
                    flow/mrl_slice/pre_tree_clear.tcl flow/mrl_slice/tree_latency.tcl \
                    flow/mrl_slice/stage_report.tcl $(PNR_CTS_TCL)
SLICE_HOOKS_ROUTE = flow/mrl_slice/global_route.tcl flow/mrl_slice/detail_route.tcl
SLICE_HOOKS_FINAL = flow/mrl_slice/final.tcl flow/extraction.tcl flow/rcx.tcl

$(SLICE_BACK_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	rm -rf $(SLICE_BACK_DIR)
	mkdir -p $(SLICE_BACK_RESULTS)
	cp $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_RESULTS)/2_floorplan.sdc $(SLICE_BACK_RESULTS)/

# Resizing and detailed placement
$(SLICE_BACK_RESULTS)/3_place.odb: $(SLICE_BACK_RESULTS)/3_3_place_gp.odb flow/mrl_slice/place_hold.tcl \
                                    constraints/mrl_slice_latency_fast.sdc
	$(SLICE_BACK_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, then repair against the built tree
$(SLICE_BACK_RESULTS)/4_cts.odb: $(SLICE_BACK_RESULTS)/3_place.odb $(SLICE_HOOKS_CTS)
	$(SLICE_BACK_ORFS) do-4_1_cts do-4_cts
	cat $(SLICE_BACK_REPORTS)/slice_cts.rpt

$(SLICE_BACK_RESULTS)/5_1_grt.odb: $(SLICE_BACK_RESULTS)/4_cts.odb $(SLICE_HOOKS_ROUTE)
	$(SLICE_BACK_ORFS) do-5_1_grt
	cat $(SLICE_BACK_REPORTS)/slice_global_route.rpt

$(SLICE_BACK_RESULTS)/5_2_route.odb: $(SLICE_BACK_RESULTS)/5_1_grt.odb
	$(SLICE_BACK_ORFS) do-5_2_route
	cat $(SLICE_BACK_REPORTS)/slice_detail_route.rpt

.PHONY: slice-cts slice-route slice-final slice-views slice-signoff
slice-cts: $(SLICE_BACK_RESULTS)/4_cts.odb

# The router's report lists one violation a marker; none may remain
slice-route: $(SLICE_BACK_RESULTS)/5_2_route.odb
	@count=$$(grep -c '^violation type' $(SLICE_BACK_REPORTS)/5_route_drc.rpt || true); \
	 echo "router violations: $$count"; test "$$count" -eq 0

# Fill, extraction, final reports and the GDS. Sign-off reads the DEF.
SLICE_FINAL_DEF = $(SLICE_FINAL_DIR)/mrl_slice.def
SLICE_FINAL_GDS = $(SLICE_FINAL_DIR)/mrl_slice.gds

$(SLICE_FINAL_DEF): $(SLICE_BACK_RESULTS)/5_2_route.odb $(SLICE_HOOKS_FINAL)
	$(SLICE_BACK_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill \
	  do-6_1_fill.sdc do-6_final.sdc do-6_report
	mkdir -p $(SLICE_FINAL_DIR)
	cp $(SLICE_BACK_RESULTS)/6_final.def $(SLICE_FINAL_DEF)
	cp $(SLICE_BACK_RESULTS)/6_final.v $(SLICE_FINAL_DIR)/mrl_slice.v
	cp $(SLICE_BACK_RESULTS)/6_final.sdc $(SLICE_FINAL_DIR)/mrl_slice.sdc
	cp $(SLICE_BACK_RESULTS)/6_final.spef $(SLICE_FINAL_DIR)/mrl_slice.spef
	cat $(SLICE_BACK_REPORTS)/slice_final.rpt

# The stream is written again without time stamps, so that the same
# database always gives the same bytes and the top's copy stays equal to the
# slice's own.
GDS_WRITE = python3 flow/write_gds.py

$(SLICE_FINAL_GDS): $(SLICE_FINAL_DEF) flow/write_gds.py
	$(SLICE_BACK_ORFS) do-gds
	$(GDS_WRITE) $(SLICE_BACK_RESULTS)/6_final.gds $@

slice-final: $(SLICE_FINAL_DEF) $(SLICE_FINAL_GDS)

# Views, one corner a session. The LEF comes with the slow view.
corner_cell_libs = $(foreach vt,$(SYNTH_VTS), \
                     $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                     $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                     $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                     $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
                     $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
VIEW_CORNER_slow    = SS
VIEW_CORNER_typical = TT
VIEW_CORNER_fast    = FF
SLICE_VIEWS = $(foreach corner,slow typical fast,$(SLICE_VIEWS_DIR)/mrl_slice_$(corner).lib)

$(SLICE_VIEWS_DIR)/mrl_slice_%.lib: $(SLICE_FINAL_DEF) flow/mrl_slice/views.tcl $(SLICE_SDC)
	mkdir -p $(SLICE_VIEWS_DIR)
	VIEW_CORNER=$* VIEW_LIBS="$(call corner_cell_libs,$(VIEW_CORNER_$*)) $(MACRO_LIBS)" \
	VIEW_ODB=$(SLICE_BACK_RESULTS)/6_final.odb VIEW_SPEF=$(SLICE_BACK_RESULTS)/6_final.spef \
	VIEW_SDC=$(SLICE_SDC) SDC_FOR_VIEWS=1 VIEW_LIB=$@ \
	VIEW_LEF=$(if $(filter slow,$*),$(SLICE_VIEWS_DIR)/mrl_slice.lef) \
	$(PNR_RUN) flow/mrl_slice/views.tcl > $(SLICE_VIEWS_DIR)/$*.log 2>&1 \
	  || (tail -20 $(SLICE_VIEWS_DIR)/$*.log; exit 1)

slice-views: $(SLICE_VIEWS)

# Whole sign-off run of the finished slice
slice-signoff: $(SLICE_FINAL_DEF) $(SLICE_FINAL_GDS)
	$(SIGNOFF) run signoff/mrl_slice$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SLICE_SIGNOFF_DIR)
