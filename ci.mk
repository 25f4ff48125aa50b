# ===========================================================================
# ci.mk         continuous integration and sign-off targets
# ===========================================================================

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_DIR         := $(BUILD)/ci

# ---------------------------------------------------------------------------
# CI steps
# ---------------------------------------------------------------------------

# Each step runs whatever failed before it, and the summary line counts them.
# Each step's line gives its result and its wall time. The two speed-grade
# revisions' flows (ci-grade, ci-lowpower) stay out of CI: with them CI
# took 3,003 s from a clean checkout with the machine to itself (run R28),
# over the 35 minutes that allow them in it. `make ci-grades` runs them
# with the same summary, and `make signoff` runs both flows and the same
# router-marker and slack checks.
CI_STEPS        := docs model function units mutants flow routed layout early floorplan equivalence production density handoff
CI_GRADE_STEPS  := grade lowpower

.PHONY: ci ci-grades $(addprefix ci-,$(CI_STEPS) $(CI_GRADE_STEPS))

# $(1): steps, $(2): result folder
define ci_steps
@mkdir -p $(2); rm -f $(2)/*.result; \
for step in $(1); do \
  echo "=== ci-$$step"; start=$$(date +%s); \
  if $(MAKE) --no-print-directory ci-$$step; then \
    echo pass > $(2)/$$step.result; \
  else \
    echo fail > $(2)/$$step.result; echo "ci-$$step FAILED"; \
  fi; \
  echo "=== ci-$$step: $$(cat $(2)/$$step.result), $$(( $$(date +%s) - start )) s"; \
done; \
passed=$$(grep -l pass $(2)/*.result | wc -l); \
failed=$$(grep -l fail $(2)/*.result | wc -l); \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

ci:
	$(call ci_steps,$(CI_STEPS),$(CI_DIR))

ci-grades:
	$(call ci_steps,$(CI_GRADE_STEPS),$(CI_DIR)/grades)

# Markdown tables and local links of the README, and the check's own test
ci-docs:
	$(MAKE) --no-print-directory docs-check

.PHONY: docs-check
docs-check:
	$(PYTHON) tests/docs/test_check_markdown.py
	$(PYTHON) scripts/check_markdown.py README.md

# Reference model against hand-computed values
ci-model:
	$(PYTHON) model/test_model.py

# Lock, design, bench, coverage and mutants by the sign-off command
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

# UPDATES read past 2^21 in the base and low-power RTL, which the bench
# cannot count to in its run time, and the bit 21 mutant caught in both
ci-units: lp-rtl
	$(MAKE) --no-print-directory unit-updates unit-updates-mutant
	$(MAKE) --no-print-directory unit-updates unit-updates-mutant \
	    CHAN_REGS_RTL=$(LP_RTL)/ecs_chan_regs.sv UNIT_DIR=$(BUILD)/units/lp

# The top-level bench's runs that the sign-off command's bench does not
# hold (it takes at most 12), each on the RTL and on a one-line fault of it
# that the run must show at the ports (tools/sim.mk)
ci-mutants:
	$(MAKE) --no-print-directory bench-mutants

# The flow at full size through detailed routing and the GDS
ci-flow:
	$(MAKE) --no-print-directory final

# Router markers, antennas and slack not listed in signoff/pending
ci-routed: final
	$(PYTHON) scripts/check_flow.py --route $(ROUTE_DIR) --final $(FINAL_DIR)

# Illegal macros, unconnected supplies and unrouted nets
ci-layout: final
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing --out $(BUILD)/signoff/ci-layout

# Constraints and taps of the placed layout
ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF)

# Floorplan and scan targets of the placed layout
ci-floorplan: place
	$(MAKE) --no-print-directory check-floorplan

# Last netlist of the flow against the RTL
ci-equivalence: final
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(FINAL_DIR)/$(DESIGN).v

# Production stepping ECO on the routed base: its change report and the
# report's own test, router markers and slack, and its netlist against the RTL
ci-production: final
	$(MAKE) --no-print-directory eco-report-test production
	$(PYTHON) scripts/check_flow.py --route $(ECO_WORK_DIR) --final $(PRODUCTION_DIR)
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PRODUCTION_DIR)/$(DESIGN).v

# The density script against small layouts with known figures and faults
ci-density:
	$(MAKE) --no-print-directory metal-density-test

# The hand-off comparison and Liberty arc scripts against small inputs with
# known figures and faults
ci-handoff:
	$(MAKE) --no-print-directory handoff-compare-test liberty-arcs-test

# The 150 MHz grade's flow through routing in the base outline, with its
# router markers, antennas and slack
ci-grade: final
	$(MAKE) --no-print-directory grade-routed

# The grade's low-power revision: its RTL patch, its flow through routing
# in the base outline, and its router markers, antennas and slack
ci-lowpower: final
	$(MAKE) --no-print-directory lowpower-routed

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The whole sign-off of both revisions, of the 150 MHz grade and of its
# low-power revision, and the project's own checks on each, outside CI: the
# base from the final stage, the production stepping from its ECO, the grade
# from its own flow (grade150/grade.mk) and the low-power revision from the
# grade's flow on its patched RTL (grade150lp/lp.mk). SIGNOFF_FLAGS passes
# --record or --release to every run. The four-state reset check runs on the released RTL, which the base,
# the production stepping and the grade share, and on the patched RTL.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-base signoff-eco
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-grade || status=1; \
	$(MAKE) --no-print-directory signoff-lowpower || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: all four PASS"; else echo "signoff: FAIL"; fi; \
	exit $$status

signoff-base: final
	@echo "=== sign-off: base"
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) ; status=$$?; \
	$(MAKE) --no-print-directory xcheck scan-sim check-floorplan || status=1; \
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(FINAL_DIR)/$(DESIGN).v || status=1; \
	$(PYTHON) scripts/check_flow.py --route $(ROUTE_DIR) --final $(FINAL_DIR) || status=1; \
	exit $$status

signoff-eco: production
	@echo "=== sign-off: production stepping"
	signoff run $(ECO_SIGNOFF_CONFIG) -D production=$(PRODUCTION_DIR) -D synth=$(SYNTH_DIR) $(SIGNOFF_FLAGS) ; status=$$?; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(PRODUCTION_DIR)/$(DESIGN).v SCAN_DEF=$(PRODUCTION_DEF) || status=1; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(PRODUCTION_DEF) || status=1; \
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PRODUCTION_DIR)/$(DESIGN).v || status=1; \
	$(PYTHON) scripts/check_flow.py --route $(ECO_WORK_DIR) --final $(PRODUCTION_DIR) || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# The kit's full DRC deck
# ---------------------------------------------------------------------------

# Sign-off's drc check with the kit's extra rules, which the release
# configurations leave out for run time, on each revision's GDS. The
# configuration is a copy of the revision's own with extra_rules set. Two
# jobs at a time, since four side by side ran out of memory; drc-full runs
# the base and the production stepping, drc-full-grade150 the grade and
# drc-full-grade150lp the grade's low-power revision.
DRC_FULL_DIR := $(BUILD)/drc_full
# Cores of one deck; two decks side by side take 2 each, one alone up to 8.
DRC_FULL_JOBS ?= 2

.PHONY: drc-full drc-full-base drc-full-production drc-full-grade150 drc-full-grade150lp
drc-full: drc-full-base drc-full-production

drc-full-base: final
drc-full-production: production
drc-full-grade150: grade
drc-full-grade150lp: lowpower

drc-full-base drc-full-production drc-full-grade150 drc-full-grade150lp: drc-full-%:
	mkdir -p $(DRC_FULL_DIR)/config
	sed 's/^extra_rules = false$$/extra_rules = true/' $(DRC_CONFIG_$*) > $(DRC_FULL_DIR)/config/$(notdir $(DRC_CONFIG_$*))
	grep -qx 'extra_rules = true' $(DRC_FULL_DIR)/config/$(notdir $(DRC_CONFIG_$*))
	signoff run $(DRC_FULL_DIR)/config/$(notdir $(DRC_CONFIG_$*)) $(DRC_VARS_$*) --only drc -j $(DRC_FULL_JOBS) --out $(DRC_FULL_DIR)/$*

DRC_CONFIG_base        = $(SIGNOFF_CONFIG)
DRC_CONFIG_production  = $(ECO_SIGNOFF_CONFIG)
DRC_VARS_base          = -D final=$(FINAL_DIR)
DRC_VARS_production    = -D production=$(PRODUCTION_DIR)
DRC_CONFIG_grade150    = $(GRADE_CONFIG)
DRC_VARS_grade150      = -D final=$(GRADE_FINAL) -D synth=$(GRADE_BUILD)/synth
DRC_CONFIG_grade150lp  = $(LP_CONFIG)
DRC_VARS_grade150lp    = -D final=$(LP_FINAL) -D synth=$(LP_BUILD)/synth

