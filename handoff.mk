# ===========================================================================
# handoff.mk      hand-off views and clock reports of each revision
# ===========================================================================

STA         ?= sta
STA_THREADS := 4

# ---------------------------------------------------------------------------
# Revisions
# ---------------------------------------------------------------------------

# The production stepping is an ECO of the base layout, written with the
# same file names into its own folder, and has constraints of its own. So
# has the speed grade, which is built in a folder of its own.
HANDOFF_REVISIONS := base production grade150 grade150lp

LAYOUT_base    := $(FINAL_DIR)
SDC_FUNC_base   = $(SDC_FUNC)
SDC_SHIFT_base  = $(SDC_SHIFT)

LAYOUT_production    := $(BUILD)/production
SDC_FUNC_production   = $(ECO_SDC_FUNC)
SDC_SHIFT_production  = $(ECO_SDC_SHIFT)

LAYOUT_grade150    := $(BUILD)/grade150/final
SDC_FUNC_grade150   = grade150/func.sdc
SDC_SHIFT_grade150  = grade150/shift.sdc

LAYOUT_grade150lp    := $(BUILD)/grade150lp/final
SDC_FUNC_grade150lp   = grade150/func.sdc
SDC_SHIFT_grade150lp  = grade150/shift.sdc

LAYOUT_FILES := $(DESIGN).odb $(DESIGN).def $(DESIGN).gds $(DESIGN).v
TIMING_FILES := $(DESIGN).odb slow.spef fast.spef

# Each revision's layout comes from its own target, the base from the final
# stage and the production stepping from its ECO, and is checked here.
# $(call check_layout,REVISION,FILES)
define check_layout
	@for file in $(2); do \
	  [ -s $(LAYOUT_$(1))/$$file ] || { echo "$(1): $(LAYOUT_$(1))/$$file is missing or empty"; exit 1; }; \
	done
endef

# ---------------------------------------------------------------------------
# Typical corner
# ---------------------------------------------------------------------------

TYP_LIB        := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_TYP_LIBS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

export TYP_LIB MACRO_TYP_LIBS

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
HANDOFF_SCRIPTS := flow/handoff.tcl flow/handoff_parasitics.tcl flow/parasitics.tcl flow/settings.tcl \
                   flow/reports.tcl

HANDOFF_VIEWS := $(DESIGN).gds $(DESIGN).def $(DESIGN).lef $(DESIGN).v \
                 $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc)

# Every view present, and the netlist, parasitics, constraints and models
# read by a plain timer, without the sign-off command's helpers.
# $(call check_handoff,REVISION)
define check_handoff
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	  [ -s $(HANDOFF_DIR)/$(1)/$$view ] || { echo "handoff: $(HANDOFF_DIR)/$(1)/$$view is missing or empty"; missing=1; }; \
	done; \
	[ $$missing = 0 ]
	mkdir -p $(HANDOFF_WORK)/$(1)
	HANDOFF_STEP=load VIEW_DIR=$(HANDOFF_DIR)/$(1) LAYOUT_DIR=$(LAYOUT_$(1)) \
	    $(STA) -threads $(STA_THREADS) -no_init -no_splash -exit flow/handoff.tcl > $(HANDOFF_WORK)/$(1)/load.log 2>&1
	@! grep -E '^(Warning|Error)' $(HANDOFF_WORK)/$(1)/load.log
	@grep '^handoff: ' $(HANDOFF_WORK)/$(1)/load.log
	@grep -qx 'handoff: views load' $(HANDOFF_WORK)/$(1)/load.log
	@ls -l $(HANDOFF_DIR)/$(1)
endef

handoff-base clock-report-base: final
handoff-production clock-report-production: production

.PHONY: handoff $(HANDOFF_REVISIONS:%=handoff-%) $(HANDOFF_REVISIONS:%=handoff-check-%)
handoff: $(HANDOFF_REVISIONS:%=handoff-%)

