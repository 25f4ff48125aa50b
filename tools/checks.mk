# ===========================================================================
# checks.mk      equivalence and scan shift checks of the layout
# ===========================================================================

$(if $(PLACE_DIR),,$(error checks.mk must be included after the stage outputs))

.PHONY: netlist eqcheck scan-sim

# ---------------------------------------------------------------------------
# Netlist of the placed database (laypnr)
# ---------------------------------------------------------------------------

PLACE_NETLIST := $(PLACE_DIR)/$(DESIGN).v
PLACE_CHAINS  := $(PLACE_DIR)/reports/scan_chains.rpt

netlist: $(PLACE_NETLIST)

$(PLACE_NETLIST): $(PLACE_DB)
	@rm -f $@
	LAYOUT_DB=$(PLACE_DB) LAYOUT_NETLIST=$@ \
	    $(call place_and_route,tools/write_netlist.tcl,$(PLACE_DIR)/netlist.log)
	@test -s $@ || { echo "netlist: $@ is empty"; exit 1; }

# Placement writes these beside its database
$(PLACE_DEF) $(PLACE_CHAINS): $(PLACE_DB) ;

# ---------------------------------------------------------------------------
# Equivalence with the RTL (gatesyn ref, eqcheck)
# ---------------------------------------------------------------------------

# EQ_RTL_FILES names other RTL than the flow's, such as the released RTL
# against a revision's netlist built from patched RTL.
EQ_NETLIST   ?= $(PLACE_NETLIST)
EQ_RTL_FILES ?= $(RTL_FILES)
EQ_DIR       ?= $(BUILD)/eqcheck
# A reset map such as 'core_rst_n: 0', held for EQ_RESET_CYCLES ticks, for
# a claim from the reset on
EQ_RESET        ?=
EQ_RESET_CYCLES ?= 4
EQ_WALL    ?= 1800
EQ_THREADS ?= 4
EQ_REMOVED := scan_out
EQ_LIBS     = $(SLOW_LIB) $(MACRO_SLOW_LIBS)

comma := ,
quoted_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder of build/eqcheck with its inputs
# one level down. The outer time-out only catches a hung run.
eqcheck: $(EQ_NETLIST) $(SYNTH_NETLIST) $(EQ_LIBS)
	@echo "eqcheck: $(EQ_NETLIST) against $(if $(filter $(RTL_FILES),$(EQ_RTL_FILES)),$(RTL_LIST),$(EQ_RTL_FILES))"
	@test -d $(SYNTH_DIR)/stages || { echo "eqcheck: no synthesis stages in $(SYNTH_DIR)/stages"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/inputs $(EQ_DIR)/outputs
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --remove-port ,$(EQ_REMOVED)) \
	    --threads $(EQ_THREADS) --findings $(EQ_DIR)/inputs/reference.findings \
	    -o $(EQ_DIR)/inputs/reference.v $(EQ_RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	$(PYTHON) scripts/remove_ports.py --top $(DESIGN) $(addprefix --port ,$(EQ_REMOVED)) \
	    -o $(EQ_DIR)/inputs/netlist.v $(EQ_NETLIST)
	sed -e "s|@TOP@|$(DESIGN)|g" \
	    -e "s|@LIBERTY@|$(call quoted_list,$(realpath $(EQ_LIBS)))|" \
	    -e "s|@HINTS@|$(realpath $(SYNTH_DIR)/stages)|" \
	    -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@WALL@|$(EQ_WALL)|" \
	    -e "s|^# @RESET@$$|$(if $(EQ_RESET),reset: {$(EQ_RESET)},# no reset: the claim holds from power-up)|" \
	    -e "s|^# @RESET_CYCLES@$$|$(if $(EQ_RESET),reset_cycles: $(EQ_RESET_CYCLES),#)|" \
	    tools/eqcheck_job.yaml > $(EQ_DIR)/job.yaml
	@work=$$(realpath -e $(EQ_DIR)) && cd "$$work" || exit 1; \
	start=$$(date +%s); status=0; \
	timeout $$(($(EQ_WALL) + 300)) eqcheck --config job.yaml > outputs/eqcheck.out 2>&1 || status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	grep -h 'Verdict:' outputs/eqcheck.out || tail -20 outputs/eqcheck.out; \
	if [ $$status -eq 124 ]; then echo "eqcheck: timed out after $$seconds s"; fi; \
	if [ $$status -ne 0 ]; then echo "eqcheck: FAIL (exit $$status, $$seconds s), see $(EQ_DIR)/outputs"; exit 1; fi; \
	echo "eqcheck: PASS ($$seconds s)"

# ---------------------------------------------------------------------------
# One RTL unit against another version of it (gatesyn, eqcheck)
# ---------------------------------------------------------------------------

# The golden unit is written as a reference, the revised one is synthesized
# on its own, and the netlist is proven equal to the golden from the unit's
# reset on (eqcheck_unit_job.yaml). EQ_UNIT names the module, EQ_UNIT_GOLDEN
# and EQ_UNIT_REVISED its sources with what it instantiates.
EQ_UNIT         ?=
EQ_UNIT_GOLDEN  ?=
EQ_UNIT_REVISED ?=
EQ_UNIT_DIR     ?= $(BUILD)/eqcheck_unit/$(EQ_UNIT)

.PHONY: eqcheck-unit
eqcheck-unit: $(EQ_LIBS) tools/eqcheck_unit_job.yaml
	@test -n "$(EQ_UNIT)" -a -n "$(EQ_UNIT_GOLDEN)" -a -n "$(EQ_UNIT_REVISED)" \
	    || { echo "eqcheck-unit: EQ_UNIT, EQ_UNIT_GOLDEN and EQ_UNIT_REVISED are needed"; exit 1; }
	@echo "eqcheck-unit: $(EQ_UNIT) of $(EQ_UNIT_REVISED) against $(EQ_UNIT_GOLDEN)"
	rm -rf $(EQ_UNIT_DIR)
	mkdir -p $(EQ_UNIT_DIR)/inputs $(EQ_UNIT_DIR)/outputs
	gatesyn ref --top $(EQ_UNIT) $(addprefix --lib ,$(EQ_LIBS)) --threads $(EQ_THREADS) \
	    -o $(EQ_UNIT_DIR)/inputs/golden.v $(EQ_UNIT_GOLDEN) > $(EQ_UNIT_DIR)/golden.log 2>&1 \
	    || { tail -20 $(EQ_UNIT_DIR)/golden.log; exit 1; }
	gatesyn --top $(EQ_UNIT) $(addprefix --lib ,$(EQ_LIBS)) --lef $(TECH_LEF) --threads $(EQ_THREADS) \
	    --same-polarity --stages $(EQ_UNIT_DIR)/stages -o $(EQ_UNIT_DIR)/inputs/netlist.v \
	    $(EQ_UNIT_REVISED) > $(EQ_UNIT_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_UNIT_DIR)/netlist.log; exit 1; }
	sed -e "s|@TOP@|$(EQ_UNIT)|g" \
	    -e "s|@LIBERTY@|$(call quoted_list,$(realpath $(EQ_LIBS)))|" \
	    -e "s|@HINTS@|$(realpath $(EQ_UNIT_DIR)/stages)|" \
	    -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@WALL@|$(EQ_WALL)|" \
	    tools/eqcheck_unit_job.yaml > $(EQ_UNIT_DIR)/job.yaml
	@work=$$(realpath -e $(EQ_UNIT_DIR)) && cd "$$work" || exit 1; \
	start=$$(date +%s); status=0; \
	timeout $$(($(EQ_WALL) + 300)) eqcheck --config job.yaml > outputs/eqcheck.out 2>&1 || status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	grep -h 'Verdict:' outputs/eqcheck.out || tail -20 outputs/eqcheck.out; \
	if [ $$status -ne 0 ]; then echo "eqcheck-unit: FAIL (exit $$status, $$seconds s), see $(EQ_UNIT_DIR)/outputs"; exit 1; fi; \
	echo "eqcheck-unit: PASS $(EQ_UNIT) ($$seconds s)"

