# ============================================================================
# top.mk  Floorplan and placement targets of the top level
# ============================================================================

# Included after tools/tools.mk and flow/flow.mk, whose kit, synthesis and
# tool variables it uses.

TOP_THREADS     = 6
TOP_FLOW_DIR    = flow/mrl
TOP_WORK        = $(abspath $(TOP_DIR))
TOP_RESULTS     = $(TOP_WORK)/results/asap7/mrl/base
SLICE_VIEW_DIR ?= $(SLICE_VIEWS_DIR)
SLICE_GDS_DIR  ?= $(SLICE_FINAL_DIR)
TOP_VIEWS       = $(TOP_DIR)/views
SLICE_LEF       = $(TOP_VIEWS)/mrl_slice.lef
SLICE_LIB_SLOW  = $(TOP_VIEWS)/mrl_slice_slow.lib
TOP_VIEW_FILES  = mrl_slice.lef mrl_slice_slow.lib mrl_slice_typical.lib mrl_slice_fast.lib

TOP_SCAN_CHAINS = $(shell sed -n 's/.*TOP_SCAN_CHAINS *= *\([0-9][0-9]*\).*/\1/p' $(RTL_PACKAGE))

TOP_FLOW        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(abspath $(TOP_FLOW_DIR)/config.mk) \
                    WORK_HOME=$(TOP_WORK) TOP_BUILD=$(TOP_WORK) \
                    SLICE_VIEW_DIR=$(abspath $(TOP_VIEWS)) \
                    TOP_SCAN_CHAINS=$(TOP_SCAN_CHAINS) PNR_TOP_TCL=$(PNR_TOP_TCL) PNR_HOLD_TCL=$(PNR_HOLD_TCL) \
                    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOP_THREADS) \
                    PLATFORM_DIR=$(abspath $(KIT_DIR)) GRADE=$(GRADE)

TOP_TARGETS     = top-floorplan top-place top-bumps top-report top-picture \
                  top-cts top-route top-final top-gds
$(TOP_TARGETS) $(TOP_DIR)/outline.mk: TOOL_THREADS = $(TOP_THREADS)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The slice's views are copied, never built from here, so that a top run
# leaves the slice's results alone. The stamp is touched only when a view
# has changed, which then redoes the outline and the floorplan.
$(TOP_VIEWS)/stamp: FORCE
	@for view in $(TOP_VIEW_FILES); do \
	   test -s $(SLICE_VIEW_DIR)/$$view \
	     || { echo "top: no $$view in $(SLICE_VIEW_DIR), make slice-views first"; exit 1; }; \
	 done
	@test -s $(SLICE_GDS_DIR)/mrl_slice.gds \
	  || (echo "top: no slice GDS in $(SLICE_GDS_DIR), make slice-final first"; exit 1)
	@mkdir -p $(TOP_VIEWS)
	@for view in $(TOP_VIEW_FILES); do \
	   if ! cmp -s $(SLICE_VIEW_DIR)/$$view $(TOP_VIEWS)/$$view; then \
	     cp $(SLICE_VIEW_DIR)/$$view $(TOP_VIEWS)/$$view; touch $@; \
	   fi; \
	 done; test -e $@ || touch $@
	@cmp -s $(SLICE_GDS_DIR)/mrl_slice.gds $(TOP_VIEWS)/mrl_slice.gds \
	  || cp $(SLICE_GDS_DIR)/mrl_slice.gds $(TOP_VIEWS)/mrl_slice.gds

.PHONY: FORCE
FORCE:

$(TOP_DIR)/outline.mk: $(TOP_FLOW_DIR)/outline.tcl $(TOP_FLOW_DIR)/write_outline.tcl $(TOP_VIEWS)/stamp \
                       $(KIT_DIR)/config.mk
	mkdir -p $(TOP_DIR)
	TECH_LEF=$(KIT_LEF_DIR)/asap7_tech_1x_201209.lef SLICE_LEF=$(SLICE_LEF) OUTLINE_MK=$@ \
	  $(PNR_RUN) $(TOP_FLOW_DIR)/write_outline.tcl > $(TOP_DIR)/outline.log 2>&1 \
	  || (tail -20 $(TOP_DIR)/outline.log; exit 1)
	grep -h "^outline:" $(TOP_DIR)/outline.log

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

