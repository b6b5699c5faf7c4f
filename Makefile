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

export RESULTS_DIR  := $(BUILD_DIR)
export REPORTS_DIR  := $(BUILD_DIR)/reports
export SDC_FILE
export PLATFORM_DIR

.DELETE_ON_ERROR:
.PHONY: ci floorplan scan place cts route gds picture picture-routed check-floorplan flow-gate \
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

ROUTE_INPUTS     := $(FLOW_COMMON) flow/route.tcl flow/clock_report.tcl flow/figures.tcl \
                    $(BUILD_DIR)/5_cts.odb
GDS_INPUTS       := flow/gds.py $(BUILD_DIR)/6_route.def

$(STAMP_DIR)/6_route: $(ROUTE_INPUTS) FORCE
	$(call update_stamp,$(ROUTE_INPUTS))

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

# Global route, antennas, detailed route, fill and the final DEF and netlist
route: $(BUILD_DIR)/6_route.odb
$(BUILD_DIR)/6_route.odb: $(STAMP_DIR)/6_route
	$(call layout_stage,flow/route.tcl,$(BUILD_DIR)/5_cts.odb,$(LOG_DIR)/6_route.log)
	@cat $(REPORTS_DIR)/6_route_summary.txt
$(BUILD_DIR)/6_route.def $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/6_route.odb

# Stream out with the cells' and SRAMs' own layouts
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

gds: $(BUILD_DIR)/final.gds
$(BUILD_DIR)/final.gds: $(STAMP_DIR)/7_gds
	@mkdir -p $(LOG_DIR)
	$(GDS_PYTHON) flow/gds.py --def $(BUILD_DIR)/6_route.def --gds $@ > $(LOG_DIR)/7_gds.log 2>&1 \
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
VIEW_INPUTS  := flow/views.tcl $(SDC_FILE) $(BUILD_DIR)/6_route.def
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
	$(call extraction_session,flow/views.tcl,$(BUILD_DIR)/6_route.def,$(LOG_DIR)/8_views_extract.log)

$(VIEWS_DIR)/$(DESIGN).lef: export VIEW_STEP = abstract
$(VIEWS_DIR)/$(DESIGN).lef: $(VIEW_SPEFS)
	$(call layout_stage,flow/views.tcl,$(BUILD_DIR)/6_route.odb,$(LOG_DIR)/8_views_abstract.log)

$(VIEWS_DIR)/$(DESIGN)_%.lib: export VIEW_STEP = $*
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN).lef
	$(call layout_stage,flow/views.tcl,$(BUILD_DIR)/6_route.odb,$(LOG_DIR)/8_views_$*.log)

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
	$(call layout_stage,flow/views.tcl,$(BUILD_DIR)/6_route.odb,$(LOG_DIR)/8_views_fault.log)

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------

# The flow through global placement stops on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an open supply.
flow-gate: scan

check-floorplan: $(BUILD_DIR)/4_place.odb
	python3 tests/check_floorplan.py --def $(BUILD_DIR)/4_place.def \
	    --floorplan-def $(BUILD_DIR)/2_floorplan.def \
	    --settings $(BUILD_DIR)/floorplan.json --chains $(BUILD_DIR)/scan_chains.json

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
$(PICTURE_DIR)/fme_routed.png: $(BUILD_DIR)/6_route.odb flow/picture_routed.tcl
	$(call layout_picture,flow/picture_routed.tcl,$(BUILD_DIR)/6_route.def,$@,$(LOG_DIR)/picture_routed.log)

# The README's picture, reduced to 128 colours to stay near 100 kB
$(PICTURE_DIR)/fme_routed_small.png: export FLOW_PICTURE_WIDTH = 640
$(PICTURE_DIR)/fme_routed_small.png: $(BUILD_DIR)/6_route.odb flow/picture_routed.tcl
	$(call layout_picture,flow/picture_routed.tcl,$(BUILD_DIR)/6_route.def,$@.full.png,$(LOG_DIR)/picture_routed_small.log)
	convert $@.full.png -colors 128 PNG8:$@

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Model self-test and cases, bench with coverage and mutants, four-state
# runs, white-box checks of the RTL, runs from a random start ahead of the
# first reset, the partition loop's worst hand-off, the flow through placement
# with its gates, equivalence of the placed netlist, the floorplan targets,
# the floorplan check's own fault and the early sign-off on the placed layout.
CI_STEPS := ci-model ci-cases ci-signoff ci-fourstate ci-whitebox ci-prereset ci-loop ci-flow ci-equiv ci-floorplan ci-faults ci-early
.PHONY: $(CI_STEPS)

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

ci-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

ci-fourstate: sim-fourstate

ci-whitebox: sim-whitebox

ci-prereset: sim-prereset

ci-loop: loop-figure

ci-flow: flow-gate place

ci-equiv:
	$(MAKE) equiv-netlist EQUIV_NETLIST=$(BUILD_DIR)/4_place.v

ci-floorplan: check-floorplan