# The parasitics are extracted from the revision's DEF by OpenROAD, whose
# extraction sign-off also times (the router's own gave clock nets 8%
# more capacitance). The timing models are written from a copy of the
# constraints without driving cells, laid out as in the project so that
# relative sources hold. The mode constraints are written from the
# project's own, drivers included, with the reference pins of the port
# budgets resolved.
$(HANDOFF_REVISIONS:%=handoff-%): handoff-%: $(HANDOFF_SCRIPTS) $(SDC_FILES)
	@echo "handoff: $*"
	$(call check_layout,$*,$(LAYOUT_FILES))
	rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_WORK)/$*
	mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_WORK)/$*/parasitics
	LAYOUT_DIR=$(LAYOUT_$*) SPEF_DIR=$(HANDOFF_WORK)/$*/parasitics \
	    $(OPENROAD) -threads 1 -no_splash -no_init -exit flow/handoff_parasitics.tcl \
	    > $(HANDOFF_WORK)/$*/parasitics.log 2>&1
	@! grep -E '^\[ERROR' $(HANDOFF_WORK)/$*/parasitics.log
	@grep -qx 'handoff: parasitics written' $(HANDOFF_WORK)/$*/parasitics.log
	for corner in slow fast; do \
	  mv $(HANDOFF_WORK)/$*/parasitics/$$corner.spef $(HANDOFF_DIR)/$*/$(DESIGN)_$$corner.spef || exit 1; \
	done
	for sdc in $(sort $(SDC_FILES) $(SDC_FUNC_$*) $(SDC_SHIFT_$*)); do \
	  mkdir -p $(HANDOFF_WORK)/$*/undriven/$$(dirname $$sdc) && \
	  sed '/^set_driving_cell/d' $$sdc > $(HANDOFF_WORK)/$*/undriven/$$sdc || exit 1; \
	done
	! grep -rn set_driving_cell $(HANDOFF_WORK)/$*/undriven
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_STEP=model CORNER=$$corner LAYOUT_DIR=$(LAYOUT_$*) VIEW_DIR=$(HANDOFF_DIR)/$* \
	  SDC_FUNC=$(HANDOFF_WORK)/$*/undriven/$(SDC_FUNC_$*) SDC_SHIFT=$(HANDOFF_WORK)/$*/undriven/$(SDC_SHIFT_$*) \
	    $(call place_and_route,flow/handoff.tcl,$(HANDOFF_WORK)/$*/model_$$corner.log) || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_STEP=constraints MODE=$$mode LAYOUT_DIR=$(LAYOUT_$*) VIEW_DIR=$(HANDOFF_DIR)/$* \
	  HANDOFF_REPORT=$(HANDOFF_WORK)/$*/reference_pins_$$mode.rpt SDC_FUNC=$(SDC_FUNC_$*) SDC_SHIFT=$(SDC_SHIFT_$*) \
	    $(call place_and_route,flow/handoff.tcl,$(HANDOFF_WORK)/$*/constraints_$$mode.log) || exit 1; \
	done
	cp $(LAYOUT_$*)/$(DESIGN).gds $(LAYOUT_$*)/$(DESIGN).def $(LAYOUT_$*)/$(DESIGN).v $(HANDOFF_DIR)/$*/
	$(call check_handoff,$*)

$(HANDOFF_REVISIONS:%=handoff-check-%): handoff-check-%:
	$(call check_handoff,$*)

# ---------------------------------------------------------------------------
# Views against sign-off
# ---------------------------------------------------------------------------

# Each view read back one corner a session, endpoint by endpoint, against
# the last whole sign-off run of the same revision in build/signoff/.
HANDOFF_COMPARE_COUNT := 1000
SIGNOFF_RUN_base        = $(BUILD)/signoff/$(DESIGN)
SIGNOFF_RUN_production  = $(BUILD)/signoff/$(DESIGN)_eco
SIGNOFF_RUN_grade150    = $(BUILD)/signoff/$(DESIGN)_150
SIGNOFF_RUN_grade150lp  = $(BUILD)/signoff/$(DESIGN)_150lp

.PHONY: handoff-compare $(HANDOFF_REVISIONS:%=handoff-compare-%)
handoff-compare: $(HANDOFF_REVISIONS:%=handoff-compare-%)

