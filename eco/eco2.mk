# ==============================================================================
# eco2.mk
# ECO 2 and ECO 3 on release 2.2: patched copy and its synthesis
# ==============================================================================

# Release 2.2's sources stay as they are. The patches of ECO 2 in eco/eco2/,
# then those of ECO 3 in eco/eco3/, are applied in the order of their names to
# a copy of the sources under the build folder, and every later step of the
# metal-only ECO reads that copy.
ECO2_NAME    := fme_eco2
ECO2_CONFIGS := fme_eco2 fme_160_eco2
ECO2_DIR     := build/$(ECO2_NAME)
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_STAMPS  := $(ECO2_DIR)/stamps
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch)) $(sort $(wildcard eco/eco3/*.patch))
ECO2_COPIED  := rtl tb model tests/cases tests/whitebox tests/loop tests/power tests/scan tests/test_model.py
ECO2_ORIGINS := $(ECO2_PATCHES) $(sort $(shell find $(ECO2_COPIED) -type f -not -name '*.pyc'))

.PHONY: eco2-src eco2-synth

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

$(ECO2_STAMPS)/0_src: $(ECO2_ORIGINS) FORCE
	$(call update_stamp,$(ECO2_ORIGINS))

eco2-src: $(ECO2_SRC)/patched
$(ECO2_SRC)/patched: $(ECO2_STAMPS)/0_src
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r --parents $(ECO2_COPIED) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	    patch -p1 -s -N -d $(ECO2_SRC) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	sha256sum $(ECO2_PATCHES) > $@

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------

# The same script and constraints as release 2.2, on the copy's RTL, whose
# content the stamp holds once the copy is made
ECO2_SYNTH_DIR     := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(DESIGN).v

$(ECO2_STAMPS)/1_synth: $(ECO2_SRC)/patched FORCE
	$(call update_stamp,tools/synthesis.tcl $(SDC_FILE) $(ECO2_SRC)/rtl/*.v)

eco2-synth: $(ECO2_SYNTH_NETLIST)
$(ECO2_SYNTH_NETLIST): $(ECO2_STAMPS)/1_synth
	$(call synthesize,$(ECO2_SYNTH_DIR),$$(ls $(ECO2_SRC)/rtl/*.v | LC_ALL=C sort))

# ------------------------------------------------------------------------------
# Metal-only ECO on release 2.2's final database
# ------------------------------------------------------------------------------

# The patch compares the copy's netlist with release 2.2's final netlist, in
# which the spare cells are free cells, maps its new logic onto the spare
# types, and plans the repeaters. The stage then rewires spare cells of the
# spare stage's database and moves no cell.
ECO2_PREFIX      := eco2_
ECO2_LIBERTY     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO2_SPARE_CELLS := sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 \
                    sg13g2_xor2_1 sg13g2_buf_4 sg13g2_tielo sg13g2_tiehi
ECO2_PATCH       := $(ECO2_DIR)/eco_patch.json
ECO2_LOGIC       := $(ECO2_DIR)/eco_logic.v
ECO2_MAPPED      := $(ECO2_DIR)/eco_logic_mapped.v
ECO2_PLAN        := $(ECO2_DIR)/eco_plan.tcl
ECO2_LOG_DIR     := $(ECO2_DIR)/logs

.PHONY: eco2 eco2-patch

eco2-patch: $(ECO2_PLAN)
$(ECO2_PATCH) $(ECO2_LOGIC) &: flow/eco_patch.py flow/eco_metal_patch.py $(ECO2_SYNTH_NETLIST) $(BUILD_DIR)/final.v
	@mkdir -p $(ECO2_LOG_DIR)
	python3 flow/eco_metal_patch.py --layout $(BUILD_DIR)/final.v --synth $(ECO2_SYNTH_NETLIST) \
	    --liberty $(ECO2_LIBERTY) --cone $(ECO2_LOGIC) --out $(ECO2_PATCH) > $(ECO2_LOG_DIR)/7_eco_patch.log \
	    || { tail -5 $(ECO2_LOG_DIR)/7_eco_patch.log; exit 1; }
	@grep -E 'new registers|substitutions' $(ECO2_LOG_DIR)/7_eco_patch.log

$(ECO2_MAPPED): $(ECO2_LOGIC) tools/eco_map.tcl
	$(call map_on_cells,$@,$(ECO2_LOGIC),$(ECO2_SPARE_CELLS),$(ECO2_LOG_DIR)/7_eco_map.log)

$(ECO2_PLAN): $(ECO2_PATCH) $(ECO2_MAPPED) flow/eco_metal_plan.py
	python3 flow/eco_metal_plan.py --patch $(ECO2_PATCH) --mapped $(ECO2_MAPPED) --liberty $(ECO2_LIBERTY) \
	    --rc $(PLATFORM_DIR)/setRC.tcl --out $@

ECO2_INPUTS := flow/setup.tcl $(SDC_FILE) flow/scan.tcl flow/eco_edit.tcl flow/eco_metal.tcl $(ECO2_PLAN) \
               $(BUILD_DIR)/7_spare.odb $(BUILD_DIR)/scan_chains.json $(BUILD_DIR)/floorplan.json

$(ECO2_STAMPS)/7_eco: $(ECO2_INPUTS) FORCE
	$(call update_stamp,$(ECO2_INPUTS))

eco2: $(ECO2_DIR)/7_eco.odb
$(ECO2_DIR)/7_eco.odb: private export RESULTS_DIR      = $(ECO2_DIR)
$(ECO2_DIR)/7_eco.odb: private export REPORTS_DIR      = $(ECO2_DIR)/reports
$(ECO2_DIR)/7_eco.odb: private export ECO_PLAN         = $(ECO2_PLAN)
$(ECO2_DIR)/7_eco.odb: private export ECO_PREFIX       = $(ECO2_PREFIX)
$(ECO2_DIR)/7_eco.odb: private export ECO_START_CHAINS = $(BUILD_DIR)/scan_chains.json
$(ECO2_DIR)/7_eco.odb: $(ECO2_STAMPS)/7_eco
	@mkdir -p $(ECO2_DIR)/reports
	$(call layout_stage,flow/eco_metal.tcl,$(BUILD_DIR)/7_spare.odb,$(ECO2_LOG_DIR)/7_eco.log)
	@cat $(ECO2_DIR)/reports/7_eco_summary.txt
$(ECO2_DIR)/7_eco.def $(ECO2_DIR)/7_eco.v $(ECO2_DIR)/final.def $(ECO2_DIR)/final.v \
    $(ECO2_DIR)/scan_chains.json $(ECO2_DIR)/floorplan.json: $(ECO2_DIR)/7_eco.odb
