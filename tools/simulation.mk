# ----------------------------------------------------------------------------
# simulation.mk    Four-state and random-start runs of the bench in poppy
# ----------------------------------------------------------------------------

# The bench checks that no ready or valid output is unknown once reset has
# acted; in a four-state simulator an unreset control register shows as X
# there. The kit's SRAM models are read where they lie.
SIM_TOOL     := poppy
SIM_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_SRAMS    := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
                RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal
SIM_FILES    := tb/fme_tb.sv $(wildcard tb/models/*.v) $(wildcard rtl/*.v) \
                $(foreach m,$(SIM_SRAMS),$(SIM_SRAM_DIR)/$(m).v)
SIM_TESTS    ?= workload core_reset ring_reset

# These runs are made once, with clk at the period of the layout's grade.
SIM_PERIOD_NS ?= $(call grade_period,$(LAYOUT_GRADE))

# $(call sim_runs,LABEL,TOP,FILES,TESTS,LOG_PREFIX)
# A run passes when poppy exits 0 and the last line of its log is BENCH PASS.
define sim_runs
	@mkdir -p build/sim
	@command -v $(SIM_TOOL) >/dev/null || { echo "$(SIM_TOOL) is not installed"; exit 1; }
	@test -n "$(SIM_PERIOD_NS)" || { echo "$(1): no clk period for grade $(LAYOUT_GRADE)"; exit 1; }
	@for test in $(4); do \
	    $(SIM_TOOL) sim -DFUNCTIONAL --top $(2) --threads 4 $(3) +test=$$test +period_ns=$(SIM_PERIOD_NS) \
	        > build/sim/$(5)$$test.log 2>&1; \
	    status=$$?; \
	    tail -1 build/sim/$(5)$$test.log | grep -qx 'BENCH PASS' && test $$status -eq 0 \
	        && grep -q "^note: test $$test, .* clk $$(printf '%.3f' $(SIM_PERIOD_NS)) ns," build/sim/$(5)$$test.log \
	        || { echo "$(1) $$test: FAIL"; tail -5 build/sim/$(5)$$test.log; exit 1; }; \
	    echo "$(1) $$test: PASS"; \
	done
endef

.PHONY: sim-fourstate sim-whitebox sim-prereset

sim-fourstate:
	$(call sim_runs,four-state,fme_tb,$(SIM_FILES),$(SIM_TESTS),)

# White-box checks of the RTL around the same bench: SRAM enables in reset and
# the filter columns' clock gating in motion compensation. They read internal
# signals, so they run on the RTL only.
WHITEBOX_FILES := tests/whitebox/fme_whitebox_tb.sv $(SIM_FILES)
WHITEBOX_TESTS ?= workload core_reset

sim-whitebox:
	$(call sim_runs,white-box,fme_whitebox_tb,$(WHITEBOX_FILES),$(WHITEBOX_TESTS),whitebox_)

# The white-box bench must fail on RTL whose SATD accumulator gates open a
# cycle after their rows, with the register gating message of u_satd0.
WHITEBOX_FAULT_DIR   := build/sim/whitebox_fault
WHITEBOX_FAULT_PATCH := tests/faults/accumulator_enable_late.patch
WHITEBOX_FAULT_FILES  = tests/whitebox/fme_whitebox_tb.sv $(subst rtl/,$(WHITEBOX_FAULT_DIR)/rtl/,$(SIM_FILES))
WHITEBOX_FAULT_LOG   := $(WHITEBOX_FAULT_DIR)/workload.log
.PHONY: sim-whitebox-fault

sim-whitebox-fault:
	@command -v $(SIM_TOOL) >/dev/null || { echo "$(SIM_TOOL) is not installed"; exit 1; }
	rm -rf $(WHITEBOX_FAULT_DIR) && mkdir -p $(WHITEBOX_FAULT_DIR)
	cp -r rtl $(WHITEBOX_FAULT_DIR)/
	patch -s -d $(WHITEBOX_FAULT_DIR) -p1 < $(WHITEBOX_FAULT_PATCH)
	-$(SIM_TOOL) sim -DFUNCTIONAL --top fme_whitebox_tb --threads 4 $(WHITEBOX_FAULT_FILES) \
	    +test=workload +period_ns=$(SIM_PERIOD_NS) > $(WHITEBOX_FAULT_LOG) 2>&1
	@! tail -1 $(WHITEBOX_FAULT_LOG) | grep -qx 'BENCH PASS' \
	    || { echo "white-box fault: the bench passed on the late accumulator gate"; exit 1; }
	@grep -m1 'register_gating: u_satd0.accumulator gate enable 0 where the old load was 1' $(WHITEBOX_FAULT_LOG) \
	    || { echo "white-box fault: no register_gating message for u_satd0.accumulator"; exit 1; }

# Runs from a random start. The block starts in two states with values drawn
# from the seed, and both clocks run ahead of the first reset. A run passes
# when poppy exits 0, the early clocks ran and the bench ends in BENCH PASS.
# The random reset synchronizer clears the core within two edges from most
# start states, so few seeds reach the candidate check, and 32 are run. Seed
# 87 starts the synchronizer low without an edge, which leaves the registers
# on gated clocks uncleared until the first falling reset.
PRERESET_FILES  := tests/whitebox/fme_prereset_tb.sv $(SIM_FILES)
PRERESET_TEST   ?= core_reset
PRERESET_CYCLES ?= 100
PRERESET_SEEDS  ?= $(shell seq 1 32) 87

sim-prereset:
	@mkdir -p build/sim
	@command -v $(SIM_TOOL) >/dev/null || { echo "$(SIM_TOOL) is not installed"; exit 1; }
	@test -n "$(SIM_PERIOD_NS)" || { echo "pre-reset: no clk period for grade $(LAYOUT_GRADE)"; exit 1; }
	@failed=0; \
	for seed in $(PRERESET_SEEDS); do \
	    log=build/sim/prereset_$$seed.log; \
	    $(SIM_TOOL) sim -DFUNCTIONAL --top fme_prereset_tb --threads 4 $(PRERESET_FILES) \
	        --seed $$seed --two-state=random:$$seed --two-state-module fme \
	        +test=$(PRERESET_TEST) +seed=$$seed +prereset_cycles=$(PRERESET_CYCLES) +period_ns=$(SIM_PERIOD_NS) \
	        > $$log 2>&1; \
	    status=$$?; \
	    if test $$status -eq 0 && tail -1 $$log | grep -qx 'BENCH PASS' \
	        && grep -qx 'note: $(PRERESET_CYCLES) clk cycles before the first reset' $$log \
	        && grep -q "^note: test $(PRERESET_TEST), .* clk $$(printf '%.3f' $(SIM_PERIOD_NS)) ns," $$log; then \
	        echo "pre-reset $(PRERESET_TEST) seed $$seed: PASS"; \
	    else \
	        echo "pre-reset $(PRERESET_TEST) seed $$seed: FAIL (exit $$status)"; \
	        grep -m4 -A1 '^ERROR' $$log; tail -1 $$log; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0
