# ============================================================================
# handoff.mk  Hand-off views of the routed top
# ============================================================================

# Included after flow/flow.mk, flow/top.mk and the ECO's make files, whose
# build folders, corner libraries and view rules it uses.

# Release 1.4 is the top with ECO 1. HANDOFF_RELEASE=1.3 writes the views of
# the frozen top into a folder of their own. A speed grade is built from
# release 1.4's sources, so its views come from its own routed top, in its
# own build folder.
HANDOFF_RELEASE ?= 1.4
ifneq ($(GRADE),)
HANDOFF_DIR       = $(BUILD_DIR)/handoff
HANDOFF_FINAL_DIR = $(TOP_FINAL_DIR)
HANDOFF_ODB       = $(TOP_RESULTS)/6_final.odb
HANDOFF_LAYOUT    = top-gds
else ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF_DIR       = $(BUILD_DIR)/handoff_1.3
HANDOFF_FINAL_DIR = $(TOP_FINAL_DIR)
HANDOFF_ODB       = $(TOP_RESULTS)/6_final.odb
HANDOFF_LAYOUT    = top-gds
else ifeq ($(HANDOFF_RELEASE),1.4)
HANDOFF_DIR       = $(BUILD_DIR)/handoff
HANDOFF_FINAL_DIR = $(ECO1_FINAL)
HANDOFF_ODB       = $(ECO1_RESULTS)/6_final.odb
HANDOFF_LAYOUT    = top-gds eco1-gds
else
$(error HANDOFF_RELEASE is $(HANDOFF_RELEASE), not 1.3 or 1.4)
endif
HANDOFF_LOGS     = $(HANDOFF_DIR)/logs
HANDOFF_CONFIG   = signoff/mrl$(GRADE_SUFFIX).toml
HANDOFF_THREADS  = 2
HANDOFF_CORNERS  = slow typical fast
HANDOFF_LIBS     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mrl_$(corner).lib)

# Modes and their constraints, as the top's sign-off configuration names them
HANDOFF_MODE_SDC := $(shell python3 -c 'import sys, tomllib; \
  print(" ".join(m["name"] + "=" + ",".join(m["sdc"]) for m in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' \
  $(HANDOFF_CONFIG) 2>/dev/null)
HANDOFF_MODES    = $(foreach entry,$(HANDOFF_MODE_SDC),$(firstword $(subst =, ,$(entry))))
handoff_mode_sdc = $(subst $(comma), ,$(patsubst $(1)=%,%,$(filter $(1)=%,$(HANDOFF_MODE_SDC))))
comma           := ,
HANDOFF_SDCS     = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/mrl_$(mode).sdc)

HANDOFF_VIEWS    = $(HANDOFF_DIR)/mrl.gds $(HANDOFF_DIR)/mrl.v \
                   $(HANDOFF_DIR)/mrl.spef $(HANDOFF_DIR)/mrl_slice.spef \
                   $(HANDOFF_LIBS) $(HANDOFF_SDCS)

$(HANDOFF_VIEWS) $(HANDOFF_DIR)/slice.stamp: TOOL_THREADS = $(HANDOFF_THREADS)

# ----------------------------------------------------------------------------
# Slice behind the top
# ----------------------------------------------------------------------------

# The slice's netlist and parasitics are handed off beside the top's, so
# they must belong to the slice whose views and GDS the top was built with.
# The GDS carries no time stamp, so equal bytes mean the same layout.
$(HANDOFF_DIR)/slice.stamp: $(SLICE_FINAL_DEF) $(SLICE_FINAL_GDS) $(SLICE_VIEWS) $(HANDOFF_FINAL_DIR)/mrl.gds
	@mkdir -p $(HANDOFF_DIR)
	@for view in $(TOP_VIEW_FILES); do \
	   cmp -s $(SLICE_VIEW_DIR)/$$view $(TOP_VIEWS)/$$view \
	     || { echo "handoff: $(SLICE_VIEW_DIR)/$$view is not the view the top was built with; make top-place top-gds"; exit 1; }; \
	 done
	@cmp -s $(SLICE_FINAL_GDS) $(TOP_VIEWS)/mrl_slice.gds \
	  || { echo "handoff: $(SLICE_FINAL_GDS) is not the slice GDS merged into the top; make top-gds"; exit 1; }
	@touch $@

# ----------------------------------------------------------------------------
# Layout, netlist and parasitics
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/mrl.gds: $(HANDOFF_FINAL_DIR)/mrl.gds $(HANDOFF_DIR)/slice.stamp
	cp $< $@

# One file holds the top and the slice module that it instantiates
$(HANDOFF_DIR)/mrl.v: $(HANDOFF_FINAL_DIR)/mrl.def $(HANDOFF_DIR)/slice.stamp
	cat $(HANDOFF_FINAL_DIR)/mrl.v $(SLICE_FINAL_DIR)/mrl_slice.v > $@

