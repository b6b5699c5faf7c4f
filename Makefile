# ==============================================================================
# Makefile
# Build of the fme block, stage by stage
# ==============================================================================

DESIGN       := fme
BUILD_DIR    := build/$(DESIGN)
STAMP_DIR    := $(BUILD_DIR)/stamps
LOG_DIR      := $(BUILD_DIR)/logs
PICTURE_DIR  := $(BUILD_DIR)/pictures
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# The netlist and layout are built for the 160 MHz grade, whose clk period the
# constraints take from FME_GRADE, and are signed off at both grades.
LAYOUT_GRADE := 160
export FME_GRADE := $(LAYOUT_GRADE)

include tools/synthesis.mk
include tools/equivalence.mk
include tools/simulation.mk
include tests/loop/loop.mk
include tests/checks.mk
include tools/layout.mk
include tools/extraction.mk
include eco/eco.mk
include eco/eco2.mk
include eco/eco2_checks_targets.mk
include eco/eco2_level.mk
include eco/eco2_handoff.mk

export RESULTS_DIR  := $(BUILD_DIR)
export REPORTS_DIR  := $(BUILD_DIR)/reports
export SDC_FILE
export PLATFORM_DIR

.DELETE_ON_ERROR:
.PHONY: ci floorplan scan place cts route spare gds picture picture-routed picture-spares check-floorplan flow-gate \
    clean-layout FORCE

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# A stage reruns only when the content of its inputs changes. Its stamp lists
# their hashes, the layout tool's version and the speed grade, and is rewritten
# only when that list differs.
define update_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@echo "$(LAYOUT_VERSION)" >> $@.new
	@echo "grade $(LAYOUT_GRADE)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

FLOW_COMMON      := flow/setup.tcl $(SDC_FILE)
FLOORPLAN_INPUTS := $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl $(SYNTH_NETLIST)
SCAN_INPUTS      := $(FLOW_COMMON) flow/global_place.tcl flow/scan.tcl $(BUILD_DIR)/2_floorplan.odb
PLACE_INPUTS     := $(FLOW_COMMON) flow/place.tcl $(BUILD_DIR)/3_scan.odb
CTS_INPUTS       := $(FLOW_COMMON) flow/cts.tcl flow/clock_report.tcl flow/figures.tcl tools/layout.mk $(BUILD_DIR)/4_place.odb

$(STAMP_DIR)/2_floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(call update_stamp,$(FLOORPLAN_INPUTS))

$(STAMP_DIR)/3_scan: $(SCAN_INPUTS) FORCE
	$(call update_stamp,$(SCAN_INPUTS))

$(STAMP_DIR)/4_place: $(PLACE_INPUTS) FORCE
	$(call update_stamp,$(PLACE_INPUTS))

$(STAMP_DIR)/5_cts: $(CTS_INPUTS) FORCE
	$(call update_stamp,$(CTS_INPUTS))

ROUTE_INPUTS     := $(FLOW_COMMON) flow/route.tcl flow/route_report.tcl flow/routed_extraction.tcl \
                    flow/clock_report.tcl flow/figures.tcl $(BUILD_DIR)/5_cts.odb
SPARE_INPUTS     := $(FLOW_COMMON) flow/spare.tcl $(BUILD_DIR)/6_route.odb
GDS_INPUTS       := flow/gds.py $(BUILD_DIR)/7_spare.def

$(STAMP_DIR)/6_route: $(ROUTE_INPUTS) FORCE
	$(call update_stamp,$(ROUTE_INPUTS))

$(STAMP_DIR)/7_spare: $(SPARE_INPUTS) FORCE
	$(call update_stamp,$(SPARE_INPUTS))

$(STAMP_DIR)/7_gds: $(GDS_INPUTS) FORCE
	$(call update_stamp,$(GDS_INPUTS))

FORCE:

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Floorplan, scan flops and power grid
floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/2_floorplan
	$(call layout_stage,flow/floorplan.tcl,$(SYNTH_NETLIST),$(LOG_DIR)/2_floorplan.log)

# Global placement and scan chains
scan: $(BUILD_DIR)/3_scan.odb
$(BUILD_DIR)/3_scan.odb: $(STAMP_DIR)/3_scan
	$(call layout_stage,flow/global_place.tcl,$(BUILD_DIR)/2_floorplan.odb,$(LOG_DIR)/3_scan.log)

# Repair, detailed placement and placed timing
place: $(BUILD_DIR)/4_place.odb
$(BUILD_DIR)/4_place.odb: $(STAMP_DIR)/4_place
	$(call layout_stage,flow/place.tcl,$(BUILD_DIR)/3_scan.odb,$(LOG_DIR)/4_place.log)
	@cat $(REPORTS_DIR)/4_place_summary.txt

# Clock trees, early SRAM clocks and timing repair at both corners
cts: $(BUILD_DIR)/5_cts.odb
$(BUILD_DIR)/5_cts.odb: $(STAMP_DIR)/5_cts
	$(call layout_stage,flow/cts.tcl,$(BUILD_DIR)/4_place.odb,$(LOG_DIR)/5_cts.log)
	@cat $(REPORTS_DIR)/5_cts_summary.txt

