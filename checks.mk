# ============================================================================
# checks.mk  Project checks beside sign-off
# ============================================================================

# Included after tools/tools.mk and flow/flow.mk, whose kit, build and tool
# variables it uses. Every target fails when an input is missing.

CHECK_DIR        = $(BUILD_DIR)/checks
CHECK_THREADS    = 2
CHECK_TARGETS    = check-scan-slice check-scan-top check-x-control check-x-control-netlist \
                   check-slvt check-clock-slice check-clock check-flat-timing check-top-floorplan \
                   check-rc-fit check-stage-margins check-hold-gap check-clock-plan-slice check-clock-plan-top check-cases
$(CHECK_TARGETS): TOOL_THREADS = $(CHECK_THREADS)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

TOP_FINAL_DIR     ?= $(BUILD_DIR)/mrl/final
TOP_SIGNOFF_DIR   ?= $(BUILD_DIR)/signoff/mrl
CHECK_CELL_LEFS    = $(foreach vt,$(SYNTH_VTS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_TECH_LEF     = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
MACRO_MODELS       = model/fakeram_256x64.sv model/fakeram7_256x32.sv

# Sign-off names its corners SS and FF
CHECK_CORNER_slow  = SS
CHECK_CORNER_fast  = FF

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SCAN_SLICE_NETLIST ?= $(SLICE_FINAL_DIR)/mrl_slice.v
SCAN_TOP_NETLIST   ?= $(TOP_FINAL_DIR)/mrl.v

# $(1) top module, $(2) netlists, $(3) work folder
define scan_shift
	TOOL_THREADS=$(TOOL_THREADS) python3 -B scripts/scan_shift.py --top $(1) --netlist $(2) \
	  --lef $(CHECK_CELL_LEFS) $(MACRO_LEFS) --models $(MACRO_MODELS) \
	  --simulator $(SIM_RUN) --work $(3)
endef

.PHONY: check-scan-slice check-scan-top
check-scan-slice:
	$(call scan_shift,mrl_slice,$(SCAN_SLICE_NETLIST),$(CHECK_DIR)/scan_slice)

check-scan-top:
	$(call scan_shift,mrl,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),$(CHECK_DIR)/scan_top)

# ----------------------------------------------------------------------------
# Four-state run for unknown control outputs
# ----------------------------------------------------------------------------

# A grade runs on its own copy of the sources, the package among them
X_TOP_NETLIST   ?= $(TOP_FINAL_DIR)/mrl.v
X_SLICE_NETLIST ?= $(SLICE_FINAL_DIR)/mrl_slice.v
X_CONTROL_ARGS  ?=
X_RTL           ?= $(TOP_RTL)
X_PACKAGE        = $(filter $(RTL_PACKAGE) %/$(RTL_PACKAGE),$(X_RTL))

.PHONY: check-x-control check-x-control-netlist
check-x-control: $(X_RTL)
	TOOL_THREADS=$(TOOL_THREADS) python3 -B scripts/x_control.py --package $(X_PACKAGE) --rtl $(X_RTL) \
	  --models $(MACRO_MODELS) --simulator $(SIM_RUN) --work $(CHECK_DIR)/x_rtl $(X_CONTROL_ARGS)

check-x-control-netlist: $(X_PACKAGE)
	TOOL_THREADS=$(TOOL_THREADS) python3 -B scripts/x_control.py --package $(X_PACKAGE) \
	  --netlist $(X_TOP_NETLIST) $(X_SLICE_NETLIST) --models $(MACRO_MODELS) \
	  --simulator $(SIM_RUN) --work $(CHECK_DIR)/x_netlist $(X_CONTROL_ARGS)

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

SLVT_SLICE_DEF ?= $(SLICE_FINAL_DIR)/mrl_slice.def
SLVT_TOP_DEF   ?= $(TOP_FINAL_DIR)/mrl.def

.PHONY: check-slvt
check-slvt:
	python3 -B scripts/slvt_share.py --max-pct $(SLVT_MAX_PCT) \
	  --level mrl_slice:8:$(SLVT_SLICE_DEF) --level mrl:1:$(SLVT_TOP_DEF)

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------

# The slice alone is read routed when it is, else from its clock tree database
CLOCK_SLICE_DB ?= $(SLICE_BACK_RESULTS)/4_cts.odb
CLOCK_ENV       = CHECK_LIBS="$(call corner_cell_libs,SS) $(MACRO_LIBS)" \
                  CHECK_LEFS="$(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(MACRO_LEFS)"

.PHONY: check-clock-slice check-clock
check-clock-slice:
	@mkdir -p $(CHECK_DIR)
	@if [ -f $(SLICE_FINAL_DIR)/mrl_slice.v ]; then \
	   source="CHECK_SLICE_NETLIST=$(SLICE_FINAL_DIR)/mrl_slice.v CHECK_SLICE_SPEF=$(SLICE_FINAL_DIR)/mrl_slice.spef"; \
	 else \
	   source="CHECK_SLICE_DB=$(CLOCK_SLICE_DB)"; \
	 fi; \
	 env $(CLOCK_ENV) CHECK_LEVEL=mrl_slice CHECK_SDC=$(SLICE_SDC) \
	   CHECK_PARASITICS_TCL=flow/mrl_slice/parasitics.tcl PLATFORM_DIR=$(KIT_DIR) $$source \
	   CHECK_REPORT=$(CHECK_DIR)/clock_slice.rpt \
	   $(PNR_RUN) scripts/clock_insertion.tcl > $(CHECK_DIR)/clock_slice.log 2>&1; \
	 status=$$?; cat $(CHECK_DIR)/clock_slice.rpt; \
	 [ $$status -eq 0 ] || echo "log: $(CHECK_DIR)/clock_slice.log"; exit $$status

check-clock:
	@mkdir -p $(CHECK_DIR)
	@env $(CLOCK_ENV) CHECK_LEVEL=mrl CHECK_SDC=$(TOP_SDC) \
	   CHECK_TOP_NETLIST=$(TOP_SIGNOFF_DIR)/layout/final.v CHECK_TOP_SPEF=$(TOP_SIGNOFF_DIR)/parasitics/SS.spef \
	   CHECK_SLICE_NETLIST=$(SLICE_SIGNOFF_DIR)/layout/final.v CHECK_SLICE_SPEF=$(SLICE_SIGNOFF_DIR)/parasitics/SS.spef \
	   CHECK_REPORT=$(CHECK_DIR)/clock.rpt \
	   $(PNR_RUN) scripts/clock_insertion.tcl > $(CHECK_DIR)/clock.log 2>&1; \
	 status=$$?; cat $(CHECK_DIR)/clock.rpt; \
	 [ $$status -eq 0 ] || echo "log: $(CHECK_DIR)/clock.log"; exit $$status

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------

# FLAT_LEVEL=mrl_slice times the slice alone with the same script. A
# grade's suffix needs the braces, or the shell reads it into the name mode.
FLAT_LEVEL ?= mrl
FLAT_DIR    = $(CHECK_DIR)/flat_$(FLAT_LEVEL)
FLAT_SDC    = constraints/$(FLAT_LEVEL)_$(if $(GRADE_SUFFIX),$${mode}$(GRADE_SUFFIX),$$mode).sdc

.PHONY: check-flat-timing
check-flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	 for mode in func shift; do \
	   for corner in slow fast; do \
	     case $$corner in slow) spef=$(CHECK_CORNER_slow); libs="$(call corner_cell_libs,$(CHECK_CORNER_slow))";; \
	                      fast) spef=$(CHECK_CORNER_fast); libs="$(call corner_cell_libs,$(CHECK_CORNER_fast))";; esac; \
	     run=$(FLAT_DIR)/$${mode}_$$corner; \
	     env CHECK_LEVEL=$(FLAT_LEVEL) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	       CHECK_SDC=$(FLAT_SDC) CHECK_LIBS="$$libs $(MACRO_LIBS)" \
	       CHECK_LEFS="$(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(MACRO_LEFS)" \
	       CHECK_TOP_NETLIST=$(TOP_SIGNOFF_DIR)/layout/final.v \
	       CHECK_TOP_SPEF=$(TOP_SIGNOFF_DIR)/parasitics/$$spef.spef \
	       CHECK_SLICE_NETLIST=$(SLICE_SIGNOFF_DIR)/layout/final.v \
	       CHECK_SLICE_SPEF=$(SLICE_SIGNOFF_DIR)/parasitics/$$spef.spef \
	       CHECK_REPORT=$$run.rpt $(PNR_RUN) scripts/flat_timing.tcl > $$run.log 2>&1 \
	       || { status=1; echo "log: $$run.log"; }; \
	     cat $$run.rpt; \
	   done; \
	 done; \
	 exit $$status

