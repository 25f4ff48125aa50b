# ===========================================================================
# mutant_equiv.mk      equivalence proofs of surviving mutants
# ===========================================================================
# From the project root: make -f tools/mutant_equiv.mk mutant-proofs

MUTANT_DIR     ?= build/mutants_proof
MUTANT_TIMEOUT ?= 900
MUTANT_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib

mutant_saved_goal := $(.DEFAULT_GOAL)

# Sources of each miter, and the module that its patch changes
MUTANT_7_RTL     = ecs_reset_sync ecs_clock_gate ecs_lane ecs_reduce ecs_merge_queue ecs_ctx_delay
MUTANT_7_MODULE  = ecs_ctx_delay
MUTANT_94_RTL    = ecs_reset_sync ecs_init ecs_clock_gate ecs_sram_grid ecs_grid
MUTANT_94_MODULE = ecs_grid

.PHONY: mutant-proofs mutant-proof-7 mutant-proof-94 mutant-eqcheck-94

mutant-proofs: mutant-proof-94 mutant-proof-7

# $(1) mutant number. The patched module is renamed so that the miter holds
# it beside the original. A proof passes only on the solver's PASS.
define mutant_proof
mutant-proof-$(1):
	rm -rf $(MUTANT_DIR)/sby$(1)
	mkdir -p $(MUTANT_DIR)/sby$(1)/patched
	cp -r rtl $(MUTANT_DIR)/sby$(1)/patched/
	cd $(MUTANT_DIR)/sby$(1)/patched && patch -s -p1 < $(CURDIR)/tests/mutants/mutant$(1).patch
	sed 's/^module $(MUTANT_$(1)_MODULE) /module $(MUTANT_$(1)_MODULE)_mutant /' \
	    $(MUTANT_DIR)/sby$(1)/patched/rtl/$(MUTANT_$(1)_MODULE).sv > $(MUTANT_DIR)/sby$(1)/$(MUTANT_$(1)_MODULE)_mutant.sv
	cp $(MUTANT_$(1)_RTL:%=rtl/%.sv) tests/models/sg13g2_slgcp_1.v \
	    tests/mutants/mutant$(1)_miter.sv $(MUTANT_DIR)/sby$(1)/
	sed 's|@SRAM_LIB@|$(MUTANT_SRAM_LIB)|' tests/mutants/mutant$(1).sby > $(MUTANT_DIR)/sby$(1)/mutant$(1).sby
	@cd $(MUTANT_DIR)/sby$(1) && start=$$$$(date +%s); status=0; \
	timeout $(MUTANT_TIMEOUT) sby -f mutant$(1).sby > sby.log 2>&1 || status=$$$$?; \
	seconds=$$$$(($$$$(date +%s) - start)); \
	grep -E 'summary: engine|DONE' sby.log || tail -5 sby.log; \
	if [ $$$$status -ne 0 ] || ! grep -q 'DONE (PASS' sby.log; then \
	    echo "mutant $(1): NOT PROVEN (exit $$$$status, $$$$seconds s), see $(MUTANT_DIR)/sby$(1)/sby.log"; exit 1; fi; \
	echo "mutant $(1): PROVEN ($$$$seconds s)"
endef

$(eval $(call mutant_proof,7))
$(eval $(call mutant_proof,94))

# ---------------------------------------------------------------------------
# Whole top with eqcheck, after one reset tick
# ---------------------------------------------------------------------------

# The reference comes from gatesyn ref, the mutant from Yosys's gate cells
# with x read as 0, because eqcheck takes no word cells in the candidate.
EQ_MUTANT_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                 $(MUTANT_SRAM_LIB)
comma := ,

mutant-eqcheck-%:
	rm -rf $(MUTANT_DIR)/eq$* && mkdir -p $(MUTANT_DIR)/eq$*/inputs $(MUTANT_DIR)/eq$*/outputs $(MUTANT_DIR)/eq$*/patched
	cp -r rtl $(MUTANT_DIR)/eq$*/patched/
	cd $(MUTANT_DIR)/eq$*/patched && patch -s -p1 < $(CURDIR)/tests/mutants/mutant$*.patch
	gatesyn ref --top hawkweed_ecs $(addprefix --lib ,$(EQ_MUTANT_LIBS)) --remove-port scan_out --threads 4 \
	    -o $(MUTANT_DIR)/eq$*/inputs/golden.v $$(cat rtl/files.f) > $(MUTANT_DIR)/eq$*/golden.log 2>&1
	cd $(MUTANT_DIR)/eq$*/patched && gatesyn ref --top hawkweed_ecs $(addprefix --lib ,$(EQ_MUTANT_LIBS)) \
	    --remove-port scan_out --threads 4 -o ../inputs/mutant_words.v $$(cat rtl/files.f) > ../mutant.log 2>&1
	yosys -q -p "read_liberty -lib $(EQ_MUTANT_LIBS); read_verilog -icells $(MUTANT_DIR)/eq$*/inputs/mutant_words.v; \
	    hierarchy -top hawkweed_ecs; techmap; setundef -zero; opt_clean; \
	    write_verilog -noattr -noexpr $(MUTANT_DIR)/eq$*/inputs/mutant.v"
	sed -e "s|@LIBERTY@|$(subst ' ','$(comma) ',$(patsubst %,'%',$(realpath $(EQ_MUTANT_LIBS))))|" \
	    tools/mutant_eqcheck_job.yaml > $(MUTANT_DIR)/eq$*/job.yaml
	@cd $$(realpath -e $(MUTANT_DIR)/eq$*) && status=0; \
	timeout 1200 eqcheck --config job.yaml > outputs/eqcheck.out 2>&1 || status=$$?; \
	grep -h 'Verdict:' outputs/eqcheck.out || tail -5 outputs/eqcheck.out; \
	[ $$status -eq 0 ] || { echo "mutant $*: eqcheck exit $$status"; exit 1; }

.DEFAULT_GOAL := $(mutant_saved_goal)
