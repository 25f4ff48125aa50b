# ===========================================================================
# lp.mk         low-power revision of the 150 MHz grade
# ===========================================================================

$(if $(GRADE),,$(error lp.mk must be included after grade150/grade.mk))

# ---------------------------------------------------------------------------
# Folders, RTL and settings
# ---------------------------------------------------------------------------

# The revision is the grade at the same period, in the base layout's outline
# and pins, with clock gates on registers that rarely change. Its RTL is the
# released RTL with the patch of its folder applied, in its build folder;
# its constraints are the grade's, and its settings are read after the
# grade's. The released grade's files are not touched.
LP             := grade150lp
LP_BUILD       := $(BUILD)/$(LP)
LP_CONFIG      := signoff/$(DESIGN)_150lp.toml
LP_FINAL       := $(LP_BUILD)/final
LP_PATCH       := $(LP)/rtl.patch
LP_RTL         := $(LP_BUILD)/rtl
LP_RTL_LIST    := $(LP_RTL)/files.f

LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) RTL_LIST=$(LP_RTL_LIST) \
    SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT) \
    SDC_FILES="$(GRADE_SDC_FUNC) $(GRADE_SDC_SHIFT) $(SDC_FILES)" \
    VARIANT_SETTINGS="$(GRADE)/settings.tcl $(LP)/settings.tcl" OUTLINE_DEF=$(FINAL_DEF)

# The patched copy of the RTL. Every hunk must apply exactly (no fuzz, no
# offset), and the file list names the copies, as the revision's design
# description does.
$(LP_RTL_LIST): $(RTL_LIST) $(RTL_FILES) $(LP_PATCH)
	rm -rf $(LP_RTL).new
	mkdir -p $(LP_RTL).new
	cp $(RTL_FILES) $(LP_RTL).new/
	patch --fuzz=0 --no-backup-if-mismatch -s -p2 -d $(LP_RTL).new < $(LP_PATCH) > $(LP_RTL).new.log 2>&1 \
	    || { cat $(LP_RTL).new.log; exit 1; }
	! grep -i 'offset\|fuzz' $(LP_RTL).new.log
	sed 's@^rtl/@$(LP_RTL)/@' $(RTL_LIST) > $(LP_RTL).new/files.f
	rm -rf $(LP_RTL) && mv $(LP_RTL).new $(LP_RTL)
	@echo "lp-rtl: $(LP_PATCH) applied to $(LP_RTL)"

.PHONY: lp-rtl lowpower lowpower-synth lowpower-floorplan lowpower-place lowpower-cts lowpower-groute \
        lowpower-route lowpower-eco lowpower-final
lp-rtl: $(LP_RTL_LIST)

# A target lowpower-STAGE runs the flow up to that stage.
lowpower: lowpower-final

lowpower-synth lowpower-floorplan lowpower-place lowpower-cts lowpower-groute lowpower-route lowpower-eco \
lowpower-final: lowpower-%: $(FINAL_DEF) $(LP_RTL_LIST)
	$(LP_MAKE) $*

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The whole sign-off and the project's own checks, as for the grade, with
# the four-state reset check on the patched RTL and the patched units
# against the released ones. The released RTL against the revision's whole
# netlist (lowpower-rtl-equivalence) is left out: the checker did not
# decide it in its 30-minute budget (run R23), so it is a target of its own.
.PHONY: signoff-lowpower lowpower-routed lowpower-power
signoff-lowpower: lowpower
	@echo "=== sign-off: 150 MHz grade, low-power revision"
	signoff run $(LP_CONFIG) -D final=$(LP_FINAL) -D synth=$(LP_BUILD)/synth $(SIGNOFF_FLAGS) ; status=$$?; \
	$(MAKE) --no-print-directory xcheck XCHECK_LIST=$(LP_RTL_LIST) XCHECK_DIR=$(LP_BUILD)/xcheck || status=1; \
	$(MAKE) --no-print-directory lowpower-unit-equivalence || status=1; \
	$(LP_MAKE) scan-sim check-floorplan || status=1; \
	$(LP_MAKE) equivalence EQ_NETLIST=$(LP_FINAL)/$(DESIGN).v || status=1; \
	$(PYTHON) scripts/check_flow.py --route $(LP_BUILD)/route --final $(LP_FINAL) || status=1; \
	exit $$status

