# ----------------------------------------------------------------------------
# simulation.mk    Four-state runs of the bench in poppy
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

.PHONY: sim-fourstate

sim-fourstate:
	@mkdir -p build/sim
	@command -v $(SIM_TOOL) >/dev/null || { echo "$(SIM_TOOL) is not installed"; exit 1; }
	@for test in $(SIM_TESTS); do \
	    $(SIM_TOOL) sim -DFUNCTIONAL --top fme_tb --threads 4 $(SIM_FILES) +test=$$test +period_ns=7.27 \
	        > build/sim/$$test.log 2>&1; \
	    status=$$?; \
	    tail -1 build/sim/$$test.log | grep -qx 'BENCH PASS' && test $$status -eq 0 \
	        || { echo "four-state $$test: FAIL"; tail -5 build/sim/$$test.log; exit 1; }; \
	    echo "four-state $$test: PASS"; \
	done

# White-box checks of the RTL around the same bench: SRAM enables in reset and
# the filter columns' clock gating in motion compensation. They read internal
# signals, so they run on the RTL only.
WHITEBOX_FILES := tests/whitebox/fme_whitebox_tb.sv $(SIM_FILES)
WHITEBOX_TESTS ?= workload core_reset

.PHONY: sim-whitebox

sim-whitebox:
	@mkdir -p build/sim
	@command -v $(SIM_TOOL) >/dev/null || { echo "$(SIM_TOOL) is not installed"; exit 1; }
	@for test in $(WHITEBOX_TESTS); do \
	    $(SIM_TOOL) sim -DFUNCTIONAL --top fme_whitebox_tb --threads 4 $(WHITEBOX_FILES) +test=$$test +period_ns=7.27 \
	        > build/sim/whitebox_$$test.log 2>&1; \
	    status=$$?; \
	    tail -1 build/sim/whitebox_$$test.log | grep -qx 'BENCH PASS' && test $$status -eq 0 \
	        || { echo "white-box $$test: FAIL"; tail -5 build/sim/whitebox_$$test.log; exit 1; }; \
	    echo "white-box $$test: PASS"; \
	done
