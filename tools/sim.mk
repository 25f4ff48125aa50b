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

# ---------------------------------------------------------------------------
# Unit tests
# ---------------------------------------------------------------------------

.PHONY: unit-updates unit-updates-mutant

# CHAN_REGS_RTL names another revision's copy of the channel registers
# (build/grade150lp/rtl/ecs_chan_regs.sv after make lp-rtl).
CHAN_REGS_RTL    ?= rtl/ecs_chan_regs.sv
UNIT_DIR         ?= build/units
UNIT_MODELS       = tests/models/sg13g2_slgcp_1.v
UNIT_UPDATES_TB   = tests/units/tb_chan_regs_updates.sv
UNIT_BIT21_PATCH  = tests/units/chan_regs_bit21.patch
UNIT_MUTANT_DIR   = $(UNIT_DIR)/updates_mutant

UNIT_UPDATES_SIM  = poppy sim +define+FUNCTIONAL --timescale 1ns/1ps --top tb_chan_regs_updates \
                    --seed 1 --threads $(SIM_THREADS) $(UNIT_MODELS) rtl/ecs_clock_gate.sv $(UNIT_UPDATES_TB)

unit-updates: $(CHAN_REGS_RTL) rtl/ecs_clock_gate.sv $(UNIT_MODELS) $(UNIT_UPDATES_TB)
	mkdir -p $(UNIT_DIR)
	$(UNIT_UPDATES_SIM) $(CHAN_REGS_RTL) > $(UNIT_DIR)/updates.log 2>&1 \
	  || (tail -20 $(UNIT_DIR)/updates.log; exit 1)
	@tail -1 $(UNIT_DIR)/updates.log | grep -qx 'UNIT PASS' || (tail -20 $(UNIT_DIR)/updates.log; exit 1)
	@echo "unit-updates: PASS ($(CHAN_REGS_RTL))"

# The mutant counts as caught only on the testbench's own UNIT FAIL, so a
# copy that does not compile is not taken for a detection.
unit-updates-mutant: $(CHAN_REGS_RTL) rtl/ecs_clock_gate.sv $(UNIT_MODELS) $(UNIT_UPDATES_TB) $(UNIT_BIT21_PATCH)
	rm -rf $(UNIT_MUTANT_DIR)
	mkdir -p $(UNIT_MUTANT_DIR)
	cp $(CHAN_REGS_RTL) $(UNIT_MUTANT_DIR)/ecs_chan_regs.sv
	patch --fuzz=0 --no-backup-if-mismatch -s $(UNIT_MUTANT_DIR)/ecs_chan_regs.sv < $(UNIT_BIT21_PATCH)
	@log=$(UNIT_MUTANT_DIR)/updates.log; \
	if $(UNIT_UPDATES_SIM) $(UNIT_MUTANT_DIR)/ecs_chan_regs.sv > $$log 2>&1 \
	   && tail -1 $$log | grep -qx 'UNIT PASS'; then \
	  tail -20 $$log; echo "unit-updates-mutant: NOT caught ($(CHAN_REGS_RTL))"; exit 1; \
	fi; \
	grep -qx 'UNIT FAIL' $$log || { tail -20 $$log; echo "unit-updates-mutant: no verdict"; exit 1; }; \
	grep -E 'UPDATES read|UNIT FAIL' $$log | tail -4; \
	echo "unit-updates-mutant: caught ($(CHAN_REGS_RTL) with $(UNIT_BIT21_PATCH))"

# ---------------------------------------------------------------------------
# One-line faults that the top-level bench must show at the ports
# ---------------------------------------------------------------------------

.PHONY: bench-mutants bench-mutants-selftest