# ---------------------------------------------------------------------------
# Scan shift simulation (Poppy)
# ---------------------------------------------------------------------------

SCAN_NETLIST ?= $(PLACE_NETLIST)
SCAN_DEF     ?= $(PLACE_DEF)
SCAN_REPORT  ?= $(PLACE_CHAINS)
SCAN_DIR     := $(BUILD)/scan
SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 1200

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_MODELS := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
               $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
               $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCAN_SOURCES := tests/scan/tb_scan_shift.sv

# The netlist runs from X with the kit's cell models and no timing, so a
# chain output is known only once the chain is full.
scan-sim: $(SCAN_NETLIST) $(SCAN_DEF) $(SCAN_REPORT) $(SCAN_MODELS) $(SCAN_SOURCES)
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	$(PYTHON) tests/scan/scan_chains.py --def $(SCAN_DEF) --report $(SCAN_REPORT) \
	    --table $(SCAN_DIR)/chains.txt --members $(SCAN_DIR)/members.txt
	@start=$$(date +%s); status=0; \
	timeout $(SCAN_TIMEOUT) poppy sim -nospecify --timescale 1ns/1ps --threads $(SCAN_THREADS) \
	    --top tb_scan_shift $(SCAN_MODELS) $(SCAN_NETLIST) $(SCAN_SOURCES) \
	    +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/sim.log 2>&1 || status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	verdict=$$(grep -E '^SCAN (PASS|FAIL)$$' $(SCAN_DIR)/sim.log | tail -1); \
	grep -E '^chain|^ +[0-9]+ |^ERROR' $(SCAN_DIR)/sim.log || tail -20 $(SCAN_DIR)/sim.log; \
	if [ $$status -eq 124 ]; then echo "scan-sim: timed out after $$seconds s"; fi; \
	if [ $$status -ne 0 ] || [ "$$verdict" != "SCAN PASS" ]; then \
	    echo "scan-sim: FAIL (exit $$status, $$seconds s), see $(SCAN_DIR)/sim.log"; exit 1; fi; \
	echo "scan-sim: PASS ($$seconds s)"

# Tool-neutral name of the equivalence target
.PHONY: equivalence unit-equivalence
equivalence: eqcheck
unit-equivalence: eqcheck-unit