ci-faults:
	signoff run signoff/$(DESIGN).toml --only faults --out build/signoff/faults

ci-early:
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/4_place.def

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole block to GDS with its views, the sign-off command, the timing
# margins, and the project's own checks on the final netlist (scan flush,
# power with the extracted typical parasitics, four-state runs, white-box
# checks, runs from a random start, the partition loop, the floorplan, the
# specification's floorplan tables and the views check's fault).
SIGNOFF_STEPS := signoff-run signoff-margins signoff-scan signoff-power sim-fourstate sim-whitebox sim-prereset \
                 loop-figure check-floorplan check-floorplan-tables views-fault
SIGNOFF_SPEF  := build/signoff/$(DESIGN)/parasitics/typ_1p20V_25C.spef
.PHONY: signoff $(SIGNOFF_STEPS)

signoff:
	$(call counted_steps,signoff,gds views $(SIGNOFF_STEPS))

# The release bars: every check, and nothing may be open
signoff-run:
	signoff run signoff/$(DESIGN).toml -j 8 --release

# Worst setup endpoints by unit and hold at every SRAM input, timed again on
# the routed layout with the sign-off's parasitics, one session a mode and
# corner, and the worst slack of each port group from the sign-off's own
# timing tables. Negative slack is reported, not failed.
MARGIN_SESSIONS := func_slow shift_slow func_typ func_fast
MARGIN_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
MARGINS_DIR     := $(REPORTS_DIR)/margins
MARGIN_REPORT   := $(REPORTS_DIR)/margins.txt
export MARGIN_SPEF_DIR MARGINS_DIR MARGIN_REPORT

signoff-margins: $(foreach session,$(MARGIN_SESSIONS),$(MARGINS_DIR)/$(session).tsv)
	$(call timing_session,flow/margins_report.tcl,$(MARGINS_DIR),$(LOG_DIR)/margins_report.log)
	@cat $(MARGIN_REPORT)
	python3 flow/port_slacks.py --timing build/signoff/$(DESIGN)/timing > $(REPORTS_DIR)/port_slacks.txt \
	    || { cat $(REPORTS_DIR)/port_slacks.txt; exit 1; }
	@cat $(REPORTS_DIR)/port_slacks.txt

$(MARGINS_DIR)/%.tsv: export MARGIN_STEP = $*
$(MARGINS_DIR)/%.tsv: FORCE
	$(call timing_session,flow/margins.tcl,$(BUILD_DIR)/final.v,$(LOG_DIR)/margins_$*.log)

signoff-scan:
	$(MAKE) scan-flush NETLIST=$(BUILD_DIR)/final.v

# Power at both grades, or at one (signoff-power-137.5, signoff-power-160), and
# the power check's own fault
signoff-power:
	$(MAKE) power NETLIST=$(BUILD_DIR)/final.v SPEF=$(SIGNOFF_SPEF)

signoff-power-%:
	$(MAKE) power-$* NETLIST=$(BUILD_DIR)/final.v SPEF=$(SIGNOFF_SPEF)

signoff-power-fault:
	$(MAKE) power-fault NETLIST=$(BUILD_DIR)/final.v

clean-layout:
	rm -rf $(BUILD_DIR)/[2-7]_* $(STAMP_DIR) $(LOG_DIR) $(REPORTS_DIR) $(PICTURE_DIR) \
	    $(BUILD_DIR)/floorplan.json $(BUILD_DIR)/scan_chains.json $(BUILD_DIR)/final.*

# ------------------------------------------------------------------------------
# Speed grade study
# ------------------------------------------------------------------------------

# The routed layout timed with the sign-off's parasitics at a shorter clk
# period, with the port budgets and the crossing bound scaled with it, one
# session a mode and corner. Each session first times the constraints as they
# stand and stops unless that matches the sign-off's slack. Negative slack is
# reported, not failed.
STUDY_SESSIONS := func_slow func_fast shift_slow shift_fast
STUDY_PERIOD   ?= 6.25
STUDY_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
STUDY_SIGNOFF  ?= build/signoff/$(DESIGN)/report.json
STUDY_DIR      := $(REPORTS_DIR)/speed_study
STUDY_REPORT   := $(STUDY_DIR)/speed_study.txt
export STUDY_PERIOD STUDY_SPEF_DIR STUDY_SIGNOFF STUDY_DIR STUDY_REPORT
.PHONY: speed-study

speed-study: $(foreach session,$(STUDY_SESSIONS),$(STUDY_DIR)/$(session).tsv)
	$(call timing_session,flow/speed_study_report.tcl,$(STUDY_DIR),$(LOG_DIR)/speed_study_report.log)
	@cat $(STUDY_REPORT)

$(STUDY_DIR)/%.tsv: export STUDY_STEP = $*
$(STUDY_DIR)/%.tsv: FORCE
	@rm -f $(STUDY_REPORT)
	$(call timing_session,flow/speed_study.tcl,$(BUILD_DIR)/final.v,$(LOG_DIR)/speed_study_$*.log)