$(HANDOFF_REVISIONS:%=handoff-compare-%): handoff-compare-%: flow/handoff_ends.tcl scripts/handoff_compare.py
	$(call check_handoff,$*)
	rm -rf $(HANDOFF_WORK)/$*/ends
	$(PYTHON) scripts/handoff_compare.py pins --ends $(HANDOFF_WORK)/$*/ends --signoff $(SIGNOFF_RUN_$*) \
	    --count $(HANDOFF_COMPARE_COUNT)
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  MODE=$$mode CORNER=$$corner VIEW_DIR=$(HANDOFF_DIR)/$* ENDS_DIR=$(HANDOFF_WORK)/$*/ends \
	    $(STA) -threads $(STA_THREADS) -no_init -no_splash -exit flow/handoff_ends.tcl \
	    > $(HANDOFF_WORK)/$*/ends/$${mode}_$$corner.log 2>&1 || exit 1; \
	  ! grep -E '^(Warning|Error)' $(HANDOFF_WORK)/$*/ends/$${mode}_$$corner.log || exit 1; \
	  grep -qx "handoff_ends: $$mode $$corner written" $(HANDOFF_WORK)/$*/ends/$${mode}_$$corner.log || exit 1; \
	done; done
	$(PYTHON) scripts/handoff_compare.py compare --ends $(HANDOFF_WORK)/$*/ends --signoff $(SIGNOFF_RUN_$*) \
	    --count $(HANDOFF_COMPARE_COUNT) > $(HANDOFF_WORK)/$*/compare.rpt; \
	status=$$?; cat $(HANDOFF_WORK)/$*/compare.rpt; exit $$status

# The comparison script against small inputs with known figures and faults
.PHONY: handoff-compare-test
handoff-compare-test: scripts/handoff_compare.py tests/handoff/test_handoff_compare.py
	$(PYTHON) tests/handoff/test_handoff_compare.py --script scripts/handoff_compare.py

# ---------------------------------------------------------------------------
# Clock reports
# ---------------------------------------------------------------------------

CLOCKS_DIR    := $(BUILD)/clocks
CLOCK_CORNERS := slow fast

.PHONY: clock-report $(HANDOFF_REVISIONS:%=clock-report-%)
clock-report: $(HANDOFF_REVISIONS:%=clock-report-%)

# One corner a session, as in the corner timing
$(HANDOFF_REVISIONS:%=clock-report-%): clock-report-%: flow/clock_report.tcl flow/settings.tcl flow/reports.tcl $(SDC_FILES)
	$(call check_layout,$*,$(TIMING_FILES))
	mkdir -p $(CLOCKS_DIR)/$*
	for corner in $(CLOCK_CORNERS); do \
	  rm -f $(CLOCKS_DIR)/$*/clocks_$$corner.rpt; \
	  CORNER=$$corner LAYOUT_DIR=$(LAYOUT_$*) CLOCK_REPORT=$(CLOCKS_DIR)/$*/clocks_$$corner.rpt \
	  SDC_FUNC=$(SDC_FUNC_$*) SDC_SHIFT=$(SDC_SHIFT_$*) \
	    $(call place_and_route,flow/clock_report.tcl,$(CLOCKS_DIR)/$*/clocks_$$corner.log) || exit 1; \
	  [ -s $(CLOCKS_DIR)/$*/clocks_$$corner.rpt ] || { echo "clock-report: no report at $$corner"; exit 1; }; \
	done
	cat $(CLOCKS_DIR)/$*/clocks_*.rpt

# ---------------------------------------------------------------------------
# Timing models against sign-off
# ---------------------------------------------------------------------------

# Each port's arc of the slow-corner model against the slack of the
# revision's whole sign-off run at the same port. The run's own netlist,
# parasitics and applied constraints are timed again one corner a session,
# so that every port has its worst slack.
SIGNOFF_RUN_base       := $(BUILD)/signoff/$(DESIGN)
SIGNOFF_RUN_production := $(BUILD)/signoff/$(DESIGN)_eco
SIGNOFF_RUN_grade150   := $(BUILD)/signoff/$(DESIGN)_150
SIGNOFF_RUN_grade150lp := $(BUILD)/signoff/$(DESIGN)_150lp