# The flow's own extraction, which the Liberty views are written from. The
# kit's extraction rules hold one corner, which every timing corner reads.
$(HANDOFF_DIR)/mrl.spef: $(HANDOFF_FINAL_DIR)/mrl.def $(HANDOFF_DIR)/slice.stamp
	cp $(HANDOFF_FINAL_DIR)/mrl.spef $@

$(HANDOFF_DIR)/mrl_slice.spef: $(SLICE_FINAL_DEF) $(HANDOFF_DIR)/slice.stamp
	cp $(SLICE_FINAL_DIR)/mrl_slice.spef $@

# ----------------------------------------------------------------------------
# Timing views and constraints
# ----------------------------------------------------------------------------

# $(1) corner
handoff_view_env = VIEW_CORNER=$(1) VIEW_ODB=$(HANDOFF_ODB) VIEW_SPEF=$(HANDOFF_FINAL_DIR)/mrl.spef \
  VIEW_LIBS="$(call corner_cell_libs,$(VIEW_CORNER_$(1))) $(TOP_VIEWS)/mrl_slice_$(1).lib"

# Liberty, one corner a session, from the functional constraints without
# driving cells. The LEF comes with the slow view.
$(HANDOFF_DIR)/mrl_%.lib: $(HANDOFF_FINAL_DIR)/mrl.def $(HANDOFF_DIR)/slice.stamp $(TOP_SDC) $(TOP_FLOW_DIR)/views.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(call handoff_view_env,$*) VIEW_SDC=$(TOP_SDC) SDC_FOR_VIEWS=1 VIEW_LIB=$@ \
	VIEW_LEF=$(if $(filter slow,$*),$(HANDOFF_DIR)/mrl.lef) \
	  $(PNR_RUN) $(TOP_FLOW_DIR)/views.tcl > $(HANDOFF_LOGS)/$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/$*.log; exit 1)

# Constraints of each mode as sign-off reads them, driving cells included,
# with the port budgets' reference registers resolved at the slow corner
$(HANDOFF_DIR)/mrl_%.sdc: $(HANDOFF_FINAL_DIR)/mrl.def $(HANDOFF_DIR)/slice.stamp $(TOP_FLOW_DIR)/views.tcl \
                          $(HANDOFF_CONFIG) $(wildcard constraints/mrl_*.sdc)
	@mkdir -p $(HANDOFF_LOGS)
	@test -n "$(call handoff_mode_sdc,$*)" || { echo "handoff: no mode $* in $(HANDOFF_CONFIG)"; exit 1; }
	$(call handoff_view_env,slow) VIEW_SDC="$(call handoff_mode_sdc,$*)" VIEW_SDC_OUT=$@ \
	  $(PNR_RUN) $(TOP_FLOW_DIR)/views.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/sdc_$*.log; exit 1)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The levels are brought up to date first, each by its own targets and at
# its own pinned thread count. A level built as a prerequisite of a view
# would take the views' thread count and no longer repeat its layout.
# Release 1.4 hands off its speed grades after its own views.
ifeq ($(GRADE),)
ifeq ($(HANDOFF_RELEASE),1.4)
HANDOFF_GRADES ?= $(GRADES)
endif
endif

.PHONY: handoff handoff-views
handoff:
	$(MAKE) --no-print-directory slice-final slice-views $(HANDOFF_LAYOUT)
	$(MAKE) --no-print-directory handoff-views
	@for grade in $(HANDOFF_GRADES); do \
	   $(MAKE) --no-print-directory GRADE=$$grade HANDOFF_GRADES= handoff || exit 1; \
	 done

handoff-views: $(HANDOFF_VIEWS)
	@test -n "$(HANDOFF_MODES)" || { echo "handoff: no modes read from $(HANDOFF_CONFIG)"; exit 1; }
	@test -s $(HANDOFF_DIR)/mrl.lef || { echo "handoff: no LEF written"; exit 1; }
	@ls -l $(HANDOFF_DIR) | grep -v '^total'

# ----------------------------------------------------------------------------
# Pin map of the integration notes
# ----------------------------------------------------------------------------

# The table is committed beside its generator, so it is written into the
# source tree and its difference shows in review.
PORT_MAP = doc/port_map.rst

.PHONY: port-map
port-map: TOOL_THREADS = $(HANDOFF_THREADS)
port-map: $(HANDOFF_FINAL_DIR)/mrl.def scripts/port_map.tcl $(TOP_SDC)
	@mkdir -p $(HANDOFF_LOGS)
	MAP_DEF=$(HANDOFF_FINAL_DIR)/mrl.def MAP_LEFS="$(TOP_LEFS)" MAP_LIBS="$(TOP_LIBS)" MAP_SDC=$(TOP_SDC) MAP_RST=$(PORT_MAP) \
	  $(PNR_RUN) scripts/port_map.tcl > $(HANDOFF_LOGS)/port_map.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/port_map.log; exit 1)
	grep -h "^port_map:" $(HANDOFF_LOGS)/port_map.log
