# ==============================================================================
# eco1.mk
# ECO 1 on release 1.0: patched sources, synthesis and layout
# ==============================================================================

# Release 1.0's sources stay as they are. The patches in eco/ are applied, in
# the order of their names, to a copy of the sources under the build folder,
# and every step of the ECO reads that copy.
ECO_NAME    := fme_eco1
ECO_DIR     := build/$(ECO_NAME)
ECO_SRC     := $(ECO_DIR)/src
ECO_STAMPS  := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := rtl tb model tests/cases tests/whitebox tests/loop tests/power tests/scan tests/test_model.py
ECO_ORIGINS := $(ECO_PATCHES) $(sort $(shell find $(ECO_COPIED) -type f -not -name '*.pyc'))

ECO_RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.v))

.PHONY: eco-src

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

$(ECO_STAMPS)/0_src: $(ECO_ORIGINS) FORCE
	$(call update_stamp,$(ECO_ORIGINS))

eco-src: $(ECO_SRC)/patched
$(ECO_SRC)/patched: $(ECO_STAMPS)/0_src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -N -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	sha256sum $(ECO_PATCHES) > $@

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------

# The same script and constraints as release 1.0, on the patched copy's RTL,
# whose content the stamp holds once the copy is made.
ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/fme.v
ECO_SYNTH_INPUTS  := tools/synthesis.tcl $(SDC_FILE) $(ECO_SRC)/rtl/*.v

.PHONY: eco-synth eco eco-gds

$(ECO_STAMPS)/1_synth: $(ECO_SRC)/patched FORCE
	$(call update_stamp,$(ECO_SYNTH_INPUTS))

eco-synth: $(ECO_SYNTH_NETLIST)
$(ECO_SYNTH_NETLIST): $(ECO_STAMPS)/1_synth
	$(call synthesize,$(ECO_SYNTH_DIR),$$(ls $(ECO_SRC)/rtl/*.v | LC_ALL=C sort))

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------

# The patch is found by comparing the new netlist with release 1.0's routed
# one, and the stage edits release 1.0's routed database into the ECO's.
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_PATCH   := $(ECO_DIR)/eco_patch.tcl
ECO_INPUTS  := flow/setup.tcl $(SDC_FILE) flow/scan.tcl flow/figures.tcl flow/eco.tcl flow/eco_edit.tcl \
               flow/eco_patch.py $(ECO_SYNTH_NETLIST) $(BUILD_DIR)/6_route.odb $(BUILD_DIR)/final.v \
               $(BUILD_DIR)/scan_chains.json $(BUILD_DIR)/floorplan.json

$(ECO_STAMPS)/6_eco: $(ECO_INPUTS) FORCE
	$(call update_stamp,$(ECO_INPUTS))

eco: $(ECO_DIR)/6_eco.odb
$(ECO_DIR)/6_eco.odb: export RESULTS_DIR      = $(ECO_DIR)
$(ECO_DIR)/6_eco.odb: export REPORTS_DIR      = $(ECO_DIR)/reports
$(ECO_DIR)/6_eco.odb: export ECO_PATCH        = $(ECO_DIR)/eco_patch.tcl
$(ECO_DIR)/6_eco.odb: export ECO_PREFIX       = eco1_
$(ECO_DIR)/6_eco.odb: export ECO_START_CHAINS = $(BUILD_DIR)/scan_chains.json
$(ECO_DIR)/6_eco.odb: $(ECO_STAMPS)/6_eco
	@mkdir -p $(ECO_DIR)/logs
	python3 flow/eco_patch.py --layout $(BUILD_DIR)/final.v --synth $(ECO_SYNTH_NETLIST) \
	    --liberty $(ECO_LIBERTY) --prefix eco1_ --out $(ECO_PATCH) > $(ECO_DIR)/logs/6_eco_patch.log \
	    || { tail -5 $(ECO_DIR)/logs/6_eco_patch.log; exit 1; }
	@head -1 $(ECO_DIR)/logs/6_eco_patch.log
	$(call layout_stage,flow/eco.tcl,$(BUILD_DIR)/6_route.odb,$(ECO_DIR)/logs/6_eco.log)
	@cat $(ECO_DIR)/reports/6_eco_summary.txt
$(ECO_DIR)/6_eco.def $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/scan_chains.json: $(ECO_DIR)/6_eco.odb

# Stream out with the cells' and SRAMs' own layouts
$(ECO_STAMPS)/7_gds: flow/gds.py $(ECO_DIR)/6_eco.def FORCE
	$(call update_stamp,flow/gds.py $(ECO_DIR)/6_eco.def)

eco-gds: $(ECO_DIR)/final.gds
$(ECO_DIR)/final.gds: $(ECO_STAMPS)/7_gds
	$(GDS_PYTHON) flow/gds.py --def $(ECO_DIR)/6_eco.def --gds $@ > $(ECO_DIR)/logs/7_gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/7_gds.log; exit 1; }
	@tail -3 $(ECO_DIR)/logs/7_gds.log
