# ==============================================================================
# eco2_checks_targets.mk
# Project checks of ECO 2's netlist and their faults
# ==============================================================================

# The ECO stage's netlist, DEF, chains and reports, and release 2.2's final
# netlist that the stage started from
ECO2_CHECK_RESULTS ?= $(ECO2_DIR)
ECO2_CHECK_NETLIST := $(ECO2_CHECK_RESULTS)/final.v
ECO2_CHECK_DEF     := $(ECO2_CHECK_RESULTS)/final.def
ECO2_CHECK_CHAINS  := $(ECO2_CHECK_RESULTS)/scan_chains.json
ECO2_CHECK_REPORTS := $(ECO2_CHECK_RESULTS)/reports
ECO2_CHECK_INPUTS  := $(ECO2_CHECK_REPORTS)/7_eco_spares.tsv $(ECO2_CHECK_REPORTS)/7_eco_tied.tsv
ECO2_CHECK_ALL     := $(ECO2_CHECK_NETLIST) $(ECO2_CHECK_DEF) $(ECO2_CHECK_CHAINS) $(ECO2_CHECK_INPUTS)
ECO2_CHECK_FAULTS  := $(ECO2_CHECK_RESULTS)/check_faults

ECO2_SPARES_CHECK    = python3 tests/check_spares.py --lef $(FLOORPLAN_LEFS) --chains $(ECO2_CHECK_CHAINS) \
                           --start-netlist $(BUILD_DIR)/final.v
ECO2_FLOORPLAN_CHECK = python3 tests/check_floorplan.py --def $(ECO2_CHECK_DEF) \
                           --floorplan-def $(BUILD_DIR)/2_floorplan.def --settings $(BUILD_DIR)/floorplan.json

.PHONY: eco2-check-spares eco2-check-gating eco2-check-floorplan eco2-scan-flush eco2-check-faults

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

eco2-check-spares: $(ECO2_CHECK_ALL)
	$(ECO2_SPARES_CHECK) --netlist $(ECO2_CHECK_NETLIST) --def $(ECO2_CHECK_DEF) \
	    --eco-report $(ECO2_CHECK_REPORTS)

eco2-check-gating: $(ECO2_CHECK_NETLIST) $(ECO2_CHECK_INPUTS)
	$(GATING_CHECK) --netlist $(ECO2_CHECK_NETLIST) --eco-report $(ECO2_CHECK_REPORTS)

# The ECO has no placement of its own, so its routed DEF stands for the
# placed one, and release 2.2's floorplan DEF and settings are the ECO's.
eco2-check-floorplan: $(ECO2_CHECK_DEF) $(ECO2_CHECK_CHAINS) $(ECO2_CHECK_INPUTS)
	$(ECO2_FLOORPLAN_CHECK) --chains $(ECO2_CHECK_CHAINS) --final-def $(ECO2_CHECK_DEF) \
	    --eco-report $(ECO2_CHECK_REPORTS)

# The flush reads each chain's length from the chain file, so a chain that the
# ECO lengthened is shifted and compared over its new length.
eco2-scan-flush: $(ECO2_CHECK_NETLIST) $(ECO2_CHECK_CHAINS)
	$(MAKE) --no-print-directory scan-flush NETLIST=$(ECO2_CHECK_NETLIST) CHAINS=$(ECO2_CHECK_CHAINS) \
	    CHECK_DIR=$(ECO2_CHECK_RESULTS)/checks

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# $(call eco2_fault_run,NAME,COMMAND,ITEM)
define eco2_fault_run
	! $(2) > $(ECO2_CHECK_FAULTS)/$(1).log
	@grep -E '^(FAIL|spares:|gating:|[0-9]+ passed)' $(ECO2_CHECK_FAULTS)/$(1).log
	@grep -qE '^FAIL $(3):? ' $(ECO2_CHECK_FAULTS)/$(1).log || { echo "ECO 2 fault $(1): no 'FAIL $(3)'"; exit 1; }
endef

# A used spare flop left out of the report, an input of a free spare cut from
# its tie, a listed connection that the netlist does not have, and a new
# register stitched into the ring_clk chain
eco2-check-faults: $(ECO2_CHECK_ALL)
	rm -rf $(ECO2_CHECK_FAULTS)
	mkdir -p $(ECO2_CHECK_FAULTS)

	python3 tests/faults/eco_report_row_dropped.py $(ECO2_CHECK_REPORTS) $(ECO2_CHECK_FAULTS)/dropped --type sdfrbp_1
	$(call eco2_fault_run,dropped_spares,$(ECO2_SPARES_CHECK) --netlist $(ECO2_CHECK_NETLIST) --def $(ECO2_CHECK_DEF) \
	    --eco-report $(ECO2_CHECK_FAULTS)/dropped,unreported_spares)
	$(call eco2_fault_run,dropped_gating,$(GATING_CHECK) --netlist $(ECO2_CHECK_NETLIST) \
	    --eco-report $(ECO2_CHECK_FAULTS)/dropped,spares)

	python3 tests/faults/eco_spare_tie_cut.py $(ECO2_CHECK_NETLIST) $(ECO2_CHECK_DEF) \
	    $(ECO2_CHECK_FAULTS)/tie_cut.v $(ECO2_CHECK_FAULTS)/tie_cut.def --reports $(ECO2_CHECK_REPORTS)
	$(call eco2_fault_run,tie_cut,$(ECO2_SPARES_CHECK) --netlist $(ECO2_CHECK_FAULTS)/tie_cut.v \
	    --def $(ECO2_CHECK_FAULTS)/tie_cut.def --eco-report $(ECO2_CHECK_REPORTS),unused_spares)

	python3 tests/faults/eco_report_connection_changed.py $(ECO2_CHECK_REPORTS) $(ECO2_CHECK_FAULTS)/changed
	$(call eco2_fault_run,changed,$(ECO2_SPARES_CHECK) --netlist $(ECO2_CHECK_NETLIST) --def $(ECO2_CHECK_DEF) \
	    --eco-report $(ECO2_CHECK_FAULTS)/changed,used_spares)

	python3 tests/faults/eco_register_in_ring_chain.py $(ECO2_CHECK_CHAINS) $(ECO2_CHECK_DEF) \
	    $(ECO2_CHECK_FAULTS)/ring_chain.json $(ECO2_CHECK_FAULTS)/ring_chain.def --reports $(ECO2_CHECK_REPORTS)
	$(call eco2_fault_run,ring_chain,$(ECO2_FLOORPLAN_CHECK) --chains $(ECO2_CHECK_FAULTS)/ring_chain.json \
	    --final-def $(ECO2_CHECK_FAULTS)/ring_chain.def --eco-report $(ECO2_CHECK_REPORTS),chain_clocks)
	rm -f $(ECO2_CHECK_FAULTS)/*.v $(ECO2_CHECK_FAULTS)/*.def
