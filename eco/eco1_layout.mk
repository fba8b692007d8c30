# ============================================================================
# eco1_layout.mk  ECO 1 on the routed top, stage by stage
# ============================================================================

ECO1_START_DIR  = $(TOP_RESULTS)
ECO1_START_DB   = $(ECO1_START_DIR)/6_final.odb
ECO1_LAYOUT     = $(ECO1_DIR)/layout
ECO1_FINAL      = $(ECO1_DIR)/final
ECO1_CONES      = $(ECO1_LAYOUT)/cones.tcl
ECO1_PADDING   ?= 2
ECO1_DECODE_COPIES ?= 4
ECO1_VT_SWAP   ?= 1
ECO1_VT_MARGIN ?= 110
ECO1_SETUP_MARGIN ?= 10
ECO1_ROUTE_ROUNDS ?= 4

ECO1_ENV        = ECO1_START_DB=$(abspath $(ECO1_START_DB)) ECO1_CONES=$(abspath $(ECO1_CONES)) \
                  ECO1_LAYOUT_DIR=$(abspath $(ECO1_LAYOUT)) TOP_SCAN_CHAINS=$(TOP_SCAN_CHAINS)

# $(1) stage, $(2) script, $(3) settings of the stage
define eco1_stage
	mkdir -p $(ECO1_LAYOUT)
	$(ECO1_ENV) $(3) $(PNR_RUN) $(2) > $(ECO1_LAYOUT)/$(1).log 2>&1 || (tail -30 $(ECO1_LAYOUT)/$(1).log; exit 1)
	grep -h "^eco1" $(ECO1_LAYOUT)/$(1).log
endef

.PHONY: eco1-edit eco1-equiv

# ---- Netlist edit ----------------------------------------------------------

$(ECO1_CONES): $(ECO1_NETLIST) eco/eco1_cones.txt eco/eco1_cones.py
	mkdir -p $(ECO1_LAYOUT)
	python3 eco/eco1_cones.py $(ECO1_NETLIST) eco/eco1_cones.txt $@

$(ECO1_LAYOUT)/1_edit.odb: $(ECO1_CONES) $(ECO1_START_DB) eco/eco1_edit.tcl
	$(call eco1_stage,1_edit,eco/eco1_edit.tcl,ECO1_DECODE_COPIES=$(ECO1_DECODE_COPIES))

eco1-edit: TOOL_THREADS = $(TOP_THREADS)
eco1-edit: $(ECO1_LAYOUT)/1_edit.odb

# ---- Equivalence -----------------------------------------------------------

# Against the patched RTL, with scan held off, as for the frozen top
ECO1_EQUIV_NETLIST ?= $(ECO1_LAYOUT)/3_scan.v
ECO1_EQUIV_DIR     ?= $(ECO1_DIR)/equiv

