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

export DESIGN PLATFORM_DIR TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB MACRO_SLOW_LIBS PYTHON

# ---------------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------------

RTL_LIST    := rtl/files.f
RTL_FILES   := $(shell [ -f $(RTL_LIST) ] && sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_LIST) | \
                 tr -s ' \t' '\n\n' | grep -v '^[-+]' | grep . | \
                 while read file; do [ -f "$$file" ] && echo "$$file" || echo "$(dir $(RTL_LIST))$$file"; done)
SDC_FUNC    := constraints/func.sdc
SDC_FILES   := $(wildcard constraints/*.sdc)

# ---------------------------------------------------------------------------
# Stage outputs
# ---------------------------------------------------------------------------

SYNTH_DIR     := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR     := $(BUILD)/place

SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_DB  := $(FLOORPLAN_DIR)/$(DESIGN).odb
PLACE_DB      := $(PLACE_DIR)/$(DESIGN).odb
PLACE_DEF     := $(PLACE_DIR)/$(DESIGN).def

FLOORPLAN_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/floorplan.tcl flow/tracks.tcl \
                     flow/macros.tcl flow/scan_swap.tcl flow/regions.tcl flow/pdn.tcl scripts/place_pins.py \
                     doc/interface.rst
PLACE_SCRIPTS     := flow/settings.tcl flow/libraries.tcl flow/place.tcl flow/scan_stitch.tcl \
                     flow/scan_enable.tcl

.PHONY: all synth synth-modules floorplan place check-floorplan early images clean FORCE
all: place

synth:     $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place:     $(PLACE_DB)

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

$(SYNTH_DIR)/inputs.sha256: FORCE $(RTL_LIST) $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(TOOL_INPUTS)
	$(checksum)

$(FLOORPLAN_DIR)/inputs.sha256: FORCE $(SYNTH_NETLIST) $(SDC_FILES) $(FLOORPLAN_SCRIPTS) $(TOOL_INPUTS)
	$(checksum)

$(PLACE_DIR)/inputs.sha256: FORCE $(FLOORPLAN_DB) $(SDC_FILES) $(PLACE_SCRIPTS) $(TOOL_INPUTS)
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
# Checks and pictures
# ---------------------------------------------------------------------------

check-floorplan: $(PLACE_DB)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DEF) --settings flow/settings.tcl \
	    --netlist $(SYNTH_NETLIST) --lef $(SC_LEF) $(MACRO_LEFS)

early: $(PLACE_DB)
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DEF)

images: $(PLACE_DB)
	QT_QPA_PLATFORM=offscreen DEF=$(PLACE_DEF) IMAGE_DIR=$(PLACE_DIR)/images \
	    $(OPENROAD) -gui -no_splash flow/images.tcl > $(PLACE_DIR)/images.log 2>&1

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR)

include ci.mk
include tb/bench.mk
include tools/sim.mk
include tools/checks.mk