# Each entry PATCH:RUN names a fault of the RTL, tests/mutants/PATCH.patch,
# and the bench run that must show it. The run must first pass on the RTL as
# it is. The RTL's own assertions end a run at their first failure; on the
# patched copy they report and the run goes on (--stop-after-errors), so a
# fault counts as caught only when the run's comparisons of the ports cycle
# by cycle (line N) or of the final reads fail and the run ends BENCH FAIL.
# A run that fails on the RTL as it is, a patch that does not apply, a run
# without a verdict, a BENCH PASS and a BENCH FAIL without a port
# difference all fail the target.
BENCH_MUTANTS    ?= grid_writable1:grid_buffer
BENCH_MUTANT_DIR ?= $(SIM_DIR)/mutants

bench-mutants: $(SIM_FILES) $(shell cat rtl/files.f 2>/dev/null)
	@for entry in $(BENCH_MUTANTS); do \
	  name=$${entry%%:*}; run=$${entry#*:}; dir=$(BENCH_MUTANT_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; $(call bench_run_args,$$run); \
	  $(SIM_COMMAND) $$args +period_ns=$(BENCH_PERIOD) > $$dir/$$run.rtl.log 2>&1; \
	  if ! grep -qx 'BENCH PASS' $$dir/$$run.rtl.log || grep -q '^BENCH FAIL' $$dir/$$run.rtl.log; then \
	    tail -20 $$dir/$$run.rtl.log; echo "bench-mutants: run $$run fails on the RTL as it is"; exit 1; \
	  fi; \
	  cp -r rtl $$dir/rtl; \
	  patch -d $$dir -p1 --fuzz=0 --no-backup-if-mismatch -s < tests/mutants/$$name.patch \
	    || { echo "bench-mutants: $$name.patch does not apply"; exit 1; }; \
	  sed "s#^rtl/#$$dir/rtl/#" rtl/files.f > $$dir/files.f; \
	  sed "s#^-f rtl/files.f\$$#-f $$dir/files.f#" $(SIM_FILES) > $$dir/sim.f; \
	  grep -qx -- "-f $$dir/files.f" $$dir/sim.f \
	    || { echo "bench-mutants: $(SIM_FILES) names no rtl/files.f"; exit 1; }; \
	  log=$$dir/$$run.log; \
	  poppy sim -f $$dir/sim.f --top tb_hawkweed_ecs --threads $(SIM_THREADS) \
	    --stop-after-errors 1000000 $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	  ports=$$(grep -cE '^FAIL .*(: line [0-9]+:|: final read )' $$log); \
	  if [ -z "$$verdict" ]; then \
	    tail -20 $$log; echo "bench-mutants: $$name: run $$run ended without a verdict"; exit 1; \
	  elif [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "bench-mutants: $$name: NOT caught by run $$run"; exit 1; \
	  elif [ "$$ports" -eq 0 ]; then \
	    grep '^FAIL' $$log | head -5; \
	    echo "bench-mutants: $$name: run $$run failed without a port difference"; exit 1; \
	  fi; \
	  grep '^FAIL' $$log | head -4; \
	  echo "bench-mutants: run $$run passes on the RTL; $$name caught ($$ports port or final-read" \
	       "differences, $$(grep -c '^ERROR: ' $$log) assertion reports)"; \
	done

# The check's own test: a patch that changes a comment only must be
# reported as not caught, so bench-mutants must fail on it.
bench-mutants-selftest:
	@mkdir -p $(SIM_DIR); \
	if $(MAKE) --no-print-directory bench-mutants BENCH_MUTANTS=comment_only:grid_buffer \
	     BENCH_MUTANT_DIR=$(SIM_DIR)/mutants_selftest > $(SIM_DIR)/mutants_selftest.log 2>&1; then \
	  cat $(SIM_DIR)/mutants_selftest.log; echo "bench-mutants-selftest: a comment change was taken for a catch"; exit 1; \
	fi; \
	grep -q 'comment_only: NOT caught' $(SIM_DIR)/mutants_selftest.log \
	  || { cat $(SIM_DIR)/mutants_selftest.log; echo "bench-mutants-selftest: failed for another reason"; exit 1; }; \
	echo "bench-mutants-selftest: PASS (the comment-only patch is reported as not caught)"

.DEFAULT_GOAL := $(sim_saved_goal)
