# ----------------------------------------------------------------------------
# synthesis.mk    Synthesis of the fme block with gatesyn
# ----------------------------------------------------------------------------

RTL_FILES     ?= $(sort $(wildcard rtl/*.v))
SDC_FILE      ?= constraints/fme.sdc
SYNTH_DIR     := build/fme/synth
SYNTH_NETLIST := $(SYNTH_DIR)/fme.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Netlist, stages for eqcheck, cell count and slow-corner timing reports.
# Synthesis runs in the functional mode of the SDC, at the grade of FME_GRADE.
SYNTH_INPUTS  := tools/synthesis.tcl $(SDC_FILE) $(RTL_FILES)

$(STAMP_DIR)/1_synth: $(SYNTH_INPUTS) FORCE
	$(call update_stamp,$(SYNTH_INPUTS))

$(SYNTH_NETLIST): $(STAMP_DIR)/1_synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SIGNOFF_MODE=func gatesyn tools/synthesis.tcl $(SYNTH_DIR) $(SDC_FILE) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synthesis.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synthesis.log; exit 1; }
	grep -E '^(Warning|ERROR|Note: \[FLOW-04)' $(SYNTH_DIR)/synthesis.log || true
	cat $(SYNTH_DIR)/fme.count.txt

# Synthesis of another copy of the RTL into a folder of its own, by the same
# script and constraints: $(call synthesize,OUT_DIR,RTL_FILES)
define synthesize
	rm -rf $(1)
	mkdir -p $(1)
	SIGNOFF_MODE=func gatesyn tools/synthesis.tcl $(1) $(SDC_FILE) $(2) \
	    > $(1)/synthesis.log 2>&1 \
	    || { tail -20 $(1)/synthesis.log; exit 1; }
	grep -E '^(Warning|ERROR|Note: \[FLOW-04)' $(1)/synthesis.log || true
	cat $(1)/fme.count.txt
endef

# The new logic of a metal-only ECO mapped onto the spare cells' types:
# $(call map_on_cells,OUT_NETLIST,LOGIC_V,CELLS,LOG)
define map_on_cells
	gatesyn tools/eco_map.tcl $(1) $(2) $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
	grep -A20 '^=== ' $(4) | grep -E '^ +[0-9]+ ' || true
endef