# Global route, antennas, detailed route and fill
route: $(BUILD_DIR)/6_route.odb
$(BUILD_DIR)/6_route.odb: $(STAMP_DIR)/6_route
	$(call layout_stage,flow/route.tcl,$(BUILD_DIR)/5_cts.odb,$(LOG_DIR)/6_route.log)
	@cat $(REPORTS_DIR)/6_route_summary.txt
$(BUILD_DIR)/6_route.def $(BUILD_DIR)/6_route.v: $(BUILD_DIR)/6_route.odb

# Spare groups in place of fill, their tie nets, and the final DEF and netlist
spare: $(BUILD_DIR)/7_spare.odb
$(BUILD_DIR)/7_spare.odb: $(STAMP_DIR)/7_spare
	$(call layout_stage,flow/spare.tcl,$(BUILD_DIR)/6_route.odb,$(LOG_DIR)/7_spare.log)
	@cat $(REPORTS_DIR)/7_spare_summary.txt
$(BUILD_DIR)/7_spare.def $(BUILD_DIR)/7_spare.v $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/7_spare.odb

# Stream out with the cells' and SRAMs' own layouts
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

gds: $(BUILD_DIR)/final.gds
$(BUILD_DIR)/final.gds: $(STAMP_DIR)/7_gds
	@mkdir -p $(LOG_DIR)
	$(GDS_PYTHON) flow/gds.py --def $(BUILD_DIR)/7_spare.def --gds $@ > $(LOG_DIR)/7_gds.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/7_gds.log; exit 1; }
	@tail -3 $(LOG_DIR)/7_gds.log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# A SPEF for each corner from the routed DEF, then abstract, netlists and the
# SDC of each grade and mode from the routed database, then a timing model for
# each corner and mode from that corner's SPEF, in a session of its own. The
# func models keep the names fme_slow.lib, fme_typ.lib and fme_fast.lib.
# The SDC files are named after each grade's sign-off configuration, so those
# of 137.5 MHz keep the names fme_func.sdc and fme_shift.sdc, and those of
# 160 MHz are fme_160_func.sdc and fme_160_shift.sdc. One set of models serves
# both grades, and the check times every model against the block at both.
VIEWS_DIR    := $(BUILD_DIR)/views
VIEW_CORNERS := slow typ fast
VIEW_INPUTS  := flow/views.tcl $(SDC_FILE) $(BUILD_DIR)/7_spare.def
VIEW_MODELS  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_shift_$(corner).lib)
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_SDCS    := $(foreach name,$(DESIGN) $(DESIGN)_160,$(VIEWS_DIR)/$(name)_func.sdc $(VIEWS_DIR)/$(name)_shift.sdc)
VIEW_CHECK   := python3 tests/check_views.py --netlist $(VIEWS_DIR)/$(DESIGN).v --sdc $(SDC_FILE) \
                --spef $(VIEW_SPEFS)
export VIEWS_DIR
.PHONY: views views-fault

$(STAMP_DIR)/8_views: $(VIEW_INPUTS) FORCE
	$(call update_stamp,$(VIEW_INPUTS))

views: $(VIEWS_DIR)/$(DESIGN).gds $(VIEW_MODELS)
	$(VIEW_CHECK) --resolved-sdc $(VIEW_SDCS) --lef $(VIEWS_DIR)/$(DESIGN).lef --liberty $(VIEW_MODELS) \
	    --work $(BUILD_DIR)/checks/views

$(VIEW_SPEFS): export VIEW_STEP = extract
$(VIEW_SPEFS) &: $(STAMP_DIR)/8_views
	$(call extraction_session,flow/views.tcl,$(BUILD_DIR)/7_spare.def,$(LOG_DIR)/8_views_extract.log)

$(VIEWS_DIR)/$(DESIGN).lef: export VIEW_STEP = abstract
$(VIEWS_DIR)/$(DESIGN).lef: $(VIEW_SPEFS)
	$(call layout_stage,flow/views.tcl,$(BUILD_DIR)/7_spare.odb,$(LOG_DIR)/8_views_abstract.log)

$(VIEWS_DIR)/$(DESIGN)_%.lib: export VIEW_STEP = $*
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN).lef
	$(call layout_stage,flow/views.tcl,$(BUILD_DIR)/7_spare.odb,$(LOG_DIR)/8_views_$*.log)

$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The views check must fail on an abstract with shapes on TopMetal2 and in the
# PLL corner, on a slow model written from the fast SPEF, on a typical shift
# model that is in fact the func model, as the constraints give when no mode
# is set, and on a 137.5 MHz func SDC that is in fact the 160 MHz one, as the
# abstract step writes when it leaves the grade to the one that the build exports
VIEWS_FAULT_DIR    := $(BUILD_DIR)/views_fault
VIEWS_FAULT_MODELS := $(VIEWS_FAULT_DIR)/$(DESIGN)_slow.lib $(VIEWS_FAULT_DIR)/$(DESIGN)_shift_typ.lib
VIEWS_FAULT_SDCS   := $(VIEWS_FAULT_DIR)/$(DESIGN)_func.sdc $(filter-out %/$(DESIGN)_func.sdc,$(VIEW_SDCS))
VIEWS_FAULT_SAYS   := 'FAIL keepout_shapes' 'FAIL chip_layer' 'FAIL 137.5 slow ' 'FAIL 160 slow ' \
                      'FAIL 137.5 shift typ setup scan_in' 'FAIL 160 shift typ setup scan_in' \
                      'FAIL 137.5 func resolved_sdc'

