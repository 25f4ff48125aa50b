# ===========================================================================
# bench.mk   top-level testbench runs under Verilator
# ===========================================================================
# From the project root: make -f tb/bench.mk bench, or include it.

BENCH_DIR    ?= build/bench
BENCH_PERIOD ?= 7.692
BENCH_JOBS   ?= 4
BENCH_RUNS   ?= workload step grid grid_buffer queue bank sat random ahb reset_core reset_fab clear starve

# Runs whose plusargs are not +test=NAME: NAME:TEST:FOLDER replays the case
# TEST from the case folder FOLDER (+cases). The sign-off command's bench
# (design.json) holds the other 12 runs, as many as it takes.
BENCH_CASE_RUNS ?= grid_buffer:grid:tests/cases_grid_buffer

SRAM_MODELS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS  = $(SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                tests/models/sg13g2_slgcp_1.v
BENCH_SOURCES = tb/tb_ecs_ahb_master.sv tb/tb_hawkweed_ecs.sv
BENCH_BINARY  = $(BENCH_DIR)/Vtb_hawkweed_ecs

# Keep the including makefile's default goal
bench_saved_goal := $(.DEFAULT_GOAL)

# $(call bench_run_args,RUN): shell words that set args to the run's plusargs
bench_run_args = spec=$$(printf '%s\n' $(BENCH_CASE_RUNS) | grep "^$(1):" || true); \
  if [ -n "$$spec" ]; then \
    args="+test=$$(echo $$spec | cut -d: -f2) +cases=$$(echo $$spec | cut -d: -f3)"; \
  else \
    args="+test=$(1)"; \
  fi

# $(call bench_runs,COMMAND,LOG_DIR): every run with its own log; a run
# fails unless its last verdict is BENCH PASS and no BENCH FAIL appears
define bench_runs
@mkdir -p $(2); failed=0; \
for run in $(BENCH_RUNS); do \
  $(call bench_run_args,$$run); \
  start=$$(date +%s.%N); \
  $(1) $$args +period_ns=$(BENCH_PERIOD) > $(2)/$$run.log 2>&1; \
  end=$$(date +%s.%N); \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(2)/$$run.log | tail -1); \
  if grep -q '^BENCH FAIL' $(2)/$$run.log || [ "$$verdict" != "BENCH PASS" ]; then \
    verdict="BENCH FAIL"; failed=1; \
  fi; \
  printf '%-11s %-10s %6.2f s\n' $$run "$$verdict" $$(echo "$$end - $$start" | bc); \
  grep '^FIGURE' $(2)/$$run.log || true; \
done; \
exit $$failed
endef

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): rtl/files.f $(shell cat rtl/files.f 2>/dev/null) $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps +define+FUNCTIONAL \
	  --top-module tb_hawkweed_ecs -j $(BENCH_JOBS) \
	  --Mdir $(BENCH_DIR)/obj -o ../Vtb_hawkweed_ecs \
	  $(BENCH_MODELS) -f rtl/files.f $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench: $(BENCH_BINARY)
	$(call bench_runs,$(BENCH_BINARY),$(BENCH_DIR))

.DEFAULT_GOAL := $(bench_saved_goal)
