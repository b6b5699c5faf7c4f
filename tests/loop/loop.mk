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
LOOP_TESTS ?= workload masks config_update edges
LOOP_BOUND ?= 14

.PHONY: loop-figure

# A run that fails, prints no figure or exceeds the bound of 14 cycles fails
loop-figure:
	@mkdir -p $(LOOP_DIR)
	verilator --binary --timing -Wno-fatal -DFUNCTIONAL -j 4 --top-module fme_loop_monitor \
	    -Mdir $(LOOP_DIR)/obj $(LOOP_FILES) > $(LOOP_DIR)/build.log 2>&1 \
	    || { tail -20 $(LOOP_DIR)/build.log; exit 1; }
	@worst=0; \
	for test in $(LOOP_TESTS); do \
	    $(LOOP_DIR)/obj/Vfme_loop_monitor +test=$$test +period_ns=7.27 > $(LOOP_DIR)/$$test.log 2>&1; \
	    grep -qx 'BENCH PASS' $(LOOP_DIR)/$$test.log || { echo "loop $$test: bench failed"; exit 1; }; \
	    value=$$(sed -n 's/^FIGURE loop_handoff_max //p' $(LOOP_DIR)/$$test.log); \
	    test -n "$$value" || { echo "loop $$test: no figure"; exit 1; }; \
	    echo "loop $$test: $$(grep -E '^(LOOP|FIGURE) loop' $(LOOP_DIR)/$$test.log | tr '\n' ' ')"; \
	    if [ $$value -gt $$worst ]; then worst=$$value; fi; \
	done; \
	echo "FIGURE loop_handoff_worst $$worst"; \
	test $$worst -le $(LOOP_BOUND) || { echo "loop hand-off over $(LOOP_BOUND) cycles"; exit 1; }
