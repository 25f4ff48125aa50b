# ===========================================================================
# Makefile      synthesis, floorplan and placement of hawkweed_ecs
# ===========================================================================

DESIGN   := hawkweed_ecs
BUILD    := build
PYTHON   ?= python3
OPENROAD ?= openroad

include tools/flow.mk

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS       := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

TECH_LEF        := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF          := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS      := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SLOW_LIB        := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_SLOW_LIBS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
FAST_LIB        := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_FAST_LIBS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

export DESIGN PLATFORM_DIR TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB MACRO_SLOW_LIBS FAST_LIB MACRO_FAST_LIBS PYTHON

# ---------------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------------

RTL_LIST    := rtl/files.f
RTL_FILES   := $(shell [ -f $(RTL_LIST) ] && sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_LIST) | \
                 tr -s ' \t' '\n\n' | grep -v '^[-+]' | grep . | \
                 while read file; do [ -f "$$file" ] && echo "$$file" || echo "$(dir $(RTL_LIST))$$file"; done)
SDC_FUNC    := constraints/func.sdc
SDC_SHIFT   := constraints/shift.sdc
SDC_FILES   := $(wildcard constraints/*.sdc)

export SDC_FUNC SDC_SHIFT

# A variant of the design, such as a speed grade, names its own settings and
# the layout whose outline it keeps. Both then count among every stage's inputs.
VARIANT_SETTINGS ?=
OUTLINE_DEF      ?=
VARIANT_INPUTS   := $(VARIANT_SETTINGS) $(OUTLINE_DEF)

export VARIANT_SETTINGS OUTLINE_DEF

# ---------------------------------------------------------------------------
# Stage outputs
# ---------------------------------------------------------------------------

SYNTH_DIR     := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR     := $(BUILD)/place
CTS_DIR       := $(BUILD)/cts
GROUTE_DIR    := $(BUILD)/groute
ROUTE_DIR     := $(BUILD)/route
ECO_DIR       := $(BUILD)/eco
FINAL_DIR     := $(BUILD)/final

SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_DB  := $(FLOORPLAN_DIR)/$(DESIGN).odb
PLACE_DB      := $(PLACE_DIR)/$(DESIGN).odb
PLACE_DEF     := $(PLACE_DIR)/$(DESIGN).def
CTS_DB        := $(CTS_DIR)/$(DESIGN).odb
GROUTE_DB     := $(GROUTE_DIR)/$(DESIGN).odb
ROUTE_DB      := $(ROUTE_DIR)/$(DESIGN).odb
ECO_DB        := $(ECO_DIR)/$(DESIGN).odb
FINAL_DEF     := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS     := $(FINAL_DIR)/$(DESIGN).gds
FINAL_TIMING  := $(FINAL_DIR)/reports/timing_slow.rpt $(FINAL_DIR)/reports/timing_fast.rpt

FLOORPLAN_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/floorplan.tcl flow/tracks.tcl \
                     flow/macros.tcl flow/scan_swap.tcl flow/regions.tcl flow/pdn.tcl scripts/place_pins.py \
                     doc/interface.rst
PLACE_SCRIPTS     := flow/settings.tcl flow/libraries.tcl flow/place.tcl flow/scan_stitch.tcl \
                     flow/fanout_trees.tcl flow/scan_enable.tcl $(TOOL_HOOKS)/place.tcl
LAYOUT_SCRIPTS    := flow/settings.tcl flow/corners.tcl flow/reports.tcl flow/scan_enable.tcl
CTS_SCRIPTS       := $(LAYOUT_SCRIPTS) flow/cts.tcl $(TOOL_HOOKS)/cts.tcl
GROUTE_SCRIPTS    := $(LAYOUT_SCRIPTS) flow/groute.tcl
ROUTE_SCRIPTS     := $(LAYOUT_SCRIPTS) flow/route.tcl
ECO_SCRIPTS       := $(LAYOUT_SCRIPTS) flow/parasitics.tcl flow/eco.tcl
FINAL_SCRIPTS     := flow/settings.tcl flow/parasitics.tcl flow/final.tcl

.PHONY: all synth synth-modules floorplan place cts groute route eco final signoff-layout layout-images layout-study check-floorplan early images clean FORCE
all: place

synth:     $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place:     $(PLACE_DB)
cts:       $(CTS_DB)
groute:    $(GROUTE_DB)
route:     $(ROUTE_DB)
eco:       $(ECO_DB)
final:     $(FINAL_DEF) $(FINAL_TIMING) $(FINAL_GDS)

# ---------------------------------------------------------------------------
# Input checksums
# ---------------------------------------------------------------------------

# Dates of a fresh checkout mean nothing, so each stage follows a checksum of
# its inputs. The file is rewritten only when the sum changes.
define checksum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

$(SYNTH_DIR)/inputs.sha256: FORCE $(RTL_LIST) $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(TOOL_INPUTS) $(VARIANT_INPUTS)
	$(checksum)

$(FLOORPLAN_DIR)/inputs.sha256: FORCE $(SYNTH_NETLIST) $(SDC_FILES) $(FLOORPLAN_SCRIPTS) $(TOOL_INPUTS) $(VARIANT_INPUTS)
	$(checksum)

$(PLACE_DIR)/inputs.sha256: FORCE $(FLOORPLAN_DB) $(SDC_FILES) $(PLACE_SCRIPTS) $(TOOL_INPUTS) $(VARIANT_INPUTS)
	$(checksum)

$(CTS_DIR)/inputs.sha256: FORCE $(PLACE_DB) $(SDC_FILES) $(CTS_SCRIPTS) $(TOOL_INPUTS) $(VARIANT_INPUTS)
	$(checksum)

$(GROUTE_DIR)/inputs.sha256: FORCE $(CTS_DB) $(SDC_FILES) $(GROUTE_SCRIPTS) $(TOOL_INPUTS) $(VARIANT_INPUTS)
	$(checksum)

$(ROUTE_DIR)/inputs.sha256: FORCE $(GROUTE_DB) $(SDC_FILES) $(ROUTE_SCRIPTS) $(TOOL_INPUTS) $(VARIANT_INPUTS)
	$(checksum)

$(ECO_DIR)/inputs.sha256: FORCE $(ROUTE_DB) $(SDC_FILES) $(ECO_SCRIPTS) $(TOOL_INPUTS) $(VARIANT_INPUTS)
	$(checksum)

$(FINAL_DIR)/inputs.sha256: FORCE $(ECO_DB) $(FINAL_SCRIPTS) $(TOOL_INPUTS) $(VARIANT_INPUTS)
	$(checksum)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(DESIGN)"
	@rm -f $@
	RTL_LIST=$(RTL_LIST) SYNTH_SDC=$(SDC_FUNC) SYNTH_NETLIST=$@ \
	SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_REPORTS=$(SYNTH_DIR)/reports SYNTH_THREADS=$(SYNTH_THREADS) \
	    $(call synthesize,$(SYNTH_DIR)/synth.log)

# The same sources built with every module kept, for cell counts and area by
# module. Its netlist is not used.
synth-modules: $(SYNTH_DIR)/inputs.sha256
	RTL_LIST=$(RTL_LIST) SYNTH_SDC=$(SDC_FUNC) SYNTH_NETLIST=$(SYNTH_DIR)/modules/$(DESIGN).v \
	SYNTH_STAGES=$(SYNTH_DIR)/modules/stages SYNTH_REPORTS=$(SYNTH_DIR)/modules SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_KEEP_HIERARCHY=1 $(call synthesize,$(SYNTH_DIR)/modules.log)
	$(PYTHON) $(MODULE_REPORT) $(SYNTH_DIR)/modules/cell_usage.rpt $(DESIGN) > $(SYNTH_DIR)/modules/modules.rpt

# ---------------------------------------------------------------------------
# Floorplan, pins, scan swap and power grid
# ---------------------------------------------------------------------------

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256
	@echo "floorplan: $(DESIGN)"
	@rm -f $@
	NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(FLOORPLAN_DIR) \
	    $(call place_and_route,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)

# ---------------------------------------------------------------------------
# Placement, scan stitching and design repair
# ---------------------------------------------------------------------------

$(PLACE_DB): $(PLACE_DIR)/inputs.sha256
	@echo "place: $(DESIGN)"
	@rm -f $@
	FLOORPLAN_DB=$(FLOORPLAN_DB) SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(PLACE_DIR) \
	    $(call place_and_route,flow/place.tcl,$(PLACE_DIR)/place.log)

# ---------------------------------------------------------------------------
# Clock trees, early bank clocks and timing repair
# ---------------------------------------------------------------------------

$(CTS_DB): $(CTS_DIR)/inputs.sha256
	@echo "cts: $(DESIGN)"
	@rm -f $@
	PLACE_DB=$(PLACE_DB) STAGE_DIR=$(CTS_DIR) \
	    $(call place_and_route,flow/cts.tcl,$(CTS_DIR)/cts.log)

# ---------------------------------------------------------------------------
# Global route, antennas and timing on the routes
# ---------------------------------------------------------------------------

$(GROUTE_DB): $(GROUTE_DIR)/inputs.sha256
	@echo "groute: $(DESIGN)"
	@rm -f $@
	CTS_DB=$(CTS_DB) STAGE_DIR=$(GROUTE_DIR) \
	    $(call place_and_route,flow/groute.tcl,$(GROUTE_DIR)/groute.log)

# ---------------------------------------------------------------------------
# Detailed route, fill cells and layout checks
# ---------------------------------------------------------------------------

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha256
	@echo "route: $(DESIGN)"
	@rm -f $@
	GROUTE_DB=$(GROUTE_DB) STAGE_DIR=$(ROUTE_DIR) \
	    $(call place_and_route,flow/route.tcl,$(ROUTE_DIR)/route.log)

# ---------------------------------------------------------------------------
# Repairs of the routed layout on extracted parasitics
# ---------------------------------------------------------------------------

$(ECO_DB): $(ECO_DIR)/inputs.sha256
	@echo "eco: $(DESIGN)"
	@rm -f $@
	ROUTE_DB=$(ROUTE_DB) STAGE_DIR=$(ECO_DIR) \
	    $(call place_and_route,flow/eco.tcl,$(ECO_DIR)/eco.log)

# ---------------------------------------------------------------------------
# Sign-off files: DEF, netlist, parasitics, timing and GDS
# ---------------------------------------------------------------------------

KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CELL_GDS       := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

$(FINAL_DEF): $(FINAL_DIR)/inputs.sha256
	@echo "final: $(DESIGN)"
	@rm -f $@
	LAYOUT_DB=$(ECO_DB) FINAL_DIR=$(FINAL_DIR) \
	    $(call place_and_route,flow/final.tcl,$(FINAL_DIR)/final.log)

# Each corner is timed in a session of its own.
$(FINAL_DIR)/reports/timing_%.rpt: $(FINAL_DEF) $(SDC_FILES) flow/settings.tcl flow/corner_timing.tcl flow/reports.tcl
	CORNER=$* FINAL_DIR=$(FINAL_DIR) \
	    $(call place_and_route,flow/corner_timing.tcl,$(FINAL_DIR)/timing_$*.log)

$(FINAL_GDS): $(FINAL_DEF) scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) --out $@

signoff-layout: $(FINAL_DEF) $(FINAL_GDS)
	signoff run signoff/$(DESIGN).toml -D final=$(FINAL_DIR) -D synth=$(SYNTH_DIR) \
	    --only slack,electrical,clocks,placement,macros,grid,routing,antenna --out $(BUILD)/signoff_pnr

# ---------------------------------------------------------------------------
# Checks and pictures
# ---------------------------------------------------------------------------

# The placed layout by default; FLOORPLAN_DEF names a later one.
FLOORPLAN_DEF ?= $(PLACE_DEF)

check-floorplan: $(PLACE_DB)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --settings flow/settings.tcl $(VARIANT_SETTINGS) \
	    --netlist $(SYNTH_NETLIST) --lef $(SC_LEF) $(MACRO_LEFS) $(if $(OUTLINE_DEF),--outline-def $(OUTLINE_DEF))

early: $(PLACE_DB)
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DEF)

images: $(PLACE_DB)
	QT_QPA_PLATFORM=offscreen DEF=$(PLACE_DEF) IMAGE_DIR=$(PLACE_DIR)/images \
	    $(OPENROAD) -gui -no_splash flow/images.tcl > $(PLACE_DIR)/images.log 2>&1

layout-images: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) IMAGE_DIR=$(FINAL_DIR)/images \
	    $(OPENROAD) -gui -no_splash flow/layout_image.tcl > $(FINAL_DIR)/images.log 2>&1

# Overflow edges, drop zones and queue paths of the global route, with the
# congestion map, the pair 3 cells and the input strip of the routed layout
STUDY_DIR := $(BUILD)/study

layout-study: $(GROUTE_DB) $(FINAL_DEF) flow/study_groute.tcl flow/study_images.tcl
	mkdir -p $(STUDY_DIR)
	GROUTE_DB=$(GROUTE_DB) STUDY_DIR=$(STUDY_DIR) \
	    $(call place_and_route,flow/study_groute.tcl,$(STUDY_DIR)/study.log)
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) GCELLS=$(STUDY_DIR)/gcells.txt IMAGE_DIR=$(STUDY_DIR)/images \
	    $(OPENROAD) -gui -no_splash flow/study_images.tcl > $(STUDY_DIR)/images.log 2>&1

# Replay cases of the testbench, written by the reference model
.PHONY: cases
cases:
	$(PYTHON) model/gen_cases.py

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(GROUTE_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

include handoff.mk

include ci.mk
include eco/eco.mk
include grade150/grade.mk
include grade150lp/lp.mk
include tb/bench.mk
include tools/sim.mk
include tools/checks.mk