# ----------------------------------------------------------------------------
# Top outline, channels and pin edges
# ----------------------------------------------------------------------------

# TOP_FLOORPLAN_ARGS adds the reference layout that a grade must match
TOP_FLOORPLAN_DEF ?= $(TOP_FINAL_DIR)/mrl.def
TOP_SLICE_LEF     ?= $(SLICE_VIEWS_DIR)/mrl_slice.lef

.PHONY: check-top-floorplan
check-top-floorplan:
	python3 -B scripts/check_top_floorplan.py --def $(TOP_FLOORPLAN_DEF) --lef $(strip $(TOP_SLICE_LEF) $(TOP_FLOORPLAN_ARGS))

# ----------------------------------------------------------------------------
# Wire R and C per layer against extraction
# ----------------------------------------------------------------------------

# Each level has its own file, fitted to its own extraction: the slice
# routes M2 to M6, the top M2 to M7. rc-fit writes both into the source
# tree, so that their difference shows in review. RC_LENGTHS names the
# lengths that capacitance is fitted on (routed or global_route), and
# RC_FIT_BAND the band of the trimmed refit (0 for plain least squares).
# A level's method "share" then moves each layer's capacitance to the value
# that brings the most nets within 10%.
RC_LENGTHS      ?= global_route
RC_FIT_BAND     ?= 0.15
RC_SLICE_METHOD ?= least_squares
RC_TOP_METHOD   ?= least_squares
RC_SLICE_FILE   ?= flow/mrl_slice/layer_rc.tcl
RC_TOP_FILE     ?= flow/mrl/layer_rc.tcl
RC_DIR          ?= $(CHECK_DIR)/rc_fit
RC_SLICE_DB     ?= $(SLICE_BACK_RESULTS)/6_final.odb
RC_TOP_DB       ?= $(TOP_RESULTS)/6_final.odb
RC_SLICE_SPEF   ?= $(SLICE_SIGNOFF_DIR)/parasitics/SS.spef
RC_TOP_SPEF     ?= $(TOP_SIGNOFF_DIR)/parasitics/SS.spef
RC_SLICE_LIBS   = $(call corner_cell_libs,SS) $(MACRO_LIBS)
RC_TOP_LIBS     = $(call corner_cell_libs,SS) $(SLICE_LIB_SLOW)

# $(1) level, $(2) database, $(3) extraction, $(4) wire settings, $(5) Liberty files, $(6) more
define rc_fit
	env PLATFORM_DIR=$(KIT_DIR) RC_DB=$(2) RC_SPEF=$(3) RC_BASE=$(4) RC_LIBS="$(5)" \
	  RC_LENGTHS=$(RC_LENGTHS) RC_FIT_BAND=$(RC_FIT_BAND) CHECK_REPORT=$(RC_DIR)/$(1).rpt $(6) \
	  $(PNR_RUN) scripts/rc_fit.tcl > $(RC_DIR)/$(1).log 2>&1
endef

# Both levels together, from the counts in their reports
define rc_fit_overall
	awk '/^rc fit: .*, capacitance within/ { label = $$3 " " $$4; sub(",", "", label); \
	       within[label] += $$11; nets[label] += $$13; seen[FILENAME] = 1 } \
	     END { if (length(seen) < 2) { print "rc fit: both levels: not judged, since a level did not run"; exit } \
	       for (label in nets) printf "rc fit: both levels, %s, %d of %d nets within 10%% (%.1f%%)\n", \
	       label, within[label], nets[label], 100 * within[label] / nets[label] }' \
	  $(RC_DIR)/mrl_slice.rpt $(RC_DIR)/mrl.rpt | sort
endef

.PHONY: rc-fit check-rc-fit
rc-fit: TOOL_THREADS = $(CHECK_THREADS)
rc-fit:
	@test -z "$(GRADE)" || { echo "rc-fit: the fitted files serve every grade, so fit them without GRADE"; exit 1; }
	@mkdir -p $(RC_DIR)
	@$(call rc_fit,mrl_slice,$(RC_SLICE_DB),$(RC_SLICE_SPEF),flow/mrl_slice/parasitics.tcl,$(RC_SLICE_LIBS),RC_FIT_OUT=$(RC_SLICE_FILE) RC_FIT_METHOD=$(RC_SLICE_METHOD)); \
	 cat $(RC_DIR)/mrl_slice.rpt; grep -q "^rc fit: wrote" $(RC_DIR)/mrl_slice.rpt
	@$(call rc_fit,mrl,$(RC_TOP_DB),$(RC_TOP_SPEF),flow/mrl/parasitics.tcl,$(RC_TOP_LIBS),RC_FIT_OUT=$(RC_TOP_FILE) RC_FIT_METHOD=$(RC_TOP_METHOD)); \
	 cat $(RC_DIR)/mrl.rpt; grep -q "^rc fit: wrote" $(RC_DIR)/mrl.rpt

check-rc-fit:
	@mkdir -p $(RC_DIR)
	@status=0; \
	 $(call rc_fit,mrl_slice,$(RC_SLICE_DB),$(RC_SLICE_SPEF),flow/mrl_slice/parasitics.tcl,$(RC_SLICE_LIBS),RC_FILE=$(RC_SLICE_FILE) RC_FIT_METHOD=$(RC_SLICE_METHOD)) \
	   || { status=1; echo "log: $(RC_DIR)/mrl_slice.log"; }; \
	 cat $(RC_DIR)/mrl_slice.rpt; \
	 $(call rc_fit,mrl,$(RC_TOP_DB),$(RC_TOP_SPEF),flow/mrl/parasitics.tcl,$(RC_TOP_LIBS),RC_FILE=$(RC_TOP_FILE) RC_FIT_METHOD=$(RC_TOP_METHOD)) \
	   || { status=1; echo "log: $(RC_DIR)/mrl.log"; }; \
	 cat $(RC_DIR)/mrl.rpt; \
	 $(rc_fit_overall); \
	 exit $$status

# ----------------------------------------------------------------------------
# Causes of the wire RC fit error
# ----------------------------------------------------------------------------

# The router writes each level's nets and wire shapes, and the table splits
# each net's estimate error into its causes. Same inputs as check-rc-fit.
CAUSES_DIR   = $(CHECK_DIR)/rc_causes