TOP_HOOKS       = $(addprefix $(TOP_FLOW_DIR)/,config.mk outline.tcl floorplan.tcl slices.tcl pins.tcl \
                    guides.tcl pdn.tcl global_place.tcl scan_swap.tcl scan_stitch.tcl scan_ports.tcl scan_tree.tcl \
                    parasitics.tcl layer_rc.tcl pre_tree.tcl tree_latency.tcl clock_taps.tcl \
                    place_hold.tcl place_gates.tcl hold_plan.tcl pre_resize.tcl pins_fixed.tcl pin_places.tcl $(if $(GRADE),config_$(GRADE).mk)) \
                    constraints/mrl_pre_tree.sdc constraints/mrl_latency$(GRADE_SUFFIX).sdc $(PNR_TOP_TCL)

# The flow tracks its own inputs only, so a changed hook or outline clears
# the floorplan and placement results.
$(TOP_DIR)/hooks.stamp: $(TOP_HOOKS) $(TOP_DIR)/outline.mk $(TOP_SDC) $(TOP_VIEWS)/stamp
	$(TOP_FLOW) clean_floorplan clean_place
	touch $@

.PHONY: top-floorplan top-place
top-floorplan: $(TOP_NETLIST) $(TOP_DIR)/hooks.stamp
	$(TOP_FLOW) floorplan

# The flow copies the floorplan's constraints to 3_place.sdc, while the
# scan ports take their chains' clocks only once the chains are stitched,
# and the registers their taps' latencies only once they are placed, so the
# constraints written after legalization replace the copy.
top-place: top-floorplan
	$(TOP_FLOW) place
	cmp -s $(TOP_RESULTS)/3_5_place_dp.sdc $(TOP_RESULTS)/3_place.sdc \
	  || cp $(TOP_RESULTS)/3_5_place_dp.sdc $(TOP_RESULTS)/3_place.sdc

# ----------------------------------------------------------------------------
# Reports at placement
# ----------------------------------------------------------------------------

TOP_LIBS        = $(call slow_cell_libs,$(SYNTH_VTS)) $(SLICE_LIB_SLOW)
TOP_LEFS        = $(CELL_LEFS) $(SLICE_LEF)

# $(1) database, $(2) report folder
define top_report
	mkdir -p $(2)
	TOP_DB=$(1) TOP_SDC=$(TOP_RESULTS)/3_place.sdc TOP_REPORTS=$(2) \
	TOP_LIBS="$(TOP_LIBS)" TOP_LEFS="$(TOP_LEFS)" KIT_DIR=$(KIT_DIR) \
	  $(PNR_RUN) $(TOP_FLOW_DIR)/report_place.tcl > $(2)/report.log 2>&1 \
	  || (tail -20 $(2)/report.log; exit 1)
	grep -h "^report:" $(2)/report.log
endef

.PHONY: top-report
top-report: top-place
	$(call top_report,$(TOP_RESULTS)/3_3_place_gp.odb,$(TOP_DIR)/place_gp)
	$(call top_report,$(TOP_RESULTS)/3_5_place_dp.odb,$(TOP_DIR)/place_dp)

# ----------------------------------------------------------------------------
# Picture and bump sources
# ----------------------------------------------------------------------------

.PHONY: top-picture
top-picture: top-report
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_DIR)/place_dp/mrl.def TOP_LEFS="$(TOP_LEFS)" \
	TOP_IMAGE=$(TOP_DIR)/mrl_place.png openroad -no_init -exit $(TOP_FLOW_DIR)/picture.tcl \
	  > $(TOP_DIR)/picture.log 2>&1 || (tail -20 $(TOP_DIR)/picture.log; exit 1)

# The bump list is committed beside its generator, so it is written into the
# source tree and its difference shows in review.
.PHONY: top-bumps
top-bumps: top-floorplan
	TOP_DB=$(TOP_RESULTS)/2_floorplan.odb TOP_BUMPS=$(TOP_FLOW_DIR)/bump_sources.toml \
	  $(PNR_RUN) $(TOP_FLOW_DIR)/bump_sources.tcl > $(TOP_DIR)/bumps.log 2>&1 \
	  || (tail -20 $(TOP_DIR)/bumps.log; exit 1)
	grep -h "^bumps:" $(TOP_DIR)/bumps.log

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

# From the tree on, repair sees the slow and the fast corner together
TOP_LATE_FLOW     = $(TOP_FLOW) CORNERS="slow fast" PNR_CTS_TCL=$(PNR_CTS_TCL) PNR_HOLD_TCL=$(PNR_HOLD_TCL)
TOP_REPORTS       = $(TOP_WORK)/reports/asap7/mrl/base
TOP_FINAL_DIR     = $(TOP_DIR)/final
TOP_HOOKS_CTS     = $(addprefix $(TOP_FLOW_DIR)/,config.mk cts.tcl clock_trunk.tcl clock_taps.tcl post_cts.tcl scan_restitch.tcl \
                      hold_plan.tcl hold_repair.tcl stage_report.tcl \
                      pre_tree_clear.tcl tree_latency.tcl) \
                    $(PNR_CTS_TCL) $(PNR_HOLD_TCL) $(TOP_SDC)
