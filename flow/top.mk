# ============================================================================
# top.mk  Floorplan and placement targets of the top level
# ============================================================================

# Included after tools/tools.mk and flow/flow.mk, whose kit, synthesis and
# tool variables it uses.

TOP_THREADS     = 4
TOP_FLOW_DIR    = flow/mrl
TOP_WORK        = $(abspath $(TOP_DIR))
TOP_RESULTS     = $(TOP_WORK)/results/asap7/mrl/base
SLICE_VIEW_DIR ?= $(SLICE_VIEWS_DIR)
TOP_VIEWS       = $(TOP_DIR)/views
SLICE_LEF       = $(TOP_VIEWS)/mrl_slice.lef
SLICE_LIB_SLOW  = $(TOP_VIEWS)/mrl_slice_slow.lib

TOP_FLOW        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(abspath $(TOP_FLOW_DIR)/config.mk) \
                    WORK_HOME=$(TOP_WORK) TOP_BUILD=$(TOP_WORK) \
                    SLICE_VIEW_DIR=$(abspath $(TOP_VIEWS)) \
                    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOP_THREADS)

TOP_TARGETS     = top-floorplan top-place top-bumps top-report top-picture
$(TOP_TARGETS) $(TOP_DIR)/outline.mk: TOOL_THREADS = $(TOP_THREADS)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The slice's views are copied, never built from here, so that a top run
# leaves the slice's results alone. The stamp is touched only when a view
# has changed, which then redoes the outline and the floorplan.
$(TOP_VIEWS)/stamp: FORCE
	@test -s $(SLICE_VIEW_DIR)/mrl_slice.lef && test -s $(SLICE_VIEW_DIR)/mrl_slice_slow.lib \
	  || (echo "top: no slice views in $(SLICE_VIEW_DIR), make slice-views first"; exit 1)
	@mkdir -p $(TOP_VIEWS)
	@for view in mrl_slice.lef mrl_slice_slow.lib; do \
	   if ! cmp -s $(SLICE_VIEW_DIR)/$$view $(TOP_VIEWS)/$$view; then \
	     cp $(SLICE_VIEW_DIR)/$$view $(TOP_VIEWS)/$$view; touch $@; \
	   fi; \
	 done; test -e $@ || touch $@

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

TOP_HOOKS       = $(addprefix $(TOP_FLOW_DIR)/,config.mk outline.tcl slices.tcl pins.tcl guides.tcl pdn.tcl)

# The flow tracks its own inputs only, so a changed hook or outline clears
# the floorplan and placement results.
$(TOP_DIR)/hooks.stamp: $(TOP_HOOKS) $(TOP_DIR)/outline.mk $(TOP_SDC) $(TOP_VIEWS)/stamp
	$(TOP_FLOW) clean_floorplan clean_place
	touch $@

.PHONY: top-floorplan top-place
top-floorplan: $(TOP_NETLIST) $(TOP_DIR)/hooks.stamp
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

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