# The released RTL against the revision's routed netlist, built from the
# patched RTL. With the proof of that netlist against the patched RTL
# (equivalence above), both RTLs would be proven equal to one netlist.
# Without a reset the checker found no relation between the registers, and
# with both resets held for 4 ticks it used up its 1,800 s budget (exit 2
# both times, run R23), so this proof is open.
.PHONY: lowpower-rtl-equivalence
lowpower-rtl-equivalence: lowpower
	$(LP_MAKE) equivalence EQ_RTL_FILES="$(RTL_FILES)" EQ_NETLIST=$(LP_FINAL)/$(DESIGN).v \
	    EQ_DIR=$(LP_BUILD)/equivalence_released EQ_RESET="core_rst_n: 0, fab_rst_n: 0"

# The patch changes two units. Each patched unit, synthesized on its own,
# against the released unit, from the unit's reset on: with the proof of
# the routed netlist against the patched RTL, this takes the released RTL
# to the revision unit by unit. The other units are the released files.
LP_UNITS := ecs_chan_regs ecs_grid
LP_UNIT_FILES_ecs_chan_regs := ecs_clock_gate.sv ecs_chan_regs.sv
LP_UNIT_FILES_ecs_grid      := ecs_clock_gate.sv ecs_sram_grid.sv ecs_grid.sv

.PHONY: lowpower-unit-equivalence
lowpower-unit-equivalence: $(LP_RTL_LIST)
	@for file in $(notdir $(RTL_FILES)); do \
	  case " $(foreach unit,$(LP_UNITS),$(LP_UNIT_FILES_$(unit))) " in *" $$file "*) continue;; esac; \
	  cmp -s rtl/$$file $(LP_RTL)/$$file || { echo "lowpower-unit-equivalence: $$file is patched but not proven"; exit 1; }; \
	done
	$(foreach unit,$(LP_UNITS),$(MAKE) --no-print-directory unit-equivalence EQ_UNIT=$(unit) \
	    EQ_UNIT_DIR=$(LP_BUILD)/unit_equivalence/$(unit) \
	    EQ_UNIT_GOLDEN="$(addprefix rtl/,$(LP_UNIT_FILES_$(unit)))" \
	    EQ_UNIT_REVISED="$(addprefix $(LP_RTL)/,$(LP_UNIT_FILES_$(unit)))" &&) true

# Router markers, antennas and slack of the routed layout
lowpower-routed: lowpower
	$(PYTHON) scripts/check_flow.py --route $(LP_BUILD)/route --final $(LP_FINAL)

# The sign-off command's power check alone, and the power by class and
# register group of that run
LP_POWER_RUN := $(BUILD)/signoff/lowpower-power

lowpower-power: lowpower
	signoff run $(LP_CONFIG) -D final=$(LP_FINAL) -D synth=$(LP_BUILD)/synth --only power --out $(LP_POWER_RUN)
	$(PYTHON) scripts/power_profile.py $(LP_POWER_RUN)

# The hand-off views, clock reports and metal density of handoff.mk build
# the revision's layout first.
handoff-grade150lp clock-report-grade150lp metal-density-grade150lp: lowpower

# ---------------------------------------------------------------------------
# Power profile of the released grade
# ---------------------------------------------------------------------------

# The grade's power by class and register group, from its own sign-off run
# (build/signoff/hawkweed_ecs_150 after make signoff-grade), or from a run of
# the power check alone when there is none
GRADE_POWER_RUN := $(BUILD)/signoff/grade-power

.PHONY: grade-power-profile
grade-power-profile: grade
	signoff run $(GRADE_CONFIG) -D final=$(GRADE_FINAL) -D synth=$(GRADE_BUILD)/synth --only power \
	    --out $(GRADE_POWER_RUN)
	$(PYTHON) scripts/power_profile.py $(GRADE_POWER_RUN)