views-fault: $(VIEW_MODELS)
	rm -rf $(VIEWS_FAULT_DIR)
	mkdir -p $(VIEWS_FAULT_DIR)
	python3 tests/faults/views_lef_shapes.py $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_FAULT_DIR)/$(DESIGN).lef
	cp $(VIEWS_DIR)/$(DESIGN)_fast.spef $(VIEWS_FAULT_DIR)/$(DESIGN)_slow.spef
	$(MAKE) --no-print-directory $(VIEWS_FAULT_DIR)/$(DESIGN)_slow.lib
	sed 's/^library ($(DESIGN)_typ)/library ($(DESIGN)_shift_typ)/' $(VIEWS_DIR)/$(DESIGN)_typ.lib \
	    > $(VIEWS_FAULT_DIR)/$(DESIGN)_shift_typ.lib
	cp $(VIEWS_DIR)/$(DESIGN)_160_func.sdc $(VIEWS_FAULT_DIR)/$(DESIGN)_func.sdc
	! $(VIEW_CHECK) --resolved-sdc $(VIEWS_FAULT_SDCS) --lef $(VIEWS_FAULT_DIR)/$(DESIGN).lef \
	    --liberty $(VIEWS_FAULT_MODELS) $(filter-out %/$(DESIGN)_slow.lib %/$(DESIGN)_shift_typ.lib,$(VIEW_MODELS)) \
	    --work $(VIEWS_FAULT_DIR) > $(VIEWS_FAULT_DIR)/check.log
	@grep -E '^(FAIL|views:)' $(VIEWS_FAULT_DIR)/check.log
	@for says in $(VIEWS_FAULT_SAYS); do \
	    grep -q "^$$says" $(VIEWS_FAULT_DIR)/check.log || { echo "views fault: no '$$says'"; exit 1; }; \
	done

$(VIEWS_FAULT_DIR)/$(DESIGN)_slow.lib: export VIEW_STEP = slow
$(VIEWS_FAULT_DIR)/$(DESIGN)_slow.lib: export VIEWS_DIR = $(VIEWS_FAULT_DIR)
$(VIEWS_FAULT_DIR)/$(DESIGN)_slow.lib:
	$(call layout_stage,flow/views.tcl,$(BUILD_DIR)/7_spare.odb,$(LOG_DIR)/8_views_fault.log)

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------

# The flow through global placement stops on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an open supply.
flow-gate: scan

# The placed layout against the floorplan and scan targets. FLOORPLAN_FINAL_DEF
# adds the final layout's spare ties and scan cover. CI leaves it empty, since
# its flow stops at placement, and the sign-off gives the final DEF.
FLOORPLAN_CHECK     := python3 tests/check_floorplan.py --def $(BUILD_DIR)/4_place.def \
                           --floorplan-def $(BUILD_DIR)/2_floorplan.def \
                           --settings $(BUILD_DIR)/floorplan.json --chains $(BUILD_DIR)/scan_chains.json
FLOORPLAN_FINAL_DEF ?=

check-floorplan: $(BUILD_DIR)/4_place.odb
	$(FLOORPLAN_CHECK) $(if $(FLOORPLAN_FINAL_DEF),--final-def $(FLOORPLAN_FINAL_DEF))

# Registers behind clock gates and on the free tree, in the routed netlist,
# and the check's own faults: one SATD unit's row pairs, and its accumulator,
# taken off their gates
GATING_SRAMS     := $(foreach master,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(master)_typ_1p20V_25C.lib)
GATING_CHECK     := python3 tests/check_gating.py --liberty $(CHECK_LIBERTY) --macro-liberty $(GATING_SRAMS)
GATING_FAULT_DIR := $(BUILD_DIR)/gating_fault
.PHONY: check-gating gating-fault

check-gating: $(BUILD_DIR)/final.v
	$(GATING_CHECK) --netlist $(BUILD_DIR)/final.v

gating-fault: $(BUILD_DIR)/final.v
	rm -rf $(GATING_FAULT_DIR)
	mkdir -p $(GATING_FAULT_DIR)
	python3 tests/faults/ungate_row_pairs.py $(BUILD_DIR)/final.v $(GATING_FAULT_DIR)/final.v --unit u_satd0
	! $(GATING_CHECK) --netlist $(GATING_FAULT_DIR)/final.v > $(GATING_FAULT_DIR)/check.log
	@grep -E '^(FAIL|gating:)' $(GATING_FAULT_DIR)/check.log
	@grep -q '^FAIL row_pairs' $(GATING_FAULT_DIR)/check.log || { echo "gating fault: no 'FAIL row_pairs'"; exit 1; }
	python3 tests/faults/ungate_group.py $(BUILD_DIR)/final.v $(GATING_FAULT_DIR)/group.v --unit u_satd0 --group accumulator
	! $(GATING_CHECK) --netlist $(GATING_FAULT_DIR)/group.v > $(GATING_FAULT_DIR)/group.log
	@grep -E '^(FAIL|gating:)' $(GATING_FAULT_DIR)/group.log
	@grep -q '^FAIL group_gates' $(GATING_FAULT_DIR)/group.log || { echo "gating fault: no 'FAIL group_gates'"; exit 1; }

# One spare input moved from its tie onto a functional net, in the final
# netlist and DEF, which the gating check and the floorplan check must both fail
SPARE_FAULT_DIR := $(BUILD_DIR)/spare_fault
.PHONY: spare-tie-fault