# $(1) level, $(2) database, $(3) extraction, $(4) wire settings, $(5) Liberty files
define rc_causes
	env PLATFORM_DIR=$(KIT_DIR) RC_DB=$(2) RC_SPEF=$(3) RC_BASE=$(4) RC_LIBS="$(5)" \
	  RC_NETS=$(CAUSES_DIR)/$(1)_nets.tsv RC_SHAPES=$(CAUSES_DIR)/$(1)_shapes.tsv \
	  CHECK_REPORT=$(CAUSES_DIR)/$(1)_data.rpt $(PNR_RUN) scripts/rc_causes.tcl > $(CAUSES_DIR)/$(1).log 2>&1
endef

.PHONY: report-rc-causes
report-rc-causes: TOOL_THREADS = $(CHECK_THREADS)
report-rc-causes:
	@mkdir -p $(CAUSES_DIR)
	@rm -f $(CAUSES_DIR)/*.tsv $(CHECK_DIR)/rc_causes.rpt
	@status=0; \
	 $(call rc_causes,mrl_slice,$(RC_SLICE_DB),$(RC_SLICE_SPEF),flow/mrl_slice/parasitics.tcl,$(RC_SLICE_LIBS)) \
	   || { status=1; echo "log: $(CAUSES_DIR)/mrl_slice.log"; }; \
	 cat $(CAUSES_DIR)/mrl_slice_data.rpt; \
	 $(call rc_causes,mrl,$(RC_TOP_DB),$(RC_TOP_SPEF),flow/mrl/parasitics.tcl,$(RC_TOP_LIBS)) \
	   || { status=1; echo "log: $(CAUSES_DIR)/mrl.log"; }; \
	 cat $(CAUSES_DIR)/mrl_data.rpt; \
	 [ $$status -eq 0 ] || exit 1; \
	 python3 -B scripts/rc_causes.py --level mrl_slice:$(CAUSES_DIR)/mrl_slice_nets.tsv:$(CAUSES_DIR)/mrl_slice_shapes.tsv \
	   --level mrl:$(CAUSES_DIR)/mrl_nets.tsv:$(CAUSES_DIR)/mrl_shapes.tsv --report $(CHECK_DIR)/rc_causes.rpt

# ----------------------------------------------------------------------------
# Placement wire value from the global route
# ----------------------------------------------------------------------------

# Sums the global route's R and C of a level's long nets over their
# placement length and writes the set_wire_rc line that would match them.
# The file stays in the build folder, because placement on this value
# failed sign-off (run record of the placement wires).
# PLACEMENT_RC_LEVEL=mrl_slice reads the slice's own build.
PLACEMENT_RC_LEVEL  ?= mrl
PLACEMENT_RC_FILE   ?= $(RC_DIR)/placement_rc_$(PLACEMENT_RC_LEVEL).tcl
PLACEMENT_RC_DB_mrl        = $(TOP_RESULTS)/5_1_grt.odb
PLACEMENT_RC_DB_mrl_slice  = $(SLICE_BACK_RESULTS)/5_1_grt.odb
PLACEMENT_RC_DB     ?= $(PLACEMENT_RC_DB_$(PLACEMENT_RC_LEVEL))
PLACEMENT_RC_LIBS_mrl       = $(RC_TOP_LIBS)
PLACEMENT_RC_LIBS_mrl_slice = $(RC_SLICE_LIBS)
PLACEMENT_RC_LAYERS_mrl       = M2 M3 M4 M5 M6 M7
PLACEMENT_RC_LAYERS_mrl_slice = M2 M3 M4 M5 M6

.PHONY: placement-rc
placement-rc: TOOL_THREADS = $(CHECK_THREADS)
placement-rc:
	@mkdir -p $(RC_DIR)
	@env PLATFORM_DIR=$(KIT_DIR) PLACEMENT_RC_DB=$(PLACEMENT_RC_DB) \
	   PLACEMENT_RC_BASE=flow/$(PLACEMENT_RC_LEVEL)/parasitics.tcl \
	   PLACEMENT_RC_LAYERS="$(PLACEMENT_RC_LAYERS_$(PLACEMENT_RC_LEVEL))" \
	   PLACEMENT_RC_LIBS="$(PLACEMENT_RC_LIBS_$(PLACEMENT_RC_LEVEL))" PLACEMENT_RC_OUT=$(PLACEMENT_RC_FILE) \
	   CHECK_REPORT=$(RC_DIR)/placement_$(PLACEMENT_RC_LEVEL).rpt \
	   $(PNR_RUN) scripts/placement_rc.tcl > $(RC_DIR)/placement_$(PLACEMENT_RC_LEVEL).log 2>&1; \
	 status=$$?; cat $(RC_DIR)/placement_$(PLACEMENT_RC_LEVEL).rpt; \
	 [ $$status -eq 0 ] || echo "log: $(RC_DIR)/placement_$(PLACEMENT_RC_LEVEL).log"; exit $$status

# ----------------------------------------------------------------------------
# Setup slack of each flow stage against sign-off
# ----------------------------------------------------------------------------

# Each stage is timed at the slow corner as the flow estimates it there:
# placement wires up to the clock tree, the global route after it, and the
# flow's own extraction once routed. Sign-off's slacks are read from its
# timing folder once its whole run has finished.
STAGE_DIR    = $(CHECK_DIR)/stage_margins
STAGE_NAMES  = 3_place 4_cts 5_1_grt 6_final

# A stage database written after the next one, or a layout written after
# sign-off read it, belongs to another build, and the level is not compared.
# $(1) results folder, $(2) sign-off folder
define stage_order
	order=""; previous=""; \
	 for stage in $(STAGE_NAMES); do \
	   if [ -n "$$previous" ] && [ $(1)/$$previous.odb -nt $(1)/$$stage.odb ]; then \
	     order="$$previous.odb is newer than $$stage.odb"; \
	   fi; \
	   previous=$$stage; \
	 done; \
	 if [ -z "$$order" ] && [ $(1)/6_final.odb -nt $(2)/report.json ]; then \
	   order="6_final.odb is newer than the sign-off run"; \
	 fi
endef

# $(1) level, $(2) results folder, $(3) sign-off folder, $(4) wire settings, $(5) Liberty files
define stage_margins
	$(call stage_order,$(2),$(3)); \
	 if [ ! -f $(3)/report.json ]; then \
	   echo "stage margins: $(1): cannot run: sign-off of $(1) has not finished ($(3)/report.json)"; status=1; \
	 elif [ -n "$$order" ]; then \
	   echo "stage margins: $(1): cannot run: $$order in $(2), so they are not one build"; status=1; \
	 else \
	   for stage in $(STAGE_NAMES); do \
	     case $$stage in 3_place|4_cts) parasitics=placement;; 5_1_grt) parasitics=global_route;; \
	                     *) parasitics=$(2)/$$stage.spef;; esac; \
	     run=$(STAGE_DIR)/$(1)_$$stage; \
	     env PLATFORM_DIR=$(KIT_DIR) STAGE_NAME=$$stage STAGE_DB=$(2)/$$stage.odb STAGE_SDC=$(2)/$$stage.sdc \
	       STAGE_PARASITICS=$$parasitics STAGE_WIRE_RC=$(4) CHECK_LIBS="$(5)" \
	       STAGE_REFERENCE=$(3)/timing/func/SS/sta.tsv CHECK_REPORT=$$run.rpt \
	       $(PNR_RUN) scripts/stage_margins.tcl > $$run.log 2>&1 || { status=1; echo "log: $$run.log"; }; \
	     rows="$$rows$$(grep -h "^stage margins: " $$run.rpt | tail -1 | sed 's/^stage margins: /$(1) /')\n"; \
	   done; \
	 fi
endef

.PHONY: check-stage-margins
check-stage-margins:
	@mkdir -p $(STAGE_DIR)
	@status=0; rows=""; \
	 $(call stage_margins,mrl_slice,$(SLICE_BACK_RESULTS),$(SLICE_SIGNOFF_DIR),flow/mrl_slice/parasitics.tcl,$(call corner_cell_libs,SS) $(MACRO_LIBS)); \
	 if [ -f $(TOP_RESULTS)/3_place.odb ]; then \
	   $(call stage_margins,mrl,$(TOP_RESULTS),$(TOP_SIGNOFF_DIR),flow/mrl/parasitics.tcl,$(call corner_cell_libs,SS) $(SLICE_LIB_SLOW)); \
	 else \
	   echo "stage margins: mrl: cannot run: no top databases in $(TOP_RESULTS)"; status=1; \
	 fi; \
	 printf "%-9s %-8s %9s %12s %9s %9s  %s\n" level stage endpoints "optimism ps" "over" "limit ps" verdict; \
	 printf "$$rows"; \
	 exit $$status

# ----------------------------------------------------------------------------
# Routed hold of the top against sign-off
# ----------------------------------------------------------------------------

# The flow's extracted top is timed at the fast corner as sign-off times it,
# and the gap on the worst 100 hold endpoints of either side must stay under
# the hold margin of the routed repair.
GAP_DIR        = $(CHECK_DIR)/hold_gap
GAP_RESULTS   ?= $(TOP_RESULTS)
GAP_SPEF      ?= $(GAP_RESULTS)/6_final.spef
GAP_MARGIN_PS  = $(shell sed -n 's/^export TOP_ECO_HOLD_MARGIN *= *\([0-9.]*\).*/\1/p' flow/mrl/config.mk)
GAP_LIBS       = $(call corner_cell_libs,FF) $(MACRO_LIBS) $(TOP_VIEWS)/mrl_slice_fast.lib