.PHONY: liberty-arcs $(HANDOFF_REVISIONS:%=liberty-arcs-%) liberty-arcs-test
liberty-arcs: $(HANDOFF_REVISIONS:%=liberty-arcs-%)

$(HANDOFF_REVISIONS:%=liberty-arcs-%): liberty-arcs-%: scripts/liberty_arcs.py flow/port_slack.tcl
	@test -s $(SIGNOFF_RUN_$*)/report.json || { echo "liberty-arcs: no sign-off run in $(SIGNOFF_RUN_$*)"; exit 1; }
	mkdir -p $(HANDOFF_WORK)/$*
	rm -f $(HANDOFF_WORK)/$*/ports_slow.tsv
	MODE=func CORNER=slow CORNER_NAME=slow_1p08V_125C SIGNOFF_RUN=$(SIGNOFF_RUN_$*) \
	PORT_SLACK=$(HANDOFF_WORK)/$*/ports_slow.tsv \
	    $(STA) -threads $(STA_THREADS) -no_init -no_splash -exit flow/port_slack.tcl \
	    > $(HANDOFF_WORK)/$*/ports_slow.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$*/ports_slow.log; exit 1; }
	! grep -E '^(Warning|Error)' $(HANDOFF_WORK)/$*/ports_slow.log
	grep -qx 'port_slack: func slow written' $(HANDOFF_WORK)/$*/ports_slow.log
	$(PYTHON) scripts/liberty_arcs.py --lib $(HANDOFF_DIR)/$*/$(DESIGN)_slow.lib --signoff $(SIGNOFF_RUN_$*) \
	    --ports $(HANDOFF_WORK)/$*/ports_slow.tsv --table $(HANDOFF_WORK)/$*/liberty_arcs.tsv

# The comparison script against a small model and run with known figures
# and faults
liberty-arcs-test: scripts/liberty_arcs.py tests/handoff/test_liberty_arcs.py
	$(PYTHON) tests/handoff/test_liberty_arcs.py --script scripts/liberty_arcs.py

# ---------------------------------------------------------------------------
# Metal density
# ---------------------------------------------------------------------------

# Drawn metal of each routing layer over the core of each revision's GDS,
# against the density rules of the kit's deck, for the chip's fill. The
# deck lays its process values over its defaults, and so does the script.
KIT_KLAYOUT    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DENSITY_LAYERS := $(KIT_KLAYOUT)/tech/sg13g2.lyp
DENSITY_RULES  := $(KIT_KLAYOUT)/tech/drc/rule_decks/sg13g2_tech_default.json \
                  $(KIT_KLAYOUT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
METAL_DENSITY  := scripts/metal_density.py

metal-density-base: final
metal-density-production: production

.PHONY: metal-density $(HANDOFF_REVISIONS:%=metal-density-%) metal-density-test
metal-density: $(HANDOFF_REVISIONS:%=metal-density-%)

$(HANDOFF_REVISIONS:%=metal-density-%): metal-density-%: $(METAL_DENSITY)
	$(call check_layout,$*,$(DESIGN).gds $(DESIGN).def)
	@mkdir -p $(LAYOUT_$*)/reports
	$(KLAYOUT_PYTHON) $(METAL_DENSITY) --gds $(LAYOUT_$*)/$(DESIGN).gds --def $(LAYOUT_$*)/$(DESIGN).def \
	    --layers $(DENSITY_LAYERS) --rules $(DENSITY_RULES) > $(LAYOUT_$*)/reports/metal_density.rpt.new \
	    || { cat $(LAYOUT_$*)/reports/metal_density.rpt.new; rm -f $(LAYOUT_$*)/reports/metal_density.rpt.new; exit 1; }
	@mv $(LAYOUT_$*)/reports/metal_density.rpt.new $(LAYOUT_$*)/reports/metal_density.rpt
	@cat $(LAYOUT_$*)/reports/metal_density.rpt

# The density script against small layouts with known figures and faults
metal-density-test: $(METAL_DENSITY) tests/density/test_metal_density.py
	$(KLAYOUT_PYTHON) tests/density/test_metal_density.py --script $(METAL_DENSITY) \
	    --layers $(DENSITY_LAYERS) --rules $(DENSITY_RULES)