spare-tie-fault: $(BUILD_DIR)/final.v $(BUILD_DIR)/final.def $(BUILD_DIR)/4_place.odb
	rm -rf $(SPARE_FAULT_DIR)
	mkdir -p $(SPARE_FAULT_DIR)
	python3 tests/faults/spare_on_functional_net.py $(BUILD_DIR)/final.v $(BUILD_DIR)/final.def \
	    $(SPARE_FAULT_DIR)/final.v $(SPARE_FAULT_DIR)/final.def
	! $(GATING_CHECK) --netlist $(SPARE_FAULT_DIR)/final.v > $(SPARE_FAULT_DIR)/gating.log
	@grep -E '^(FAIL|gating:|    spare_)' $(SPARE_FAULT_DIR)/gating.log
	@grep -q '^FAIL spares' $(SPARE_FAULT_DIR)/gating.log || { echo "spare tie fault: no 'FAIL spares'"; exit 1; }
	! $(FLOORPLAN_CHECK) --final-def $(SPARE_FAULT_DIR)/final.def > $(SPARE_FAULT_DIR)/floorplan.log
	@grep -E '^(FAIL|[0-9]+ passed)' $(SPARE_FAULT_DIR)/floorplan.log
	@grep -q '^FAIL final_spares' $(SPARE_FAULT_DIR)/floorplan.log || { echo "spare tie fault: no 'FAIL final_spares'"; exit 1; }

# Spare groups of the final layout: ties, open outputs, no clock, chain or
# functional net, whole groups and their reach, and the check's own faults
SPARES_NETLIST   := $(BUILD_DIR)/final.v
SPARES_DEF       := $(BUILD_DIR)/final.def
SPARES_CHECK      = python3 tests/check_spares.py --lef $(FLOORPLAN_LEFS) --chains $(BUILD_DIR)/scan_chains.json
SPARES_FAULT_DIR := $(BUILD_DIR)/spare_check_fault
.PHONY: check-spares spare-fault

check-spares: $(SPARES_NETLIST) $(SPARES_DEF)
	$(SPARES_CHECK) --netlist $(SPARES_NETLIST) --def $(SPARES_DEF)

# $(call spare_fault_run,NAME,NETLIST,DEF,CHECK)
define spare_fault_run
	! $(SPARES_CHECK) --netlist $(2) --def $(3) > $(SPARES_FAULT_DIR)/$(1).log
	@grep -E '^(FAIL|spares:)' $(SPARES_FAULT_DIR)/$(1).log
	@grep -q '^FAIL $(4) ' $(SPARES_FAULT_DIR)/$(1).log || { echo "spare fault $(1): no 'FAIL $(4)'"; exit 1; }
endef

# A spare input on a functional net, a spare output loaded by the next spare
# and by a functional register, one group's ties removed with their loads
# left open or moved to the next group's ties, and a netlist cut in half
spare-fault: $(SPARES_NETLIST) $(SPARES_DEF)
	rm -rf $(SPARES_FAULT_DIR)
	mkdir -p $(SPARES_FAULT_DIR)
	python3 tests/faults/spare_on_functional_net.py $(SPARES_NETLIST) $(SPARES_DEF) \
	    $(SPARES_FAULT_DIR)/functional.v $(SPARES_FAULT_DIR)/functional.def
	$(call spare_fault_run,functional,$(SPARES_FAULT_DIR)/functional.v,$(SPARES_FAULT_DIR)/functional.def,functional_nets)
	python3 tests/faults/spare_output_load.py $(SPARES_NETLIST) $(SPARES_FAULT_DIR)/load_spare.v --load spare
	$(call spare_fault_run,load_spare,$(SPARES_FAULT_DIR)/load_spare.v,$(SPARES_DEF),open_outputs)
	python3 tests/faults/spare_output_load.py $(SPARES_NETLIST) $(SPARES_FAULT_DIR)/load_register.v --load register
	$(call spare_fault_run,load_register,$(SPARES_FAULT_DIR)/load_register.v,$(SPARES_DEF),open_outputs)
	python3 tests/faults/spare_ties_removed.py $(SPARES_NETLIST) $(SPARES_FAULT_DIR)/no_ties.v \
	    $(SPARES_DEF) $(SPARES_FAULT_DIR)/no_ties.def --mode remove
	$(call spare_fault_run,no_ties,$(SPARES_FAULT_DIR)/no_ties.v,$(SPARES_FAULT_DIR)/no_ties.def,ties)
	python3 tests/faults/spare_ties_removed.py $(SPARES_NETLIST) $(SPARES_FAULT_DIR)/borrowed_ties.v \
	    $(SPARES_DEF) $(SPARES_FAULT_DIR)/borrowed_ties.def --mode borrow
	$(call spare_fault_run,borrowed_ties,$(SPARES_FAULT_DIR)/borrowed_ties.v,$(SPARES_FAULT_DIR)/borrowed_ties.def,ties)
	python3 tests/faults/truncated_input.py $(SPARES_NETLIST) $(SPARES_FAULT_DIR)/truncated.v
	$(call spare_fault_run,truncated,$(SPARES_FAULT_DIR)/truncated.v,$(SPARES_DEF),inputs)