.PHONY: check-hold-gap
check-hold-gap: TOOL_THREADS = $(CHECK_THREADS)
check-hold-gap:
	@mkdir -p $(GAP_DIR)
	@if [ ! -f $(TOP_SIGNOFF_DIR)/report.json ]; then \
	   echo "hold gap: cannot run: sign-off of mrl has not finished ($(TOP_SIGNOFF_DIR)/report.json)"; exit 1; \
	 elif [ $(GAP_RESULTS)/6_final.odb -nt $(TOP_SIGNOFF_DIR)/report.json ]; then \
	   echo "hold gap: cannot run: 6_final.odb is newer than the sign-off run"; exit 1; \
	 fi; \
	 env GAP_DB=$(GAP_RESULTS)/6_final.odb GAP_SPEF=$(GAP_SPEF) GAP_SDC=$(TOP_SDC) \
	   GAP_MARGIN=$(GAP_MARGIN_PS) GAP_REFERENCE=$(TOP_SIGNOFF_DIR)/timing/func/FF/sta.tsv \
	   CHECK_LIBS="$(GAP_LIBS)" CHECK_REPORT=$(GAP_DIR)/hold_gap.rpt \
	   $(PNR_RUN) scripts/hold_gap.tcl > $(GAP_DIR)/hold_gap.log 2>&1; status=$$?; \
	 cat $(GAP_DIR)/hold_gap.rpt; exit $$status

# ----------------------------------------------------------------------------
# Hold buffers of the top
# ----------------------------------------------------------------------------

# The cells of every stage are listed first, so that each hold buffer is
# known by the stage that added it and each repair buffer by its net. The
# routed top is then timed on its extraction at the fast corner, the two
# stages that repaired hold on estimates are timed again as their repair saw
# them, and the routed top once more at the slow corner.
HOLD_DIR        = $(CHECK_DIR)/hold_buffers
HOLD_RESULTS   ?= $(TOP_RESULTS)
HOLD_VIEWS     ?= $(TOP_VIEWS)
HOLD_STAGES     = 1_synth 3_place 4_cts 5_1_grt 5_2_route 6_final
HOLD_PORTS     ?= rsp_ready[0]
HOLD_MARGIN_PS  = $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *\(-\{0,1\}[0-9.]*\).*/\1/p' flow/mrl/config.mk)
HOLD_LIBS_fast  = $(call corner_cell_libs,FF) $(MACRO_LIBS) $(HOLD_VIEWS)/mrl_slice_fast.lib
HOLD_LIBS_slow  = $(call corner_cell_libs,SS) $(MACRO_LIBS) $(HOLD_VIEWS)/mrl_slice_slow.lib
# name:database:parasitics:corner
HOLD_RUNS       = routed_fast:6_final:$(HOLD_RESULTS)/6_final.spef:fast \
                  global_route_fast:5_1_grt:global_route:fast \
                  tree_fast:4_cts:placement:fast \
                  routed_slow:6_final:$(HOLD_RESULTS)/6_final.spef:slow