eco1-equiv: TOOL_THREADS = $(TOP_THREADS)
eco1-equiv: $(ECO1_NETLIST)
	test -s $(ECO1_EQUIV_NETLIST)
	EQUIV_LIBS="$(call slow_cell_libs,$(SYNTH_VTS))" EQUIV_MACRO_LIBS="" \
	EQUIV_BLACKBOXES=mrl_slice EQUIV_CLOCKS="clk reg_clk" \
	EQUIV_REMOVE_PORTS=scan_out EQUIV_CONSTANTS=scan_en=0 \
	TOOL_THREADS=$(TOOL_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	$(EQUIV_RUN) mrl $(ECO1_EQUIV_NETLIST) $(ECO1_SYNTH)/stages $(ECO1_EQUIV_DIR) $(ECO1_RTL_FILES)

# ---- Placement -------------------------------------------------------------

.PHONY: eco1-place
$(ECO1_LAYOUT)/2_place.odb: $(ECO1_LAYOUT)/1_edit.odb eco/eco1_place.tcl
	$(call eco1_stage,2_place,eco/eco1_place.tcl,ECO1_PADDING=$(ECO1_PADDING))

eco1-place: TOOL_THREADS = $(TOP_THREADS)
eco1-place: $(ECO1_LAYOUT)/2_place.odb

# ---- Scan ------------------------------------------------------------------

.PHONY: eco1-scan
$(ECO1_LAYOUT)/3_scan.odb: $(ECO1_LAYOUT)/2_place.odb eco/eco1_scan.tcl
	$(call eco1_stage,3_scan,eco/eco1_scan.tcl)

eco1-scan: TOOL_THREADS = $(TOP_THREADS)
eco1-scan: $(ECO1_LAYOUT)/3_scan.odb

# ---- Routing ---------------------------------------------------------------

ECO1_ROUTE_ENV  = MIN_ROUTING_LAYER=$(KIT_MIN_LAYER) MIN_CLK_ROUTING_LAYER=$(KIT_MIN_CLOCK_LAYER) \
                  MAX_ROUTING_LAYER=M7

.PHONY: eco1-route
$(ECO1_LAYOUT)/4_route.odb: $(ECO1_LAYOUT)/3_scan.odb eco/eco1_route.tcl eco/eco1_routing.tcl
	$(call eco1_stage,4_route,eco/eco1_route.tcl,$(ECO1_ROUTE_ENV) ECO1_ROUTE_FROM=3_scan \
	  ECO1_ROUTE_STAGE=4_route ECO1_TOUCHED="1_edit.touched 3_scan.touched" ECO1_ADDED=1_edit.added \
	  ECO1_ROUTE_ROUNDS=$(ECO1_ROUTE_ROUNDS))

eco1-route: TOOL_THREADS = $(TOP_THREADS)
eco1-route: $(ECO1_LAYOUT)/4_route.odb

# ---- Repair ----------------------------------------------------------------

ECO1_REPAIR_ENV = $(ECO1_ROUTE_ENV) ECO1_ROUTE_ROUNDS=$(ECO1_ROUTE_ROUNDS) \
                  ECO1_SLOW_LIBS="$(call corner_cell_libs,SS) $(TOP_VIEWS)/mrl_slice_slow.lib" \
                  ECO1_FAST_LIBS="$(call corner_cell_libs,FF) $(TOP_VIEWS)/mrl_slice_fast.lib" \
                  ECO1_SDC=$(abspath $(ECO1_START_DIR)/6_final.sdc) \
                  LAYER_PARASITICS_FILE=$(abspath $(TOP_FLOW_DIR)/parasitics.tcl) PLATFORM_DIR=$(abspath $(KIT_DIR)) \
                  TECH_LEF=$(abspath $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef) \
                  SC_LEF="$(abspath $(filter-out %tech_1x_201209.lef,$(CELL_LEFS)))" \
                  ADDITIONAL_LEFS=$(abspath $(SLICE_LEF)) RCX_RULES=$(abspath $(KIT_DIR)/rcx_patterns.rules) \
                  PNR_HOLD_TCL=$(PNR_HOLD_TCL) TOP_ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) TOP_ECO_HOLD_MARGIN=8 \
                  ECO1_VT_SWAP=$(ECO1_VT_SWAP) ECO1_VT_MARGIN=$(ECO1_VT_MARGIN)

.PHONY: eco1-repair
$(ECO1_LAYOUT)/5_repair.odb: $(ECO1_LAYOUT)/4_route.odb eco/eco1_repair.tcl eco/eco1_routing.tcl
	$(call eco1_stage,5_repair,eco/eco1_repair.tcl,$(ECO1_REPAIR_ENV))

eco1-repair: TOOL_THREADS = $(TOP_THREADS)
eco1-repair: $(ECO1_LAYOUT)/5_repair.odb

# ---- Fill ------------------------------------------------------------------

# The stage before fill is the repair, or the route where no repair ran
ECO1_FILL_FROM ?= 5_repair
ECO1_FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
                    DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

