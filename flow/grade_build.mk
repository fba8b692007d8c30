# ============================================================================
# grade_build.mk  Constraints and design files of the speed grades
# ============================================================================

# Included after eco/eco1.mk, whose patched copy of the sources and design
# file of release 1.4 a grade starts from.

# ---- Constraints of the grades ---------------------------------------------

# Written into the source tree beside the 850 MHz files, so that their
# difference shows in review
GRADE_SDC_MODES = mrl_func mrl_shift mrl_slice_func mrl_slice_shift

.PHONY: grade-sdc
grade-sdc:
	@for grade in $(GRADES); do \
	   for mode in $(GRADE_SDC_MODES); do \
	     case $$mode in mrl_slice_*) level=mrl_slice;; *) level=mrl;; esac; \
	     python3 -B flow/grade_sdc.py --grade $$grade \
	       --base-limits signoff/$$level.limits.toml --grade-limits signoff/$${level}_$$grade.limits.toml \
	       constraints/$$mode.sdc constraints/$${mode}_$$grade.sdc || exit 1; \
	   done; \
	 done

# ---- Design files of a grade -----------------------------------------------

# Release 1.4's design files (the sources with ECO 1 and its added run),
# with the grade's clock periods and constraints
GRADE_DESIGN       = $(BUILD_DIR)/design.json
GRADE_SLICE_DESIGN = $(BUILD_DIR)/designs/mrl_slice.json

$(GRADE_DESIGN): $(ECO1_DESIGN) flow/grade_design.py signoff/mrl$(GRADE_SUFFIX).limits.toml
	python3 -B flow/grade_design.py --limits signoff/mrl$(GRADE_SUFFIX).limits.toml --sdc $(TOP_SDC) $< $@

$(GRADE_SLICE_DESIGN): designs/mrl_slice.json $(ECO1_SRC)/stamp eco/design.py $(wildcard $(ECO1_RUNS)) \
                       flow/grade_design.py signoff/mrl_slice$(GRADE_SUFFIX).limits.toml
	mkdir -p $(dir $@)
	python3 -B eco/design.py designs/mrl_slice.json $(ECO1_SRC) $@.patched $(wildcard $(ECO1_RUNS))
	python3 -B flow/grade_design.py --limits signoff/mrl_slice$(GRADE_SUFFIX).limits.toml --sdc $(SLICE_SDC) \
	  $@.patched $@

.PHONY: grade-design
grade-design:
	@test -n "$(GRADE)" || { echo "grade-design: give GRADE, one of $(GRADES)"; exit 1; }
	$(MAKE) --no-print-directory $(GRADE_DESIGN) $(GRADE_SLICE_DESIGN)

# ---- Sign-off design files -------------------------------------------------

ifneq ($(GRADE),)
slice-signoff: $(GRADE_SLICE_DESIGN)
top-signoff: $(GRADE_DESIGN)
endif

# ---- Release layout that a grade keeps -------------------------------------

# A grade keeps release 1.4's outline, slice places and pins, so its top
# floorplan check compares them with the slice views and the top with ECO 1
# in the release's own build folder.
GRADE_RELEASE_DIR = build
GRADE_RELEASE_LEF = $(GRADE_RELEASE_DIR)/mrl_slice/views/mrl_slice.lef
GRADE_RELEASE_DEF = $(GRADE_RELEASE_DIR)/eco1/final/mrl.def

ifneq ($(GRADE),)
TOP_FLOORPLAN_ARGS = --reference-lef $(GRADE_RELEASE_LEF) --reference-def $(GRADE_RELEASE_DEF)
endif

# ---- Project checks of a grade ---------------------------------------------

# Every grade of GRADES, or the one given
GRADE_CHECKS = slice-floorplan-check check-top-floorplan check-slvt check-clock-slice check-clock \
               check-flat-timing check-scan-slice check-scan-top check-x-control check-x-control-netlist \
               check-rc-fit check-stage-margins check-hold-gap check-clock-plan-slice check-clock-plan-top

.PHONY: grade-checks
grade-checks:
	@failed=0; for grade in $(or $(GRADE),$(GRADES)); do \
	   for check in $(GRADE_CHECKS); do \
	     echo "---- g$$grade $$check"; \
	     $(MAKE) --no-print-directory GRADE=$$grade $$check || failed=$$((failed + 1)); \
	   done; \
	 done; echo "grade checks: $$failed failed"; test $$failed -eq 0

# ---- Steps of make signoff -------------------------------------------------

# Each grade is built, signed off and checked after release 1.4's steps, one
# make target a step, named g935-slice-final and so on.
GRADE_LAYOUT_STEPS  = slice-final slice-views top-gds slice-signoff top-signoff
GRADE_STEP_TARGETS  = $(foreach grade,$(GRADES),$(addprefix g$(grade)-,$(GRADE_LAYOUT_STEPS)))
GRADE_SIGNOFF_STEPS = $(GRADE_STEP_TARGETS) grade-checks
GRADE_SIGNOFF_DIRS  = $(foreach grade,$(GRADES),mrl_slice_$(grade):$(call grade_build_dir,$(grade))/signoff/mrl_slice \
                        mrl_$(grade):$(call grade_build_dir,$(grade))/signoff/mrl)

step_grade = $(patsubst g%,%,$(firstword $(subst -, ,$(1))))

.PHONY: $(GRADE_STEP_TARGETS)
$(GRADE_STEP_TARGETS):
	$(MAKE) --no-print-directory GRADE=$(call step_grade,$@) SIGNOFF_JOBS=$(SIGNOFF_JOBS) \
	  SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' $(patsubst g$(call step_grade,$@)-%,%,$@)

# ---- Pin places of release 1.4 ---------------------------------------------

# A grade keeps the pins of release 1.4, whose routed slice and top with
# ECO 1 are read here. The files are written into the source tree.
.PHONY: pin-places
pin-places:
	@test -z "$(GRADE)" || { echo "pin-places: run without GRADE, from release 1.4's layouts"; exit 1; }
	$(MAKE) --no-print-directory slice-final eco1-gds
	PIN_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" PIN_DEF=$(SLICE_FINAL_DEF) PIN_RELEASE=1.4 \
	PIN_PLACES=flow/mrl_slice/pin_places.tcl $(PNR_RUN) flow/write_pin_places.tcl \
	  > $(BUILD_DIR)/pin_places_slice.log 2>&1 || (tail -20 $(BUILD_DIR)/pin_places_slice.log; exit 1)
	PIN_LEFS="$(TOP_LEFS)" PIN_DEF=$(ECO1_FINAL)/mrl.def PIN_RELEASE=1.4 \
	PIN_PLACES=flow/mrl/pin_places.tcl $(PNR_RUN) flow/write_pin_places.tcl \
	  > $(BUILD_DIR)/pin_places_top.log 2>&1 || (tail -20 $(BUILD_DIR)/pin_places_top.log; exit 1)
	grep -h "^pin places:" $(BUILD_DIR)/pin_places_slice.log $(BUILD_DIR)/pin_places_top.log
