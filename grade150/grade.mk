# ===========================================================================
# grade.mk      150 MHz speed grade in the base revision's outline
# ===========================================================================

$(if $(FINAL_DEF),,$(error grade.mk must be included after the stage outputs))

# ---------------------------------------------------------------------------
# Folders, constraints and settings
# ---------------------------------------------------------------------------

GRADE          := grade150
GRADE_BUILD    := $(BUILD)/$(GRADE)
GRADE_CONFIG   := signoff/$(DESIGN)_150.toml
GRADE_FINAL    := $(GRADE_BUILD)/final
GRADE_SDC_FUNC  := $(GRADE)/func.sdc
GRADE_SDC_SHIFT := $(GRADE)/shift.sdc

# The grade runs the base's flow from synthesis on, in a build folder of its
# own, with its constraints and settings and in the base layout's die and
# core. A target grade-STAGE runs the flow up to that stage.
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) \
    SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT) \
    SDC_FILES="$(GRADE_SDC_FUNC) $(GRADE_SDC_SHIFT) $(SDC_FILES)" \
    VARIANT_SETTINGS=$(GRADE)/settings.tcl OUTLINE_DEF=$(FINAL_DEF)

.PHONY: grade grade-synth grade-floorplan grade-place grade-cts grade-groute grade-route grade-eco
grade: grade-final

grade-synth grade-floorplan grade-place grade-cts grade-groute grade-route grade-eco grade-final: grade-%: $(FINAL_DEF)
	$(GRADE_MAKE) $*

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The whole sign-off and the project's own checks, as for the base
.PHONY: signoff-grade grade-routed
signoff-grade: grade
	@echo "=== sign-off: 150 MHz speed grade"
	signoff run $(GRADE_CONFIG) -D final=$(GRADE_FINAL) -D synth=$(GRADE_BUILD)/synth $(SIGNOFF_FLAGS) ; status=$$?; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(GRADE_MAKE) scan-sim check-floorplan || status=1; \
	$(GRADE_MAKE) equivalence EQ_NETLIST=$(GRADE_FINAL)/$(DESIGN).v || status=1; \
	$(PYTHON) scripts/check_flow.py --route $(GRADE_BUILD)/route --final $(GRADE_FINAL) || status=1; \
	exit $$status

# The hand-off views, clock reports and metal density of handoff.mk build
# the grade's layout first.
handoff-grade150 clock-report-grade150 metal-density-grade150: grade

# Router markers, antennas and slack of the grade's routed layout
grade-routed: grade
	$(PYTHON) scripts/check_flow.py --route $(GRADE_BUILD)/route --final $(GRADE_FINAL)

# ---------------------------------------------------------------------------
# Profile of the base layout at the grade's period
# ---------------------------------------------------------------------------

# The released base layout, timed with the grade's constraints by the flow's
# timer (one corner a session) and by the sign-off command
GRADE_PROFILE := $(GRADE_BUILD)/profile

.PHONY: grade-profile grade-profile-flow
grade-profile-flow: $(FINAL_DEF)
	rm -rf $(GRADE_PROFILE)
	mkdir -p $(GRADE_PROFILE)
	for file in $(DESIGN).odb slow.spef fast.spef; do ln -s $(abspath $(FINAL_DIR))/$$file $(GRADE_PROFILE)/$$file; done
	for corner in slow fast; do \
	  CORNER=$$corner FINAL_DIR=$(GRADE_PROFILE) SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT) \
	    $(call place_and_route,flow/corner_timing.tcl,$(GRADE_PROFILE)/timing_$$corner.log) || exit 1; \
	done
	cat $(GRADE_PROFILE)/reports/timing_slow.rpt $(GRADE_PROFILE)/reports/timing_fast.rpt

grade-profile: grade-profile-flow
	signoff run $(GRADE_CONFIG) -D final=$(FINAL_DIR) -D synth=$(SYNTH_DIR) --only slack,electrical,clocks \
	    --out $(BUILD)/signoff/grade-profile
