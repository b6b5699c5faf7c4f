# ==============================================================================
# eco1_sim.mk
# Simulation of ECO 1's patched copy
# ==============================================================================

# Release 1.0's four-state, white-box, random-start and partition-loop runs,
# on the RTL, bench and checks of the patched copy. Their logs go to
# build/sim/eco1_*, apart from release 1.0's.
ECO_SIM_LOGS       := build/sim
ECO_SIM_FILES       = $(ECO_SRC)/tb/fme_tb.sv $(wildcard $(ECO_SRC)/tb/models/*.v) $(ECO_RTL_FILES) \
                      $(foreach m,$(SIM_SRAMS),$(SIM_SRAM_DIR)/$(m).v)
ECO_WHITEBOX_FILES  = $(ECO_SRC)/tests/whitebox/fme_whitebox_tb.sv $(ECO_SIM_FILES)
ECO_PRERESET_FILES  = $(ECO_SRC)/tests/whitebox/fme_prereset_tb.sv $(ECO_SIM_FILES)
ECO_LOOP_FILES      = $(ECO_SRC)/tests/loop/fme_loop_monitor.sv $(ECO_SIM_FILES)

.PHONY: eco-sim-fourstate eco-sim-whitebox eco-sim-prereset eco-loop-figure

# ------------------------------------------------------------------------------
# Four-state and white-box runs
# ------------------------------------------------------------------------------

eco-sim-fourstate: eco-src
	$(call sim_runs,eco1 four-state,fme_tb,$(ECO_SIM_FILES),$(SIM_TESTS),eco1_)

eco-sim-whitebox: eco-src
	$(call sim_runs,eco1 white-box,fme_whitebox_tb,$(ECO_WHITEBOX_FILES),$(WHITEBOX_TESTS),eco1_whitebox_)

# ------------------------------------------------------------------------------
# Runs from a random start
# ------------------------------------------------------------------------------

# sim-prereset writes its logs to build/sim under the folder that it runs in.
# It runs from a folder of its own, whose build/sim leads to the ECO's log
# folder and whose build/fme_eco1/src leads to the copy, where the bench
# reads its cases.
ECO_PRERESET_ROOT := $(ECO_DIR)/prereset
ECO_PRERESET_LOGS := $(ECO_SIM_LOGS)/eco1_prereset

eco-sim-prereset: eco-src
	rm -rf $(ECO_PRERESET_ROOT) $(ECO_PRERESET_LOGS)
	mkdir -p $(ECO_PRERESET_ROOT)/build/$(ECO_NAME) $(ECO_PRERESET_LOGS)
	ln -s $(CURDIR)/$(ECO_SRC) $(ECO_PRERESET_ROOT)/$(ECO_SRC)
	ln -s $(CURDIR)/$(ECO_PRERESET_LOGS) $(ECO_PRERESET_ROOT)/$(ECO_SIM_LOGS)
	$(MAKE) --no-print-directory -C $(ECO_PRERESET_ROOT) -f $(CURDIR)/tools/simulation.mk sim-prereset \
	    PRERESET_FILES="$(abspath $(ECO_PRERESET_FILES))"

# ------------------------------------------------------------------------------
# Partition loop
# ------------------------------------------------------------------------------

eco-loop-figure: eco-src
	$(MAKE) --no-print-directory loop-figure LOOP_DIR=$(ECO_SIM_LOGS)/eco1_loop LOOP_FILES="$(ECO_LOOP_FILES)"
