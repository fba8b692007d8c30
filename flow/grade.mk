# ============================================================================
# grade.mk  Speed grade selection
# ============================================================================

# Release 1.4 runs at 850 MHz. GRADE=935 builds the 935 MHz grade of the
# same sources into a build folder of its own, with the constraints and
# sign-off configurations that carry the suffix _935 and the flow settings
# of flow/*/config_935.mk.
GRADE          ?=
GRADES          = 935
grade_build_dir = build/g$(1)

ifneq ($(GRADE),)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), not one of: $(GRADES))
endif
GRADE_SUFFIX    = _$(GRADE)
BUILD_DIR      := $(call grade_build_dir,$(GRADE))
endif