.PHONY: report-hold-buffers
report-hold-buffers: TOOL_THREADS = $(CHECK_THREADS)
report-hold-buffers:
	@mkdir -p $(HOLD_DIR)
	@rm -f $(HOLD_DIR)/*.rpt $(HOLD_DIR)/*.cells
	@status=0; previous=""; cells=""; reports=""; \
	 for stage in $(HOLD_STAGES); do \
	   env REPAIR_STAGE=$$stage REPAIR_DB=$(HOLD_RESULTS)/$$stage.odb REPAIR_BEFORE=$$previous \
	     REPAIR_NAMES=$(HOLD_DIR)/$$stage.cells CHECK_REPORT=$(HOLD_DIR)/cells_$$stage.rpt \
	     $(PNR_RUN) scripts/repair_cells.tcl > $(HOLD_DIR)/cells_$$stage.log 2>&1 \
	     || { status=1; echo "log: $(HOLD_DIR)/cells_$$stage.log"; }; \
	   reports="$$reports $(HOLD_DIR)/cells_$$stage.rpt"; \
	   [ $$status -eq 0 ] || break; \
	   previous=$(HOLD_DIR)/$$stage.cells; \
	   case $$stage in 4_cts|5_1_grt|5_2_route) cells="$$cells $$stage:$$previous";; esac; \
	 done; \
	 if [ $$status -eq 0 ]; then \
	   for run in $(HOLD_RUNS); do \
	     IFS=: read name stage parasitics corner <<< "$$run"; \
	     case $$corner in fast) libs="$(HOLD_LIBS_fast)";; slow) libs="$(HOLD_LIBS_slow)";; esac; \
	     env HOLD_DB=$(HOLD_RESULTS)/$$stage.odb HOLD_PARASITICS=$$parasitics HOLD_CORNER=$$corner \
	       HOLD_WIRE_RC=flow/mrl/parasitics.tcl PLATFORM_DIR=$(KIT_DIR) CHECK_SDC=$(TOP_SDC) \
	       CHECK_LIBS="$$libs" HOLD_STAGE_CELLS="$$cells" HOLD_PORTS="$(HOLD_PORTS)" \
	       HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) HOLD_DETAIL=$(HOLD_DIR)/paths_$$name.tsv \
	       CHECK_REPORT=$(HOLD_DIR)/paths_$$name.rpt \
	       $(PNR_RUN) scripts/hold_buffers.tcl > $(HOLD_DIR)/paths_$$name.log 2>&1 \
	       || { status=1; echo "log: $(HOLD_DIR)/paths_$$name.log"; }; \
	     reports="$$reports $(HOLD_DIR)/paths_$$name.rpt"; \
	   done; \
	 fi; \
	 cat $$reports > $(CHECK_DIR)/hold_buffers.rpt 2>/dev/null; \
	 grep -h "^\(repair cells\|hold buffers\): \|^\(REPAIR CELLS\|HOLD BUFFERS\) " $(CHECK_DIR)/hold_buffers.rpt; \
	 echo "report: $(CHECK_DIR)/hold_buffers.rpt"; \
	 exit $$status

# ----------------------------------------------------------------------------
# Causes of the stage margins
# ----------------------------------------------------------------------------

# The endpoints over the margin at every stage are listed first, sign-off's
# worst path of each is timed again on its layout, and each stage then times
# the same path and splits the optimism into clock, changed cells and wire.
# The cell lists name the stage that added each cell.
CAUSE_DIR          = $(CHECK_DIR)/margin_causes
CAUSE_CELL_STAGES  = 3_place 4_cts 5_1_grt 5_2_route 6_final
CAUSE_SDC_mrl        = $(TOP_SDC)
CAUSE_SDC_mrl_slice  = $(SLICE_SDC)

# Sign-off's layout database is written by the open timer that sign-off
# runs, which the router cannot read, and that timer also places the port
# budgets on another reference register. Its paths are timed again by it.
SIGNOFF_TIMER_RUN    = openroad -no_init -threads $(TOOL_THREADS) -exit

# $(1) level, $(2) results folder, $(3) sign-off folder, $(4) wire settings, $(5) Liberty files
define margin_causes
	$(call stage_order,$(2),$(3)); \
	 if [ ! -f $(3)/report.json ]; then \
	   echo "margin causes: $(1): cannot run: sign-off of $(1) has not finished ($(3)/report.json)"; status=1; \
	 elif [ -n "$$order" ]; then \
	   echo "margin causes: $(1): cannot run: $$order in $(2), so they are not one build"; status=1; \
	 else \
	   previous=""; cells=""; \
	   for stage in $(CAUSE_CELL_STAGES); do \
	     [ $$status -eq 0 ] || break; \
	     env REPAIR_STAGE=$$stage REPAIR_DB=$(2)/$$stage.odb REPAIR_BEFORE=$$previous \
	       REPAIR_NAMES=$(CAUSE_DIR)/$(1)_$$stage.cells CHECK_REPORT=$(CAUSE_DIR)/$(1)_cells_$$stage.rpt \
	       $(PNR_RUN) scripts/repair_cells.tcl > $(CAUSE_DIR)/$(1)_cells_$$stage.log 2>&1 \
	       || { status=1; echo "log: $(CAUSE_DIR)/$(1)_cells_$$stage.log"; }; \
	     previous=$(CAUSE_DIR)/$(1)_$$stage.cells; cells="$$cells $$stage:$$previous"; \
	   done; \
	   for step in list classify; do \
	     [ $$status -eq 0 ] || break; \
	     for stage in $(STAGE_NAMES); do \
	       case $$stage in 3_place|4_cts) parasitics=placement;; 5_1_grt) parasitics=global_route;; \
	                       *) parasitics=$(2)/$$stage.spef;; esac; \
	       run=$(CAUSE_DIR)/$(1)_$${step}_$$stage; \
	       env PLATFORM_DIR=$(KIT_DIR) MARGIN_STEP=$$step STAGE_NAME=$$stage STAGE_DB=$(2)/$$stage.odb \
	         STAGE_SDC=$(2)/$$stage.sdc STAGE_PARASITICS=$$parasitics STAGE_WIRE_RC=$(4) CHECK_LIBS="$(5)" \
	         MARGIN_REFERENCE=$(3)/timing/func/SS/sta.tsv MARGIN_ENDPOINTS=$(CAUSE_DIR)/$(1)_$$stage.endpoints \
	         MARGIN_PATHS=$(CAUSE_DIR)/$(1)_signoff.paths MARGIN_SUMMARY=$(CAUSE_DIR)/$(1)_$$stage.summary \
	         CHECK_REPORT=$$run.rpt $(PNR_RUN) scripts/margin_causes.tcl > $$run.log 2>&1 \
	         || { status=1; echo "log: $$run.log"; }; \
	     done; \
	     if [ $$step = list ] && [ $$status -eq 0 ]; then \
	       cat $(foreach stage,$(STAGE_NAMES),$(CAUSE_DIR)/$(1)_$(stage).endpoints) > $(CAUSE_DIR)/$(1).endpoints; \
	       env MARGIN_STEP=signoff MARGIN_DB=$(3)/layout/final.odb MARGIN_SPEF=$(3)/parasitics/SS.spef \
	         MARGIN_SDC=$(CAUSE_SDC_$(1)) CHECK_LIBS="$(5)" MARGIN_REFERENCE=$(3)/timing/func/SS/sta.tsv \
	         MARGIN_ENDPOINTS=$(CAUSE_DIR)/$(1).endpoints MARGIN_PATHS=$(CAUSE_DIR)/$(1)_signoff.paths \
	         MARGIN_CELLS="$$cells" CHECK_REPORT=$(CAUSE_DIR)/$(1)_signoff.rpt \
	         $(SIGNOFF_TIMER_RUN) scripts/margin_causes.tcl > $(CAUSE_DIR)/$(1)_signoff.log 2>&1 \
	         || { status=1; echo "log: $(CAUSE_DIR)/$(1)_signoff.log"; }; \
	     fi; \
	   done; \
	   env MARGIN_STEP=table MARGIN_LEVEL=$(1) \
	     MARGIN_SUMMARIES="$(foreach stage,$(STAGE_NAMES),$(CAUSE_DIR)/$(1)_$(stage).summary)" \
	     CHECK_REPORT=$(CAUSE_DIR)/$(1)_table.rpt $(PNR_RUN) scripts/margin_causes.tcl \
	     > $(CAUSE_DIR)/$(1)_table.log 2>&1 || { status=1; echo "log: $(CAUSE_DIR)/$(1)_table.log"; }; \
	   reports="$$reports $(CAUSE_DIR)/$(1)_table.rpt $(CAUSE_DIR)/$(1)_signoff.rpt \
	     $(foreach stage,$(STAGE_NAMES),$(CAUSE_DIR)/$(1)_classify_$(stage).rpt)"; \
	 fi
endef

.PHONY: report-margin-causes
report-margin-causes: TOOL_THREADS = $(CHECK_THREADS)
report-margin-causes:
	@mkdir -p $(CAUSE_DIR)
	@rm -f $(CAUSE_DIR)/*.rpt $(CAUSE_DIR)/*.summary $(CAUSE_DIR)/*.paths $(CAUSE_DIR)/*.endpoints
	@status=0; reports=""; \
	 $(call margin_causes,mrl_slice,$(SLICE_BACK_RESULTS),$(SLICE_SIGNOFF_DIR),flow/mrl_slice/parasitics.tcl,$(call corner_cell_libs,SS) $(MACRO_LIBS)); \
	 if [ -f $(TOP_RESULTS)/3_place.odb ]; then \
	   $(call margin_causes,mrl,$(TOP_RESULTS),$(TOP_SIGNOFF_DIR),flow/mrl/parasitics.tcl,$(call corner_cell_libs,SS) $(SLICE_LIB_SLOW)); \
	 else \
	   echo "margin causes: mrl: cannot run: no top databases in $(TOP_RESULTS)"; status=1; \
	 fi; \
	 cat $$reports > $(CHECK_DIR)/margin_causes.rpt 2>/dev/null; \
	 cat $(CAUSE_DIR)/*_table.rpt 2>/dev/null | grep -v "^MARGIN CAUSES"; \
	 grep -h "^margin causes: .*\(cannot run\|not classified\|deviation\)" $(CHECK_DIR)/margin_causes.rpt $(CAUSE_DIR)/*.rpt 2>/dev/null | sort -u | head -20; \
	 echo "report: $(CHECK_DIR)/margin_causes.rpt"; \
	 exit $$status

# ----------------------------------------------------------------------------
# Nets of the wire-estimate margins
# ----------------------------------------------------------------------------

# Every endpoint that report-margin-causes classes as a wire estimate at the
# tree or the global route has the nets of sign-off's path timed again as
# that stage timed them, with the length behind each estimate, and set
# against the routed wires and sign-off's extraction. The adjacent-track
# occupancy is measured on the shapes that report-rc-causes writes, and a
# level with no such endpoint needs neither.
WIRE_DIR     = $(CHECK_DIR)/wire_causes
WIRE_STAGES  = 4_cts 5_1_grt

# $(1) level, $(2) results folder, $(3) sign-off folder, $(4) wire settings, $(5) Liberty files
define wire_causes
	tables=""; \
	 for stage in $(WIRE_STAGES); do \
	   case $$stage in 4_cts) parasitics=placement;; *) parasitics=global_route;; esac; \
	   run=$(WIRE_DIR)/$(1)_$$stage; \
	   env PLATFORM_DIR=$(KIT_DIR) WIRE_STEP=stage STAGE_NAME=$$stage STAGE_DB=$(2)/$$stage.odb \
	     STAGE_SDC=$(2)/$$stage.sdc STAGE_PARASITICS=$$parasitics STAGE_WIRE_RC=$(4) CHECK_LIBS="$(5)" \
	     WIRE_CLASSES=$(CAUSE_DIR)/$(1)_classify_$$stage.rpt WIRE_PATHS=$(CAUSE_DIR)/$(1)_signoff.paths \
	     WIRE_EARLIER="$$tables" WIRE_OUT=$$run.tsv CHECK_REPORT=$$run.rpt \
	     $(PNR_RUN) scripts/wire_causes.tcl > $$run.log 2>&1 || { status=1; echo "log: $$run.log"; }; \
	   tables="$$tables $$run.tsv"; \
	 done; \
	 level="$(1):$$(echo $$tables | tr ' ' ,)"; \
	 if [ $$status -eq 0 ] && grep -q "^net" $$tables; then \
	   env WIRE_STEP=routed WIRE_DB=$(2)/6_final.odb WIRE_SPEF=$(3)/parasitics/SS.spef CHECK_LIBS="$(5)" \
	     WIRE_STAGES="$$tables" WIRE_OUT=$(WIRE_DIR)/$(1)_routed.tsv CHECK_REPORT=$(WIRE_DIR)/$(1)_routed.rpt \
	     $(PNR_RUN) scripts/wire_causes.tcl > $(WIRE_DIR)/$(1)_routed.log 2>&1 \
	     || { status=1; echo "log: $(WIRE_DIR)/$(1)_routed.log"; }; \
	   $(call rc_causes,$(1),$(2)/6_final.odb,$(3)/parasitics/SS.spef,$(4),$(5)) \
	     || { status=1; echo "log: $(CAUSES_DIR)/$(1).log"; }; \
	   level="$$level:$(WIRE_DIR)/$(1)_routed.tsv:$(CAUSES_DIR)/$(1)_nets.tsv:$(CAUSES_DIR)/$(1)_shapes.tsv"; \
	 fi; \
	 levels="$$levels --level $$level"
endef

.PHONY: report-wire-causes
report-wire-causes: TOOL_THREADS = $(CHECK_THREADS)
report-wire-causes: report-margin-causes
	@mkdir -p $(WIRE_DIR) $(CAUSES_DIR)
	@rm -f $(WIRE_DIR)/*.tsv $(WIRE_DIR)/*.rpt $(CHECK_DIR)/wire_causes.rpt
	@status=0; levels=""; \
	 $(call wire_causes,mrl_slice,$(SLICE_BACK_RESULTS),$(SLICE_SIGNOFF_DIR),flow/mrl_slice/parasitics.tcl,$(call corner_cell_libs,SS) $(MACRO_LIBS)); \
	 $(call wire_causes,mrl,$(TOP_RESULTS),$(TOP_SIGNOFF_DIR),flow/mrl/parasitics.tcl,$(call corner_cell_libs,SS) $(SLICE_LIB_SLOW)); \
	 grep -h "^wire causes: " $(WIRE_DIR)/*.rpt; \
	 [ $$status -eq 0 ] || exit 1; \
	 python3 -B scripts/wire_causes.py $$levels --report $(CHECK_DIR)/wire_causes.rpt

# ----------------------------------------------------------------------------
# Planned clock latencies of the slice
# ----------------------------------------------------------------------------

# Measured on the routed slice of a sign-off folder, whose layout database
# only the sign-off timer reads. CLOCK_PLAN_RUN=$(PNR_RUN) with the flow's
# CLOCK_PLAN_DB=$(SLICE_BACK_RESULTS)/6_final.odb reads the flow's own, and
# CLOCK_PLAN_SPEF_DIR its folder. The placement stages read the slow
# corner's file, their hold repair the fast corner's.
CLOCK_PLAN_SDC_slow     = constraints/mrl_slice_latency.sdc
CLOCK_PLAN_SDC_fast     = constraints/mrl_slice_latency_fast.sdc
CLOCK_PLAN_SLICE_GROUPS = flow/mrl_slice/clock_groups.tcl
CLOCK_PLAN_DB          ?= $(SLICE_SIGNOFF_DIR)/layout/final.odb
CLOCK_PLAN_SPEF_DIR    ?= $(SLICE_SIGNOFF_DIR)/parasitics
CLOCK_PLAN_SPEF_slow    = $(CLOCK_PLAN_SPEF_DIR)/SS.spef
CLOCK_PLAN_SPEF_fast    = $(CLOCK_PLAN_SPEF_DIR)/FF.spef
CLOCK_PLAN_RUN         ?= $(SIGNOFF_TIMER_RUN)

# $(1) corner
define clock_plan_env
PLAN_DB=$(CLOCK_PLAN_DB) PLAN_SPEF=$(CLOCK_PLAN_SPEF_$(1)) PLAN_CORNER=$(1) \
	  PLAN_LIBS="$(call corner_cell_libs,$(CHECK_CORNER_$(1))) $(MACRO_LIBS)" \
	  PLAN_SDC=$(SLICE_SDC) PLAN_GROUPS=$(CLOCK_PLAN_SLICE_GROUPS)
endef

# $(1) corner, $(2) PLAN_OUT or PLAN_CHECK, $(3) report name
define clock_plan
	env $(call clock_plan_env,$(1)) $(2)=$(CLOCK_PLAN_SDC_$(1)) PLAN_TARGET=clock-plan-slice \
	  CHECK_REPORT=$(CHECK_DIR)/$(3)_$(1).rpt $(CLOCK_PLAN_RUN) scripts/clock_plan.tcl \
	  > $(CHECK_DIR)/$(3)_$(1).log 2>&1 || { status=1; echo "log: $(CHECK_DIR)/$(3)_$(1).log"; }; \
	 cat $(CHECK_DIR)/$(3)_$(1).rpt
endef

.PHONY: clock-plan-slice check-clock-plan-slice
clock-plan-slice check-clock-plan-slice: TOOL_THREADS = $(CHECK_THREADS)
clock-plan-slice:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	 $(call clock_plan,slow,PLAN_OUT,clock_plan_slice); \
	 $(call clock_plan,fast,PLAN_OUT,clock_plan_slice); \
	 exit $$status

check-clock-plan-slice:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	 $(call clock_plan,slow,PLAN_CHECK,check_clock_plan_slice); \
	 $(call clock_plan,fast,PLAN_CHECK,check_clock_plan_slice); \
	 exit $$status

# Cells and hold buffers of every stage of the slice, each added cell known
# by the stage that added it
SLICE_HOLD_DIR     = $(CHECK_DIR)/hold_buffers_slice
SLICE_HOLD_STAGES  = 3_place 4_cts 5_1_grt 5_2_route 6_final

.PHONY: report-hold-buffers-slice
report-hold-buffers-slice: TOOL_THREADS = $(CHECK_THREADS)
report-hold-buffers-slice:
	@mkdir -p $(SLICE_HOLD_DIR)
	@rm -f $(SLICE_HOLD_DIR)/*.rpt $(SLICE_HOLD_DIR)/*.cells
	@status=0; previous=""; \
	 for stage in $(SLICE_HOLD_STAGES); do \
	   env REPAIR_STAGE=$$stage REPAIR_DB=$(SLICE_BACK_RESULTS)/$$stage.odb REPAIR_BEFORE=$$previous \
	     REPAIR_NAMES=$(SLICE_HOLD_DIR)/$$stage.cells CHECK_REPORT=$(SLICE_HOLD_DIR)/cells_$$stage.rpt \
	     $(PNR_RUN) scripts/repair_cells.tcl > $(SLICE_HOLD_DIR)/cells_$$stage.log 2>&1 \
	     || { status=1; echo "log: $(SLICE_HOLD_DIR)/cells_$$stage.log"; break; }; \
	   previous=$(SLICE_HOLD_DIR)/$$stage.cells; \
	 done; \
	 cat $(SLICE_HOLD_DIR)/cells_*.rpt > $(CHECK_DIR)/hold_buffers_slice.rpt 2>/dev/null; \
	 grep -h "^repair cells: " $(CHECK_DIR)/hold_buffers_slice.rpt | grep "cells\|added"; \
	 echo "report: $(CHECK_DIR)/hold_buffers_slice.rpt"; \
	 exit $$status

# ----------------------------------------------------------------------------
# Planned clock latencies of the top
# ----------------------------------------------------------------------------

# Measured like the slice's, on the routed top of a sign-off folder. The
# planned file is written into the source tree and committed, so that its
# difference shows in review.
CLOCK_PLAN_TOP_SDC    = constraints/mrl_latency$(GRADE_SUFFIX).sdc
CLOCK_PLAN_TOP_GROUPS = flow/mrl/clock_groups.tcl
CLOCK_PLAN_TOP_DB    ?= $(TOP_SIGNOFF_DIR)/layout/final.odb
CLOCK_PLAN_TOP_SPEF  ?= $(TOP_SIGNOFF_DIR)/parasitics/SS.spef
CLOCK_PLAN_TOP_ENV    = PLAN_DB=$(CLOCK_PLAN_TOP_DB) PLAN_SPEF=$(CLOCK_PLAN_TOP_SPEF) \
                        PLAN_LIBS="$(RC_TOP_LIBS)" PLAN_SDC=$(TOP_SDC) \
                        PLAN_GROUPS=$(CLOCK_PLAN_TOP_GROUPS)

.PHONY: clock-plan-top check-clock-plan-top
clock-plan-top check-clock-plan-top: TOOL_THREADS = $(CHECK_THREADS)
clock-plan-top:
	@mkdir -p $(CHECK_DIR)
	@env $(CLOCK_PLAN_TOP_ENV) PLAN_OUT=$(CLOCK_PLAN_TOP_SDC) PLAN_TARGET=clock-plan-top \
	   CHECK_REPORT=$(CHECK_DIR)/clock_plan_top.rpt \
	   $(CLOCK_PLAN_RUN) scripts/clock_plan.tcl > $(CHECK_DIR)/clock_plan_top.log 2>&1; \
	 status=$$?; cat $(CHECK_DIR)/clock_plan_top.rpt; \
	 [ $$status -eq 0 ] || echo "log: $(CHECK_DIR)/clock_plan_top.log"; exit $$status

check-clock-plan-top:
	@mkdir -p $(CHECK_DIR)
	@env $(CLOCK_PLAN_TOP_ENV) PLAN_CHECK=$(CLOCK_PLAN_TOP_SDC) \
	   CHECK_REPORT=$(CHECK_DIR)/check_clock_plan_top.rpt \
	   $(CLOCK_PLAN_RUN) scripts/clock_plan.tcl > $(CHECK_DIR)/check_clock_plan_top.log 2>&1; \
	 status=$$?; cat $(CHECK_DIR)/check_clock_plan_top.rpt; \
	 [ $$status -eq 0 ] || echo "log: $(CHECK_DIR)/check_clock_plan_top.log"; exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each check must fail on its case, so a case that passes fails the target.
CASE_LEFS = $(CHECK_CELL_LEFS) $(MACRO_LEFS)

.PHONY: check-cases
check-cases:
	@mkdir -p $(CHECK_DIR)/cases
	@failed=0; \
	 expect_fail() { name=$$1; reason=$$2; shift 2; \
	   if "$$@" > $(CHECK_DIR)/cases/$$name.log 2>&1; then echo "case $$name: passed, expected a failure"; failed=1; \
	   else last=$$(grep -E '^(scan shift|x control|slvt share|top floorplan|flat timing|clock insertion|rc fit|rc causes|stage margins|hold buffers|margin causes|hold gap|wire causes|clock plan|reset edges): ' \
	     $(CHECK_DIR)/cases/$$name.log | tail -1); \
	     if echo "$$last" | grep -qE -- "$$reason"; then echo "case $$name: $$last"; \
	     else echo "case $$name: failed for another reason than the bad input: $${last:-no result line}"; failed=1; fi; \
	   fi; }; \
	 case_reason() { case $$1 in scan_enable_open) echo 'shifted data differs';; \
	   scan_crossed) echo 'reaches scan_out';; scan_clock_mix) echo 'mixes the clocks';; esac; }; \
	 for netlist in scan_enable_open scan_crossed scan_clock_mix; do \
	   expect_fail $$netlist "$$(case_reason $$netlist)" env TOOL_THREADS=$(TOOL_THREADS) python3 -B scripts/scan_shift.py --top scan_pair \
	     --netlist tests/cases/$$netlist.v --lef $(CASE_LEFS) --simulator $(SIM_RUN) \
	     --work $(CHECK_DIR)/cases/$$netlist; \
	 done; \
	 expect_fail x_control_from_power_up 'unknown control outputs after reset' env TOOL_THREADS=$(TOOL_THREADS) python3 -B scripts/x_control.py \
	   --package $(RTL_PACKAGE) --rtl $(RTL_FILES) --models $(MACRO_MODELS) --simulator $(SIM_RUN) \
	   --work $(CHECK_DIR)/cases/x_control --plusarg core_check_from=0; \
	 expect_fail slvt_heavy 'SLVT, limit 28%' python3 -B scripts/slvt_share.py --level slvt_heavy:1:tests/cases/slvt_heavy.def; \
	 expect_fail top_floorplan_bad 'pins for the north edge lie on the south edge' python3 -B scripts/check_top_floorplan.py \
	   --def tests/cases/top_floorplan_bad.def --lef tests/cases/top_floorplan_slice.lef; \
	 expect_fail top_floorplan_pin_moved 'slice pins not where the reference has them' python3 -B scripts/check_top_floorplan.py \
	   --def tests/cases/top_floorplan_release.def --lef tests/cases/top_floorplan_pin_moved.lef \
	   --reference-lef tests/cases/top_floorplan_release.lef --reference-def tests/cases/top_floorplan_release.def; \
	 expect_fail flat_timing_tight 'func slow: setup WNS -' env CHECK_LEVEL=mrl_slice CHECK_MODE=func CHECK_CORNER=slow \
	   CHECK_SDC=tests/cases/flat_timing_tight.sdc CHECK_LIBS="$(call corner_cell_libs,SS) $(MACRO_LIBS)" \
	   CHECK_LEFS="$(CHECK_TECH_LEF) $(CASE_LEFS)" CHECK_SLICE_NETLIST=$(SLICE_FINAL_DIR)/mrl_slice.v \
	   CHECK_SLICE_SPEF=$(SLICE_FINAL_DIR)/mrl_slice.spef $(PNR_RUN) scripts/flat_timing.tcl; \
	 expect_fail clock_skew_limit 'skew [0-9.]+ ps, limit 5 ps' env CHECK_LEVEL=mrl_slice CHECK_SDC=$(SLICE_SDC) \
	   CHECK_LIBS="$(call corner_cell_libs,SS) $(MACRO_LIBS)" CHECK_LEFS="$(CHECK_TECH_LEF) $(CASE_LEFS)" \
	   CHECK_SLICE_NETLIST=$(SLICE_FINAL_DIR)/mrl_slice.v CHECK_SLICE_SPEF=$(SLICE_FINAL_DIR)/mrl_slice.spef \
	   CHECK_SKEW_LIMIT_PS=5 $(PNR_RUN) scripts/clock_insertion.tcl; \
	 expect_fail rc_fit_units 'below 90%' env PLATFORM_DIR=$(KIT_DIR) RC_DB=$(RC_SLICE_DB) RC_SPEF=$(RC_SLICE_SPEF) \
	   RC_BASE=flow/mrl_slice/parasitics.tcl RC_LIBS="$(RC_SLICE_LIBS)" RC_FILE=tests/cases/layer_rc_units.tcl \
	   $(PNR_RUN) scripts/rc_fit.tcl; \
	 expect_fail rc_causes_unparsed 'rc_causes_unparsed.spef line [0-9]+ not understood' env PLATFORM_DIR=$(KIT_DIR) RC_DB=$(RC_SLICE_DB) \
	   RC_SPEF=tests/cases/rc_causes_unparsed.spef RC_BASE=flow/mrl_slice/parasitics.tcl RC_LIBS="$(RC_SLICE_LIBS)" \
	   RC_NETS=$(CHECK_DIR)/cases/rc_causes_nets.tsv RC_SHAPES=$(CHECK_DIR)/cases/rc_causes_shapes.tsv \
	   $(PNR_RUN) scripts/rc_causes.tcl; \
	 expect_fail stage_margins_fast_cells '6_final .* FAIL' env PLATFORM_DIR=$(KIT_DIR) STAGE_NAME=6_final \
	   STAGE_DB=$(SLICE_BACK_RESULTS)/6_final.odb STAGE_SDC="$(SLICE_BACK_RESULTS)/6_final.sdc tests/cases/stage_fast_cells.sdc" \
	   STAGE_PARASITICS=$(SLICE_BACK_RESULTS)/6_final.spef CHECK_LIBS="$(RC_SLICE_LIBS)" \
	   STAGE_REFERENCE=$(SLICE_SIGNOFF_DIR)/timing/func/SS/sta.tsv $(PNR_RUN) scripts/stage_margins.tcl; \
	 expect_fail margin_paths_empty 'endpoints not classified' env PLATFORM_DIR=$(KIT_DIR) MARGIN_STEP=classify STAGE_NAME=3_place \
	   STAGE_DB=$(TOP_RESULTS)/3_place.odb STAGE_SDC=$(TOP_RESULTS)/3_place.sdc \
	   STAGE_PARASITICS=placement STAGE_WIRE_RC=flow/mrl/parasitics.tcl \
	   CHECK_LIBS="$(call corner_cell_libs,SS) $(SLICE_LIB_SLOW)" \
	   MARGIN_REFERENCE=$(TOP_SIGNOFF_DIR)/timing/func/SS/sta.tsv MARGIN_PATHS=tests/cases/margin_paths_empty.tsv \
	   $(PNR_RUN) scripts/margin_causes.tcl; \
	 expect_fail wire_classes_unparsed 'wire_classes_unparsed.rpt line [0-9]+ not understood' env WIRE_STEP=stage STAGE_NAME=4_cts \
	   WIRE_CLASSES=tests/cases/wire_classes_unparsed.rpt WIRE_PATHS=tests/cases/margin_paths_empty.tsv \
	   WIRE_OUT=$(CHECK_DIR)/cases/wire_classes.tsv $(PNR_RUN) scripts/wire_causes.tcl; \
	 expect_fail clock_plan_top_stale 'mrl_latency_stale.sdc against the routed tree, largest difference' env $(CLOCK_PLAN_TOP_ENV) PLAN_CHECK=tests/cases/mrl_latency_stale.sdc \
	   $(CLOCK_PLAN_RUN) scripts/clock_plan.tcl; \
	 expect_fail hold_buffers_slow_library 'is no fast-corner library' env HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) HOLD_DB=$(HOLD_RESULTS)/6_final.odb \
	   HOLD_PARASITICS=$(HOLD_RESULTS)/6_final.spef CHECK_SDC=$(TOP_SDC) \
	   CHECK_LIBS="$(call corner_cell_libs,SS) $(MACRO_LIBS) $(HOLD_VIEWS)/mrl_slice_fast.lib" \
	   $(PNR_RUN) scripts/hold_buffers.tcl; \
	 expect_fail hold_gap_slow_data 'at or over the margin .* FAIL' env GAP_DB=$(GAP_RESULTS)/6_final.odb GAP_SPEF=$(GAP_RESULTS)/6_final.spef \
	   GAP_SDC="$(TOP_SDC) tests/cases/hold_gap_slow_data.sdc" GAP_MARGIN=$(GAP_MARGIN_PS) GAP_REFERENCE=$(TOP_SIGNOFF_DIR)/timing/func/FF/sta.tsv \
	   CHECK_LIBS="$(GAP_LIBS)" $(PNR_RUN) scripts/hold_gap.tcl; \
	 expect_fail clock_plan_slice_late 'clock_plan_slice_late.sdc against the routed tree, largest difference' env $(call clock_plan_env,slow) PLAN_CHECK=tests/cases/clock_plan_slice_late.sdc \
	   $(CLOCK_PLAN_RUN) scripts/clock_plan.tcl; \
	 for patch in $(RESET_EDGES_CASES); do \
	   expect_fail $$patch '^reset edges: caught, ' $(MAKE) --no-print-directory reset-edges-case RESET_EDGES_CASE=$$patch; \
	 done; \
	 exit $$failed