TOP_HOOKS_ROUTE   = $(addprefix $(TOP_FLOW_DIR)/,pre_global_route.tcl route_rule.tcl hold_repair.tcl global_route.tcl \
                      detail_route.tcl route_eco.tcl) \
                    flow/extraction.tcl flow/rcx.tcl $(PNR_HOLD_TCL)
TOP_HOOKS_FINAL   = $(TOP_FLOW_DIR)/final.tcl flow/extraction.tcl flow/rcx.tcl

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_HOOKS_CTS)
	$(TOP_LATE_FLOW) do-4_1_cts do-4_cts
	cat $(TOP_REPORTS)/top_cts.rpt

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_HOOKS_ROUTE)
	$(TOP_LATE_FLOW) do-5_1_grt
	cat $(TOP_REPORTS)/top_global_route.rpt

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_HOOKS_ROUTE)
	$(TOP_LATE_FLOW) do-5_2_route
	cat $(TOP_REPORTS)/top_detail_route.rpt

# The late stages start from the placed top as it stands, so that a change
# of the RTL leaves them alone until top-place is asked for again.
$(TOP_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory -f Makefile top-place

.PHONY: top-cts top-route top-final top-gds top-signoff
top-cts: $(TOP_RESULTS)/4_cts.odb

# The router's report lists one violation a marker; none may remain
top-route: $(TOP_RESULTS)/5_2_route.odb
	@count=$$(grep -c '^violation type' $(TOP_REPORTS)/5_route_drc.rpt || true); \
	 echo "router violations: $$count"; test "$$count" -eq 0

# Fill, extraction and final reports. Sign-off reads the DEF.
$(TOP_FINAL_DIR)/mrl.def: $(TOP_RESULTS)/5_2_route.odb $(TOP_HOOKS_FINAL)
	$(TOP_LATE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill \
	  do-6_1_fill.sdc do-6_final.sdc do-6_report
	mkdir -p $(TOP_FINAL_DIR)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL_DIR)/mrl.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL_DIR)/mrl.v
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL_DIR)/mrl.sdc
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL_DIR)/mrl.spef
	cat $(TOP_REPORTS)/top_final.rpt

top-final: top-route $(TOP_FINAL_DIR)/mrl.def

# The layout is streamed with the slice's own GDS merged in, then written
# again without time stamps
$(TOP_FINAL_DIR)/mrl.gds: $(TOP_FINAL_DIR)/mrl.def $(TOP_VIEWS)/mrl_slice.gds flow/write_gds.py
	$(TOP_LATE_FLOW) do-gds
	$(GDS_WRITE) $(TOP_RESULTS)/6_final.gds $@

top-gds: top-final $(TOP_FINAL_DIR)/mrl.gds

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# A whole run of the top holds the machine's memory, so it is never started
# beside another whole run.
TOP_SIGNOFF_DIR   = $(BUILD_DIR)/signoff/mrl

top-signoff: $(TOP_FINAL_DIR)/mrl.def $(TOP_FINAL_DIR)/mrl.gds
	@if pgrep -af "[s]ignoff run" | grep -v -e "--only" -e "--early" | grep -q .; then \
	   echo "top: another whole sign-off run is going"; exit 1; \
	 fi
	$(SIGNOFF) run signoff/mrl$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(TOP_SIGNOFF_DIR)

# ----------------------------------------------------------------------------
# Equivalence of the routed top
# ----------------------------------------------------------------------------

# Scan is held off and the scan outputs are left out. The slices are black
# boxes, proved on their own by slice-equiv and by sign-off.
TOP_EQUIV_DIR     = $(TOP_DIR)/equiv
TOP_EQUIV_NETLIST ?= $(TOP_FINAL_DIR)/mrl.v

.PHONY: top-equiv
top-equiv: TOOL_THREADS = $(TOP_THREADS)
top-equiv:
	test -s $(TOP_EQUIV_NETLIST)
	EQUIV_LIBS="$(call slow_cell_libs,$(SYNTH_VTS))" EQUIV_MACRO_LIBS="" \
	EQUIV_BLACKBOXES=mrl_slice EQUIV_CLOCKS="clk reg_clk" \
	EQUIV_REMOVE_PORTS=scan_out EQUIV_CONSTANTS=scan_en=0 \
	TOOL_THREADS=$(TOOL_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	$(EQUIV_RUN) mrl $(TOP_EQUIV_NETLIST) $(TOP_SYNTH)/stages $(TOP_EQUIV_DIR) $(TOP_RTL)
