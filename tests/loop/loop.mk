# ----------------------------------------------------------------------------
# loop.mk    Worst partition-loop hand-off over the bench runs
# ----------------------------------------------------------------------------

LOOP_DIR   := build/loop
LOOP_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LOOP_FILES := tests/loop/fme_loop_monitor.sv tb/fme_tb.sv $(wildcard tb/models/*.v) $(wildcard rtl/*.v) \
              $(LOOP_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(LOOP_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(LOOP_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
              $(LOOP_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
LOOP_MODEL := $(LOOP_DIR)/obj/Vfme_loop_monitor
LOOP_TESTS ?= workload masks config_update edges
LOOP_BOUND ?= 14

.PHONY: loop-figure

# The model takes the clk period as a plusarg, so both grades run on one build
$(LOOP_MODEL): $(LOOP_FILES) tests/loop/loop.mk
	@mkdir -p $(LOOP_DIR)
	verilator --binary --timing -Wno-fatal -DFUNCTIONAL -j 4 --top-module fme_loop_monitor \
	    -Mdir $(LOOP_DIR)/obj $(LOOP_FILES) > $(LOOP_DIR)/build.log 2>&1 \
	    || { tail -20 $(LOOP_DIR)/build.log; exit 1; }

loop-figure: $(LOOP_MODEL)
	@failed=0; \
	for grade in $(GRADES); do \
	    $(MAKE) --no-print-directory loop-figure-$$grade || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# A run that fails, prints no figure, runs clk at another period than the
# grade's or exceeds the bound of 14 cycles fails
loop-figure-%: $(LOOP_MODEL)
	@test -n "$(GRADE_DESIGN_$*)" || { echo "loop: no speed grade $*"; exit 1; }
	@mkdir -p $(LOOP_DIR)/$*
	@period=$(call grade_period,$*); \
	test -n "$$period" || { echo "loop: no clk period_ns in $(GRADE_DESIGN_$*)"; exit 1; }; \
	echo "loop grade $*: clk $$period ns"; \
	worst=0; \
	for test in $(LOOP_TESTS); do \
	    log=$(LOOP_DIR)/$*/$$test.log; \
	    $(LOOP_MODEL) +test=$$test +period_ns=$$period > $$log 2>&1; \
	    grep -qx 'BENCH PASS' $$log || { echo "loop $* $$test: bench failed"; exit 1; }; \
	    grep -q "^note: test $$test, .* clk $$(printf '%.3f' $$period) ns," $$log \
	        || { echo "loop $* $$test: the bench did not run clk at $$period ns"; exit 1; }; \
	    value=$$(sed -n 's/^FIGURE loop_handoff_max //p' $$log); \
	    test -n "$$value" || { echo "loop $* $$test: no figure"; exit 1; }; \
	    echo "loop $* $$test: $$(grep -E '^(LOOP|FIGURE) loop' $$log | tr '\n' ' ')"; \
	    if [ $$value -gt $$worst ]; then worst=$$value; fi; \
	done; \
	echo "FIGURE loop_handoff_worst $$worst"; \
	test $$worst -le $(LOOP_BOUND) || { echo "loop hand-off over $(LOOP_BOUND) cycles at grade $*"; exit 1; }