# The specification's floorplan tables, written from the routed DEF, and the
# check that the copy in doc/ still matches them
FLOORPLAN_TABLES := $(BUILD_DIR)/floorplan_placed.rst
FLOORPLAN_LEFS   := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach master,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
        $(firstword $(wildcard $(PLATFORM_DIR)/lef/$(master).lef) \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef))
.PHONY: floorplan-tables check-floorplan-tables

floorplan-tables: $(FLOORPLAN_TABLES)
$(FLOORPLAN_TABLES): $(BUILD_DIR)/final.def flow/floorplan_tables.py FORCE
	python3 flow/floorplan_tables.py --def $(BUILD_DIR)/final.def --lef $(FLOORPLAN_LEFS) --out $@

check-floorplan-tables: $(FLOORPLAN_TABLES)
	diff -u doc/floorplan_placed.rst $(FLOORPLAN_TABLES) \
	    || { echo "floorplan tables: doc/floorplan_placed.rst differs from the layout"; exit 1; }
	@echo "floorplan tables: doc/floorplan_placed.rst matches $(BUILD_DIR)/final.def"

picture: $(PICTURE_DIR)/fme_placed.png
$(PICTURE_DIR)/fme_placed.png: $(BUILD_DIR)/4_place.odb flow/picture.tcl
	$(call layout_picture,flow/picture.tcl,$(BUILD_DIR)/4_place.def,$@,$(LOG_DIR)/picture.log)

picture-routed: $(PICTURE_DIR)/fme_routed.png $(PICTURE_DIR)/fme_routed_small.png
$(PICTURE_DIR)/fme_routed.png: $(BUILD_DIR)/7_spare.odb flow/picture_routed.tcl
	$(call layout_picture,flow/picture_routed.tcl,$(BUILD_DIR)/7_spare.def,$@,$(LOG_DIR)/picture_routed.log)

# The spare groups over the placement, every other cell unhighlighted, and
# the documents' copy, reduced to 128 colours
picture-spares: $(PICTURE_DIR)/fme_spares.png $(PICTURE_DIR)/fme_spares_small.png
$(PICTURE_DIR)/fme_spares.png: export FLOW_HIGHLIGHT = spare_*
$(PICTURE_DIR)/fme_spares.png: $(BUILD_DIR)/7_spare.odb flow/picture_eco.tcl
	$(call layout_picture_gui,flow/picture_eco.tcl,$(BUILD_DIR)/7_spare.def,$@,$(LOG_DIR)/picture_spares.log)

$(PICTURE_DIR)/fme_spares_small.png: export FLOW_HIGHLIGHT = spare_*
$(PICTURE_DIR)/fme_spares_small.png: export FLOW_PICTURE_WIDTH = 800
$(PICTURE_DIR)/fme_spares_small.png: $(BUILD_DIR)/7_spare.odb flow/picture_eco.tcl
	$(call layout_picture_gui,flow/picture_eco.tcl,$(BUILD_DIR)/7_spare.def,$@.full.png,$(LOG_DIR)/picture_spares_small.log)
	convert $@.full.png -colors 128 PNG8:$@

# The README's picture, reduced to 128 colours to stay near 100 kB
$(PICTURE_DIR)/fme_routed_small.png: export FLOW_PICTURE_WIDTH = 640
$(PICTURE_DIR)/fme_routed_small.png: $(BUILD_DIR)/7_spare.odb flow/picture_routed.tcl
	$(call layout_picture,flow/picture_routed.tcl,$(BUILD_DIR)/7_spare.def,$@.full.png,$(LOG_DIR)/picture_routed_small.log)
	convert $@.full.png -colors 128 PNG8:$@

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Release 2.2's layout is signed off in two configurations, and release 2.4's,
# the same layout after the metal-only ECO of ECO 2 and ECO 3, in two more, each at the speed grade
# (FME_GRADE) that its modes set.
SIGNOFF_CONFIGS    := fme fme_160
ALL_CONFIGS        := $(SIGNOFF_CONFIGS) $(ECO2_CONFIGS)
GRADE_fme          := 137.5
GRADE_fme_160      := 160
GRADE_fme_eco2     := 137.5
GRADE_fme_160_eco2 := 160

# Model self-test and cases, the lock of all four configurations, bench with
# coverage and mutants, the patched copy's model, cases and bench, four-state runs,
# white-box checks of the RTL and their fault, runs from a random start
# ahead of the first reset, the partition loop's worst hand-off, the speed
# grades of the configurations, the flow through placement at the layout's
# grade with its gates, equivalence of the placed netlist, the floorplan
# targets, the faults of the project's own checks and the early sign-off of
# release 2.2's configurations on the placed layout.
CI_STEPS := ci-model ci-cases ci-lock ci-signoff ci-eco2 ci-fourstate ci-whitebox ci-prereset ci-loop ci-grades \
            ci-flow ci-equiv ci-floorplan ci-faults ci-early
CI_CORES       ?= 8
CI_EARLY_CORES ?= 4
.PHONY: $(CI_STEPS) check-grades

# $(call counted_steps,NAME,STEPS)
# Every step runs whatever the others gave, and the last line counts them.
define counted_steps
	@pass=0; fail=0; \
	for step in $(2); do \
	    if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); \
	    else fail=$$((fail + 1)); echo "$(1) step failed: $$step"; fi; \
	done; \
	echo "$(1): $$pass passed, $$fail failed"; \
	test $$fail -eq 0
