# ===========================================================================
# eco.mk      production stepping ECO of the signed-off layout
# ===========================================================================

$(if $(FINAL_DIR),,$(error eco.mk must be included after the stage outputs))

# ---------------------------------------------------------------------------
# Constraints, scripts and outputs
# ---------------------------------------------------------------------------

ECO_SDC_FUNC  := eco/func.sdc
ECO_SDC_SHIFT := eco/shift.sdc
ECO_SDC_FILES := $(ECO_SDC_FUNC) $(ECO_SDC_SHIFT) $(SDC_FILES)

ECO_WORK_DIR   := $(BUILD)/eco_work
PRODUCTION_DIR := $(BUILD)/production

BASE_DB        := $(FINAL_DIR)/$(DESIGN).odb
BASE_SPEFS     := $(FINAL_DIR)/slow.spef $(FINAL_DIR)/fast.spef
ECO_WORK_DB    := $(ECO_WORK_DIR)/$(DESIGN).odb
PRODUCTION_DEF := $(PRODUCTION_DIR)/$(DESIGN).def
PRODUCTION_GDS := $(PRODUCTION_DIR)/$(DESIGN).gds
PRODUCTION_TIMING := $(PRODUCTION_DIR)/reports/timing_slow.rpt $(PRODUCTION_DIR)/reports/timing_fast.rpt
PRODUCTION_CHANGE := $(PRODUCTION_DIR)/reports/change.rpt

PRODUCTION_SCRIPTS := flow/settings.tcl flow/corners.tcl flow/reports.tcl eco/production.tcl
ECO_REPORT  := eco/eco_report.py

.PHONY: production signoff-production signoff-production-layout
production: $(PRODUCTION_DEF) $(PRODUCTION_TIMING) $(PRODUCTION_GDS) $(PRODUCTION_CHANGE)

# The final stage writes these beside its DEF
$(BASE_DB) $(BASE_SPEFS): $(FINAL_DEF) ;

# ---------------------------------------------------------------------------
# Input checksums
# ---------------------------------------------------------------------------

$(ECO_WORK_DIR)/inputs.sha256: FORCE $(BASE_DB) $(BASE_SPEFS) $(ECO_SDC_FILES) $(PRODUCTION_SCRIPTS) $(TOOL_INPUTS)
	$(checksum)

$(PRODUCTION_DIR)/inputs.sha256: FORCE $(ECO_WORK_DB) $(FINAL_SCRIPTS) $(TOOL_INPUTS)
	$(checksum)

# ---------------------------------------------------------------------------
# Repairs on a copy of the signed-off database
# ---------------------------------------------------------------------------

$(ECO_WORK_DB): $(ECO_WORK_DIR)/inputs.sha256
	@echo "production eco: $(DESIGN)"
	@rm -f $@
	cp $(BASE_DB) $(ECO_WORK_DIR)/base.odb
	BASE_DB=$(ECO_WORK_DIR)/base.odb BASE_SPEF_DIR=$(FINAL_DIR) ECO_WORK=$(ECO_WORK_DIR) \
	SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT) \
	    $(call place_and_route,eco/production.tcl,$(ECO_WORK_DIR)/production.log)
	rm -f $(ECO_WORK_DIR)/base.odb

# ---------------------------------------------------------------------------
# Production files: DEF, netlist, parasitics, timing and GDS
# ---------------------------------------------------------------------------

$(PRODUCTION_DEF): $(PRODUCTION_DIR)/inputs.sha256
	@echo "production: $(DESIGN)"
	@rm -f $@
	LAYOUT_DB=$(ECO_WORK_DB) FINAL_DIR=$(PRODUCTION_DIR) \
	    $(call place_and_route,flow/final.tcl,$(PRODUCTION_DIR)/final.log)

$(PRODUCTION_DIR)/reports/timing_%.rpt: $(PRODUCTION_DEF) $(ECO_SDC_FILES) flow/settings.tcl flow/corner_timing.tcl flow/reports.tcl
	CORNER=$* FINAL_DIR=$(PRODUCTION_DIR) SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT) \
	    $(call place_and_route,flow/corner_timing.tcl,$(PRODUCTION_DIR)/timing_$*.log)

$(PRODUCTION_GDS): $(PRODUCTION_DEF) scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(PRODUCTION_DEF) --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) --out $@

# Touched cells, hold buffers and moves against the base layout
$(PRODUCTION_CHANGE): $(PRODUCTION_DEF) $(FINAL_DEF) $(ECO_REPORT)
	@mkdir -p $(@D)
	$(PYTHON) $(ECO_REPORT) --base $(FINAL_DEF) --eco $(PRODUCTION_DEF) --lef $(SC_LEF) > $@.new \
	    || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# The change report against small layouts with known faults
.PHONY: eco-report-test
eco-report-test: $(ECO_REPORT) tests/eco/test_eco_report.py
	$(PYTHON) tests/eco/test_eco_report.py --report $(ECO_REPORT) --lef $(SC_LEF)

# ---------------------------------------------------------------------------
# Sign-off of the production layout
# ---------------------------------------------------------------------------

ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml

signoff-production: production
	signoff run $(ECO_SIGNOFF_CONFIG) -D production=$(PRODUCTION_DIR) -D synth=$(SYNTH_DIR)

signoff-production-layout: production
	signoff run $(ECO_SIGNOFF_CONFIG) -D production=$(PRODUCTION_DIR) -D synth=$(SYNTH_DIR) \
	    --only slack,electrical,frozen,placement,routing --out $(BUILD)/so_eco_layout

# The ECO's input: the base layout timed under the production limits
.PHONY: signoff-eco-input eco-hold-table
signoff-eco-input: final
	signoff run $(ECO_SIGNOFF_CONFIG) -D production=$(FINAL_DIR) -D synth=$(SYNTH_DIR) \
	    --only slack,electrical --out $(BUILD)/so_eco_input

# Hold slack at the fast corner of every endpoint that the ECO changed, from
# the two runs above; none may end under the input's worst
eco-hold-table: scripts/hold_compare.py
	$(PYTHON) scripts/hold_compare.py --before $(BUILD)/so_eco_input/timing --after $(BUILD)/so_eco_layout/timing \
	    --out $(PRODUCTION_DIR)/reports/hold_changes.csv

# Picture of the production layout
.PHONY: production-images
production-images: $(PRODUCTION_DEF)
	QT_QPA_PLATFORM=offscreen DEF=$(PRODUCTION_DEF) IMAGE_DIR=$(PRODUCTION_DIR)/images \
	    $(OPENROAD) -gui -no_splash flow/layout_image.tcl > $(PRODUCTION_DIR)/images.log 2>&1