.PHONY: eco1-fill
$(ECO1_LAYOUT)/6_fill.odb: $(ECO1_LAYOUT)/$(ECO1_FILL_FROM).odb eco/eco1_fill.tcl
	$(call eco1_stage,6_fill,eco/eco1_fill.tcl,ECO1_FILL_FROM=$(ECO1_FILL_FROM) FILL_CELLS="$(ECO1_FILL_CELLS)")

eco1-fill: TOOL_THREADS = $(TOP_THREADS)
eco1-fill: $(ECO1_LAYOUT)/6_fill.odb

# ---- Final views -----------------------------------------------------------

# The filled top is handed to the frozen flow as the fill result of a flow
# variant of its own, whose final report and stream steps then write the
# DEF, netlist, SPEF and GDS with the slice GDS merged, as for the release.
ECO1_VARIANT    = eco1
ECO1_RESULTS    = $(TOP_WORK)/results/asap7/mrl/$(ECO1_VARIANT)
ECO1_REPORTS    = $(TOP_WORK)/reports/asap7/mrl/$(ECO1_VARIANT)

.PHONY: eco1-final eco1-gds
$(ECO1_FINAL)/mrl.def: $(ECO1_LAYOUT)/6_fill.odb $(TOP_HOOKS_FINAL)
	mkdir -p $(ECO1_RESULTS) $(ECO1_FINAL)
	cp $(ECO1_LAYOUT)/6_fill.odb $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_START_DIR)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_START_DIR)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	$(TOP_LATE_FLOW) FLOW_VARIANT=$(ECO1_VARIANT) do-6_report
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_FINAL)/mrl.def
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_FINAL)/mrl.v
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO1_FINAL)/mrl.sdc
	cp $(ECO1_RESULTS)/6_final.spef $(ECO1_FINAL)/mrl.spef
	cat $(ECO1_REPORTS)/top_final.rpt

$(ECO1_FINAL)/mrl.gds: $(ECO1_FINAL)/mrl.def $(TOP_VIEWS)/mrl_slice.gds flow/write_gds.py
	$(TOP_LATE_FLOW) FLOW_VARIANT=$(ECO1_VARIANT) do-gds
	$(GDS_WRITE) $(ECO1_RESULTS)/6_final.gds $@

eco1-final: TOOL_THREADS = $(TOP_THREADS)
eco1-final: $(ECO1_FINAL)/mrl.def
eco1-gds: TOOL_THREADS = $(TOP_THREADS)
eco1-gds: eco1-final $(ECO1_FINAL)/mrl.gds

# ---- Sign-off and project checks -------------------------------------------

ECO1_SIGNOFF_DIR = $(BUILD_DIR)/signoff/mrl_eco1
ECO1_CHECKS      = check-scan-top check-x-control-netlist check-flat-timing check-clock \
                   check-slvt check-top-floorplan check-hold-gap
ECO1_CHECK_VARS  = TOP_FINAL_DIR=$(ECO1_FINAL) TOP_SIGNOFF_DIR=$(ECO1_SIGNOFF_DIR) GAP_RESULTS=$(ECO1_RESULTS) \
                   CHECK_DIR=$(BUILD_DIR)/checks/eco1

.PHONY: eco1-signoff eco1-checks
eco1-signoff: $(ECO1_FINAL)/mrl.def $(ECO1_FINAL)/mrl.gds $(ECO1_DESIGN)
	@if pgrep -af "[s]ignoff run" | grep -v -e "--only" -e "--early" | grep -q .; then \
	   echo "eco1: another whole sign-off run is going"; exit 1; \
	 fi
	$(SIGNOFF) run signoff/mrl_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_DIR)

# The top's own checks, run on the top with ECO 1 and its sign-off folder
eco1-checks:
	@mkdir -p $(BUILD_DIR)/checks/eco1
	@failed=0; for check in $(ECO1_CHECKS); do \
	   echo "---- eco1 $$check"; \
	   $(MAKE) --no-print-directory $$check $(ECO1_CHECK_VARS) || failed=$$((failed + 1)); \
	 done; echo "eco1 checks: $$failed failed"; test $$failed -eq 0