endef

ci:
	$(call counted_steps,ci,$(CI_STEPS))

ci-model:
	python3 tests/test_model.py

ci-cases:
	python3 model/gen_cases.py --check

ci-lock: $(addprefix ci-lock-,$(ALL_CONFIGS))

ci-lock-%:
	signoff run signoff/$*.toml --only lock --out build/signoff/ci_lock_$*

# The bench runs on the RTL, where the two grades differ only in the clock
ci-signoff:
	signoff run signoff/$(DESIGN).toml --only design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff/ci

# The patched copy of ECO 2 and ECO 3: its model's self-test and its cases,
# then its design and bench at 137.5 MHz
ci-eco2: eco2-model eco2-cases
	signoff run signoff/fme_eco2.toml --only design,bench -j $(CI_CORES) --out build/signoff/ci_eco2

ci-fourstate: sim-fourstate

ci-whitebox: sim-whitebox sim-whitebox-fault

ci-prereset: sim-prereset

ci-loop: loop-figure

ci-grades: check-grades

# Each release's pair of configurations shares one design description but for
# the clk period, so each pair is checked on its own.
check-grades:
	python3 tests/check_grades.py --sdc $(SDC_FILE) $(foreach config,$(SIGNOFF_CONFIGS),$(config)=$(GRADE_$(config)))
	python3 tests/check_grades.py --sdc $(SDC_FILE) $(foreach config,$(ECO2_CONFIGS),$(config)=$(GRADE_$(config)))

ci-flow: flow-gate place

ci-equiv:
	$(MAKE) equiv-netlist EQUIV_NETLIST=$(BUILD_DIR)/4_place.v

ci-floorplan: check-floorplan

ci-faults:
	signoff run signoff/$(DESIGN).toml --only faults --out build/signoff/faults

# Both configurations side by side, each into its own build/signoff/NAME.early
ci-early:
	$(MAKE) --no-print-directory -j 2 --output-sync=target $(addprefix ci-early-,$(SIGNOFF_CONFIGS))

ci-early-%:
	@mkdir -p build/signoff
	signoff run signoff/$*.toml --early $(BUILD_DIR)/4_place.def -j $(CI_EARLY_CORES) > build/signoff/$*.early.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|N/A|ERROR|SIGNOFF)' build/signoff/$*.early.log; exit $$status

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Release 2.2's block to GDS with its views, once, and release 2.4's ECO on
# its final database with its GDS and views, then all four configurations
# signed off, two side by side. Release 2.2's steps follow: the timing margins
# at both grades, the flow's routed timing against the sign-off's and its
# fault, and the project's own checks on the final netlist (scan flush, power
# with the extracted typical parasitics and its faults, four-state runs,
# white-box checks and their fault, runs from a random start, the partition
# loop, the floorplan with the final layout's spares, the specification's
# floorplan tables, the gated registers and their faults, the fault of a
# spare tied to a functional net, the spare groups and their faults, the
# views check's fault and the speed grades of all four configurations).
SIGNOFF_STEPS := signoff-run signoff-margins route-agreement route-agreement-fault signoff-scan signoff-power \
                 signoff-power-fault signoff-power-input-fault sim-fourstate sim-whitebox sim-whitebox-fault \
                 sim-prereset loop-figure signoff-floorplan check-floorplan-tables check-gating gating-fault \
                 spare-tie-fault check-spares spare-fault views-fault check-grades

# Then release 2.4's: the spare, gating and floorplan checks of the ECO
# netlist with the stage's reports and their faults, the scan flush through
# the lengthened chains, the patched copy's model self-test and cases, the
# timing margins, the SRAM input floors of both
# releases and their fault, the route agreement on the ECO database, power
# with the shares of the change, the simulations of the patched copy and of
# the ECO netlist, and the abstract and GDS against release 2.2's with their
# faults.
ECO2_SIGNOFF_STEPS := eco2-check-spares eco2-check-gating eco2-check-floorplan eco2-scan-flush eco2-check-faults \
                      $(ECO2_LEVEL_STEPS) $(filter-out eco2-views,$(ECO2_HANDOFF_STEPS))
SIGNOFF_SPEF  := build/signoff/$(DESIGN)/parasitics/typ_1p20V_25C.spef
SIGNOFF_CORES ?= 7
SIGNOFF_JOBS  ?= 2
.PHONY: signoff signoff-record $(SIGNOFF_STEPS) $(ECO2_SIGNOFF_STEPS)

signoff:
	$(call counted_steps,signoff,gds views eco2 eco2-views $(SIGNOFF_STEPS) $(ECO2_SIGNOFF_STEPS))

# The release bars, every check with nothing open, in each configuration. A
# run empties its out folder first, so each has its own, and its log lies
# beside it. Each must end in SIGNOFF PASS.
signoff-run:
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) --output-sync=target $(addprefix signoff-run-,$(ALL_CONFIGS))

signoff-run-%:
	@mkdir -p build/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --release --out build/signoff/$* > build/signoff/$*.log 2>&1; \
	    grep -E '^(PASS|FAIL|N/A|ERROR|SIGNOFF)' build/signoff/$*.log; \
	    tail -1 build/signoff/$*.log | grep -q '^SIGNOFF PASS' \
	    || { echo "signoff: $* did not end in SIGNOFF PASS, see build/signoff/$*.log"; exit 1; }

