# ===========================================================================
# sim.mk   top-level testbench runs in the Poppy simulator
# ===========================================================================
# From the project root: make -f tools/sim.mk bench-sim, or include it.

ifndef BENCH_SOURCES
include tb/bench.mk
endif

SIM_DIR     ?= build/bench/sim
SIM_THREADS ?= 4
SIM_FILES    = $(SIM_DIR)/files.f
SIM_COMMAND  = poppy sim -f $(SIM_FILES) --top tb_hawkweed_ecs \
               --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache

sim_saved_goal := $(.DEFAULT_GOAL)

.PHONY: bench-sim

$(SIM_FILES): rtl/files.f tb/bench.mk tools/sim.mk
	mkdir -p $(SIM_DIR)
	printf '%s\n' +define+FUNCTIONAL '--timescale 1ns/1ps' $(BENCH_MODELS) \
	  '-f rtl/files.f' $(BENCH_SOURCES) > $@

bench-sim: $(SIM_FILES)
	$(call bench_runs,$(SIM_COMMAND),$(SIM_DIR))


# ---------------------------------------------------------------------------
# Unknown control outputs after reset (four-state)
# ---------------------------------------------------------------------------

.PHONY: xcheck

# XCHECK_LIST names another revision's RTL, XCHECK_DIR its folder.
XCHECK_LIST ?= rtl/files.f
XCHECK_DIR  ?= build/xcheck

xcheck: $(XCHECK_LIST) tests/xcheck/tb_xcheck.sv
	mkdir -p $(XCHECK_DIR)
	poppy sim +define+FUNCTIONAL $(filter-out tests/models/sg13g2_slgcp_1.v,$(BENCH_MODELS)) \
	  tests/models/sg13g2_slgcp_1.v -f $(XCHECK_LIST) tests/xcheck/tb_xcheck.sv \
	  --top tb_xcheck --seed 1 --threads $(SIM_THREADS) > $(XCHECK_DIR)/xcheck.log 2>&1 \
	  || (tail -20 $(XCHECK_DIR)/xcheck.log; exit 1)
	@tail -1 $(XCHECK_DIR)/xcheck.log | grep -qx 'XCHECK PASS' || (tail -20 $(XCHECK_DIR)/xcheck.log; exit 1)
	@echo "xcheck: PASS ($(XCHECK_LIST))"

.DEFAULT_GOAL := $(sim_saved_goal)
