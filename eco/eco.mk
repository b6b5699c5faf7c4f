# ==============================================================================
# eco.mk
# Functional ECO on a routed database
# ==============================================================================

# The start is a routed build folder with 6_route.odb, final.v,
# scan_chains.json and floorplan.json. Each ECO names its new cells and nets
# with a prefix of its own, so that they never clash with the names of an
# earlier ECO in the same database. The prefix has no default for that reason.
ECO_NAME    ?= fme_eco
ECO_START   ?= $(BUILD_DIR)
ECO_RTL     ?= $(RTL_FILES)
ECO_PREFIX  ?=

# The start is read by its absolute path, which no rule of the Makefile
# names, so that make never rebuilds it from changed sources. An ECO edits a
# frozen database.
ECO_START_DIR := $(abspath $(ECO_START))

ECO_DIR     := build/$(ECO_NAME)
ECO_STAMPS  := $(ECO_DIR)/stamps
ECO_LOG_DIR := $(ECO_DIR)/logs

.PHONY: eco-synth eco eco-gds eco-views

# ------------------------------------------------------------------------------
# Synthesis of the new RTL
# ------------------------------------------------------------------------------

# The block's own script and constraints
ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_SYNTH_INPUTS  := tools/synthesis.tcl $(SDC_FILE) $(ECO_RTL)

$(ECO_STAMPS)/1_synth: $(ECO_SYNTH_INPUTS) FORCE
	$(call update_stamp,$(ECO_SYNTH_INPUTS))

eco-synth: $(ECO_SYNTH_NETLIST)
$(ECO_SYNTH_NETLIST): $(ECO_STAMPS)/1_synth
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL))

# ------------------------------------------------------------------------------
# ECO stage on the routed database
# ------------------------------------------------------------------------------

# The patch is found by comparing the new netlist with the start's routed
# netlist, and the stage edits the start's routed database into the ECO's.
ECO_LIBERTY     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_PATCH       := $(ECO_DIR)/eco_patch.tcl
ECO_PREFIX_FILE := $(ECO_STAMPS)/prefix
ECO_INPUTS      := flow/setup.tcl $(SDC_FILE) flow/scan.tcl flow/figures.tcl flow/eco.tcl flow/eco_edit.tcl \
                   flow/routed_extraction.tcl flow/eco_patch.py $(ECO_PREFIX_FILE) $(ECO_SYNTH_NETLIST) $(ECO_START_DIR)/6_route.odb \
                   $(ECO_START_DIR)/final.v $(ECO_START_DIR)/scan_chains.json $(ECO_START_DIR)/floorplan.json

# The prefix is kept in a file of its own, rewritten only when it changes, so
# that a new prefix runs the stage again as a changed input file does.
$(ECO_PREFIX_FILE): FORCE
	@test -n "$(ECO_PREFIX)" || { echo "eco: ECO_PREFIX is not set"; exit 1; }
	@mkdir -p $(dir $@)
	@echo "$(ECO_PREFIX)" | cmp -s - $@ || echo "$(ECO_PREFIX)" > $@

$(ECO_STAMPS)/6_eco: $(ECO_INPUTS) FORCE
	$(call update_stamp,$(ECO_INPUTS))

# Read by flow/eco.tcl
export ECO_PATCH ECO_PREFIX

eco: $(ECO_DIR)/6_eco.odb $(ECO_TABLES)
$(ECO_DIR)/6_eco.odb: private export RESULTS_DIR      = $(ECO_DIR)
$(ECO_DIR)/6_eco.odb: private export REPORTS_DIR      = $(ECO_DIR)/reports
$(ECO_DIR)/6_eco.odb: private export ECO_START_CHAINS = $(ECO_START_DIR)/scan_chains.json
$(ECO_DIR)/6_eco.odb: $(ECO_STAMPS)/6_eco
	@mkdir -p $(ECO_LOG_DIR)
	python3 flow/eco_patch.py --layout $(ECO_START_DIR)/final.v --synth $(ECO_SYNTH_NETLIST) \
	    --liberty $(ECO_LIBERTY) --prefix $(ECO_PREFIX) --out $(ECO_PATCH) > $(ECO_LOG_DIR)/6_eco_patch.log \
	    || { tail -5 $(ECO_LOG_DIR)/6_eco_patch.log; exit 1; }
	@head -1 $(ECO_LOG_DIR)/6_eco_patch.log
	$(call layout_stage,flow/eco.tcl,$(ECO_START_DIR)/6_route.odb,$(ECO_LOG_DIR)/6_eco.log)
	@cat $(ECO_DIR)/reports/6_eco_summary.txt
$(ECO_DIR)/6_eco.def $(ECO_DIR)/6_eco.v $(ECO_DIR)/final.def $(ECO_DIR)/final.v \
    $(ECO_DIR)/scan_chains.json: $(ECO_DIR)/6_eco.odb

# The whole ECO timed as the routed report times the block: the DEF extracted
# as in the sign-off, then one corner a session, setup at the slow corner and
# hold at the fast one
ECO_TIMING_DIR := $(ECO_DIR)/timing
ECO_TABLES     := $(ECO_TIMING_DIR)/endpoints_slow.tsv $(ECO_TIMING_DIR)/endpoints_fast.tsv

$(ECO_TIMING_DIR)/6_eco.v: private export ROUTE_REPORT_STEP = extract
$(ECO_TIMING_DIR)/6_eco.v: private export RESULTS_DIR = $(ECO_TIMING_DIR)
$(ECO_TIMING_DIR)/6_eco.v: private export REPORTS_DIR = $(ECO_TIMING_DIR)
$(ECO_TIMING_DIR)/6_eco.v: $(ECO_DIR)/6_eco.def flow/route_report.tcl flow/routed_extraction.tcl
	$(call extraction_session,flow/route_report.tcl,$(ECO_DIR)/6_eco.def,$(ECO_LOG_DIR)/6_eco_extract.log)