# runs/signoff.csv from a whole run of each configuration, which the release
# runs then compare against. Its rows carry the configuration's name, and a
# run rewrites only the rows of its own name, so the two can run side by
# side. A release run can't record, so these runs have out folders of their own.
RECORD_CONFIGS ?= $(ALL_CONFIGS)

signoff-record:
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) --output-sync=target $(addprefix signoff-record-,$(RECORD_CONFIGS))

signoff-record-%:
	@mkdir -p build/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --record --out build/signoff/$*.record \
	    > build/signoff/$*.record.log 2>&1; \
	    grep -E '^(PASS|FAIL|N/A|ERROR|SIGNOFF|figures:)' build/signoff/$*.record.log; \
	    tail -1 build/signoff/$*.record.log | grep -q '^SIGNOFF PASS' \
	    || { echo "signoff: the record run of $* did not end in SIGNOFF PASS, see build/signoff/$*.record.log"; exit 1; }

# Worst setup endpoints by unit, hold at every SRAM input, the worst slack of
# each port group and the clock insertion delay of the port registers, timed
# again on the routed layout at each grade with that configuration's
# sign-off parasitics, one session a mode and corner, and the worst slack of
# each port group from the sign-off's own timing tables. Negative slack is
# reported, not failed. A port register clocked outside the specification's
# window around the block's mean arrival, a mean arrival above its limit, or
# a clock gate on a port path clocked earlier than its limit, fails
# (Tarporley-FME Specification, section 14.4).
PORT_EARLY_SLOW_NS    := 0.17
PORT_LATE_SLOW_NS     := 0.43
PORT_EARLY_FAST_NS    := 0.16
PORT_LATE_FAST_NS     := 0.19
MEAN_ARRIVAL_SLOW_NS  := 3.37
GATE_EARLIEST_SLOW_NS := 0.46
MARGIN_SESSIONS := func_slow shift_slow func_typ func_fast
MARGINS_ROOT    := $(REPORTS_DIR)/margins
export PORT_EARLY_SLOW_NS PORT_LATE_SLOW_NS PORT_EARLY_FAST_NS PORT_LATE_FAST_NS MEAN_ARRIVAL_SLOW_NS \
    GATE_EARLIEST_SLOW_NS
.PRECIOUS: $(MARGINS_ROOT)/%.tsv

signoff-margins: $(addprefix signoff-margins-,$(SIGNOFF_CONFIGS))

signoff-margins-%: export MARGIN_CONFIG = $*
signoff-margins-%: export FME_GRADE = $(GRADE_$*)
signoff-margins-%: export MARGINS_DIR = $(MARGINS_ROOT)/$*
signoff-margins-%: export MARGIN_REPORT = $(MARGINS_ROOT)/$*/margins.txt
signoff-margins-%: export MARGIN_SPEF_DIR = build/signoff/$*/parasitics
signoff-margins-%: $(foreach session,$(MARGIN_SESSIONS),$(MARGINS_ROOT)/%/$(session).tsv)
	$(call timing_session,flow/margins_report.tcl,$(MARGINS_DIR),$(LOG_DIR)/margins_$*_report.log)
	@cat $(MARGIN_REPORT)
	python3 flow/port_slacks.py --timing build/signoff/$*/timing --limits signoff/$*.limits.toml \
	    > $(MARGINS_DIR)/port_slacks.txt || { cat $(MARGINS_DIR)/port_slacks.txt; exit 1; }
	@cat $(MARGINS_DIR)/port_slacks.txt
	@tail -1 $(MARGIN_REPORT) | grep -qx 'Port register insertion delay: pass' \
	    || { echo "margins: the port register insertion delay of $* is not held at the figure"; exit 1; }

$(MARGINS_ROOT)/%.tsv: export MARGIN_STEP = $(notdir $*)
$(MARGINS_ROOT)/%.tsv: export MARGIN_CONFIG = $(patsubst %/,%,$(dir $*))
$(MARGINS_ROOT)/%.tsv: export FME_GRADE = $(GRADE_$(MARGIN_CONFIG))
$(MARGINS_ROOT)/%.tsv: export MARGINS_DIR = $(MARGINS_ROOT)/$(MARGIN_CONFIG)
$(MARGINS_ROOT)/%.tsv: export MARGIN_SPEF_DIR = build/signoff/$(MARGIN_CONFIG)/parasitics
$(MARGINS_ROOT)/%.tsv: FORCE
	$(call timing_session,flow/margins.tcl,$(BUILD_DIR)/final.v,$(LOG_DIR)/margins_$(subst /,_,$*).log)

# The flow's routed timing beside the sign-off's at each grade, endpoint by
# endpoint: the worst of each path class and the ten worst, setup at the slow
# corner and hold at the fast one. The database's DEF is extracted once as in
# the sign-off, and each corner is timed in a session of its own, as the
# sign-off times it, so that the port budgets count from the mean arrival of
# that corner alone. A flow that reads more than 20 ps more slack than the
# sign-off at any compared endpoint fails. AGREEMENT_DB is the routed
# database compared, read through the DEF written beside it.
AGREEMENT_DB      ?= $(BUILD_DIR)/7_spare.odb
AGREEMENT_DEF     := $(basename $(AGREEMENT_DB)).def
AGREEMENT_ROOT    := $(REPORTS_DIR)/agreement
AGREEMENT_NETLIST := $(AGREEMENT_ROOT)/$(basename $(notdir $(AGREEMENT_DB))).v
AGREEMENT_CHECK   := python3 flow/signoff_agreement.py
.PHONY: route-agreement route-agreement-fault

