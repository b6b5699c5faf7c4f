# ----------------------------------------------------------------------------
# equivalence.mk    Equivalence of fme netlists with the RTL, by eqcheck
# ----------------------------------------------------------------------------

RTL_FILES     ?= $(sort $(wildcard rtl/*.v))
SYNTH_DIR     ?= build/fme/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/fme.v
EQUIV_DIR     := build/fme/equiv

# A netlist of the flow, after scan unless EQUIV_SCAN=0:
#   make equiv-netlist EQUIV_NETLIST=build/fme/place/fme.v
EQUIV_NETLIST ?=
EQUIV_SCAN    ?= 1
EQUIV_STAGES   = $(if $(wildcard $(SYNTH_DIR)/stages),$(SYNTH_DIR)/stages,-)

.PHONY: equiv equiv-netlist

equiv: $(SYNTH_NETLIST)
	tools/equivalence.sh $(EQUIV_DIR)/synth $(SYNTH_NETLIST) $(SYNTH_DIR)/stages 0 $(RTL_FILES)

equiv-netlist:
	@test -n "$(EQUIV_NETLIST)" || { echo "EQUIV_NETLIST names no netlist"; exit 1; }
	tools/equivalence.sh $(EQUIV_DIR)/$(basename $(notdir $(EQUIV_NETLIST))) \
	    $(EQUIV_NETLIST) $(EQUIV_STAGES) $(EQUIV_SCAN) $(RTL_FILES)