$(ECO_TIMING_DIR)/endpoints_slow.tsv: private export ROUTE_REPORT_STEP = slow
$(ECO_TIMING_DIR)/endpoints_fast.tsv: private export ROUTE_REPORT_STEP = fast
$(ECO_TABLES): private export ROUTE_REPORT_GRADE = $(LAYOUT_GRADE)
$(ECO_TABLES): private export ROUTE_REPORT_DIR = $(ECO_TIMING_DIR)
$(ECO_TABLES): $(ECO_TIMING_DIR)/6_eco.v flow/route_report.tcl flow/routed_timing.tcl
	$(call timing_session,flow/route_report.tcl,$(ECO_TIMING_DIR)/6_eco.v,$(ECO_LOG_DIR)/6_eco_$(notdir $(basename $@)).log)
	@grep '^route report: ' $(ECO_LOG_DIR)/6_eco_$(notdir $(basename $@)).log

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# Stream out with the cells' and SRAMs' own layouts
$(ECO_STAMPS)/7_gds: flow/gds.py $(ECO_DIR)/6_eco.def FORCE
	$(call update_stamp,flow/gds.py $(ECO_DIR)/6_eco.def)

eco-gds: $(ECO_DIR)/final.gds
$(ECO_DIR)/final.gds: $(ECO_STAMPS)/7_gds
	@mkdir -p $(ECO_LOG_DIR)
	$(GDS_PYTHON) flow/gds.py --def $(ECO_DIR)/6_eco.def --gds $@ > $(ECO_LOG_DIR)/7_gds.log 2>&1 \
	    || { tail -20 $(ECO_LOG_DIR)/7_gds.log; exit 1; }
	@tail -3 $(ECO_LOG_DIR)/7_gds.log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Written by flow/views.tcl as for the block, from the ECO's routed DEF and
# database. The view variables are private to each file, so that a stage of
# the ECO that make runs as a prerequisite keeps its own environment.
ECO_VIEWS_DIR    := $(ECO_DIR)/views
ECO_VIEW_CORNERS := slow typ fast
ECO_VIEW_INPUTS  := flow/views.tcl $(SDC_FILE) $(ECO_DIR)/6_eco.def
ECO_VIEW_MODELS  := $(foreach corner,$(ECO_VIEW_CORNERS),$(ECO_VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
                    $(foreach corner,$(ECO_VIEW_CORNERS),$(ECO_VIEWS_DIR)/$(DESIGN)_shift_$(corner).lib)
ECO_VIEW_SPEFS   := $(foreach corner,$(ECO_VIEW_CORNERS),$(ECO_VIEWS_DIR)/$(DESIGN)_$(corner).spef)
ECO_VIEW_FILES   := $(ECO_VIEW_SPEFS) $(ECO_VIEWS_DIR)/$(DESIGN).lef $(ECO_VIEW_MODELS)

$(ECO_STAMPS)/8_views: $(ECO_VIEW_INPUTS) FORCE
	$(call update_stamp,$(ECO_VIEW_INPUTS))

eco-views: $(ECO_VIEWS_DIR)/$(DESIGN).gds $(ECO_VIEW_MODELS)
	python3 tests/check_views.py --netlist $(ECO_VIEWS_DIR)/$(DESIGN).v --sdc $(SDC_FILE) \
	    --resolved-sdc $(ECO_VIEWS_DIR)/$(DESIGN)_func.sdc $(ECO_VIEWS_DIR)/$(DESIGN)_shift.sdc \
	    --spef $(ECO_VIEW_SPEFS) \
	    --lef $(ECO_VIEWS_DIR)/$(DESIGN).lef --liberty $(ECO_VIEW_MODELS) --work $(ECO_DIR)/checks/views

$(ECO_VIEW_FILES): private export VIEWS_DIR   = $(ECO_VIEWS_DIR)
$(ECO_VIEW_FILES): private export RESULTS_DIR = $(ECO_DIR)
$(ECO_VIEW_FILES): private export REPORTS_DIR = $(ECO_DIR)/reports

$(ECO_VIEW_SPEFS): private export VIEW_STEP = extract
$(ECO_VIEW_SPEFS) &: $(ECO_STAMPS)/8_views
	$(call extraction_session,flow/views.tcl,$(ECO_DIR)/6_eco.def,$(ECO_LOG_DIR)/8_views_extract.log)

$(ECO_VIEWS_DIR)/$(DESIGN).lef: private export VIEW_STEP = abstract
$(ECO_VIEWS_DIR)/$(DESIGN).lef: $(ECO_VIEW_SPEFS)
	$(call layout_stage,flow/views.tcl,$(ECO_DIR)/6_eco.odb,$(ECO_LOG_DIR)/8_views_abstract.log)

$(ECO_VIEW_MODELS): private export VIEW_STEP = $*
$(ECO_VIEW_MODELS): $(ECO_VIEWS_DIR)/$(DESIGN)_%.lib: $(ECO_VIEWS_DIR)/$(DESIGN).lef
	$(call layout_stage,flow/views.tcl,$(ECO_DIR)/6_eco.odb,$(ECO_LOG_DIR)/8_views_$*.log)

$(ECO_VIEWS_DIR)/$(DESIGN).gds: $(ECO_DIR)/final.gds
	@mkdir -p $(ECO_VIEWS_DIR)
	cp $< $@