route-agreement: $(addprefix route-agreement-,$(SIGNOFF_CONFIGS))

route-agreement-%: $(AGREEMENT_ROOT)/%/endpoints_slow.tsv $(AGREEMENT_ROOT)/%/endpoints_fast.tsv
	$(AGREEMENT_CHECK) --flow $^ --signoff build/signoff/$* > $(AGREEMENT_ROOT)/$*/agreement.txt; \
	    status=$$?; cat $(AGREEMENT_ROOT)/$*/agreement.txt; exit $$status

$(AGREEMENT_NETLIST): private export ROUTE_REPORT_STEP = extract
$(AGREEMENT_NETLIST): private export RESULTS_DIR = $(AGREEMENT_ROOT)
$(AGREEMENT_NETLIST): private export REPORTS_DIR = $(AGREEMENT_ROOT)
$(AGREEMENT_NETLIST): $(AGREEMENT_DEF) flow/route_report.tcl flow/routed_extraction.tcl
	$(call extraction_session,flow/route_report.tcl,$(AGREEMENT_DEF),$(LOG_DIR)/route_agreement_extract.log)

# Each session gets its grade and folder under names of its own, because a
# pattern's variables also reach the layout stages that it depends on.
$(AGREEMENT_ROOT)/%.tsv: export ROUTE_REPORT_STEP = $(patsubst endpoints_%,%,$(notdir $*))
$(AGREEMENT_ROOT)/%.tsv: export ROUTE_REPORT_GRADE = $(GRADE_$(patsubst %/,%,$(dir $*)))
$(AGREEMENT_ROOT)/%.tsv: export ROUTE_REPORT_DIR = $(AGREEMENT_ROOT)/$(patsubst %/,%,$(dir $*))
$(AGREEMENT_ROOT)/%.tsv: $(AGREEMENT_NETLIST) flow/route_report.tcl flow/routed_timing.tcl $(SDC_FILE)
	$(call timing_session,flow/route_report.tcl,$(AGREEMENT_NETLIST),$(LOG_DIR)/route_agreement_$(subst /,_,$*).log)
	@grep '^route report: reference' $(LOG_DIR)/route_agreement_$(subst /,_,$*).log

# The comparison must fail on a flow table of 160 MHz in which the sign-off's
# worst setup endpoint reads 50 ps more slack than the sign-off gives it.
AGREEMENT_FAULT_DIR := $(AGREEMENT_ROOT)/fault

route-agreement-fault: $(AGREEMENT_ROOT)/fme_160/endpoints_slow.tsv $(AGREEMENT_ROOT)/fme_160/endpoints_fast.tsv
	rm -rf $(AGREEMENT_FAULT_DIR)
	mkdir -p $(AGREEMENT_FAULT_DIR)
	python3 tests/faults/optimistic_endpoint.py --flow $(AGREEMENT_ROOT)/fme_160/endpoints_slow.tsv \
	    --signoff build/signoff/fme_160 --out $(AGREEMENT_FAULT_DIR)/endpoints_slow.tsv > $(AGREEMENT_FAULT_DIR)/endpoint.txt
	! $(AGREEMENT_CHECK) --flow $(AGREEMENT_FAULT_DIR)/endpoints_slow.tsv $(AGREEMENT_ROOT)/fme_160/endpoints_fast.tsv \
	    --signoff build/signoff/fme_160 > $(AGREEMENT_FAULT_DIR)/agreement.txt
	@grep -E '^(FAIL|agreement:)' $(AGREEMENT_FAULT_DIR)/agreement.txt
	@grep '^FAIL setup ' $(AGREEMENT_FAULT_DIR)/agreement.txt | grep -qF "$$(cat $(AGREEMENT_FAULT_DIR)/endpoint.txt)," \
	    || { echo "route agreement fault: no 'FAIL setup' line for $$(cat $(AGREEMENT_FAULT_DIR)/endpoint.txt)"; exit 1; }

signoff-scan:
	$(MAKE) scan-flush NETLIST=$(BUILD_DIR)/final.v

signoff-floorplan:
	$(MAKE) check-floorplan FLOORPLAN_FINAL_DEF=$(BUILD_DIR)/final.def

# Power at both grades, or at one (signoff-power-137.5, signoff-power-160), and
# the power check's own fault
signoff-power:
	$(MAKE) power NETLIST=$(BUILD_DIR)/final.v SPEF=$(SIGNOFF_SPEF)

signoff-power-%:
	$(MAKE) power-$* NETLIST=$(BUILD_DIR)/final.v SPEF=$(SIGNOFF_SPEF)

signoff-power-fault:
	$(MAKE) power-fault NETLIST=$(BUILD_DIR)/final.v

signoff-power-input-fault:
	$(MAKE) power-input-fault NETLIST=$(BUILD_DIR)/final.v

clean-layout:
	rm -rf $(BUILD_DIR)/[2-7]_* $(STAMP_DIR) $(LOG_DIR) $(REPORTS_DIR) $(PICTURE_DIR) \
	    $(BUILD_DIR)/floorplan.json $(BUILD_DIR)/scan_chains.json $(BUILD_DIR)/final.*
