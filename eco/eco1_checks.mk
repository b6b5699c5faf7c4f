# ==============================================================================
# eco1_checks.mk
# Views and project checks of ECO 1's layout
# ==============================================================================

# Views, logs, checks and reports of ECO 1 are kept under ECO_DIR, apart
# from release 1.0's build.
ECO_LOG_DIR     := $(ECO_DIR)/logs
ECO_REPORTS_DIR := $(ECO_DIR)/reports
ECO_CHECK_DIR   := $(ECO_DIR)/checks
ECO_VIEWS_DIR   := $(ECO_DIR)/views
ECO_SIGNOFF_DIR := build/signoff/$(ECO_NAME)
ECO_SIGNOFF_SPEF = $(ECO_SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef

.PHONY: eco-views eco-compare-lef eco-signoff-run eco-signoff-margins eco-signoff-scan eco-signoff-power \
    eco-check-floorplan

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Written by flow/views.tcl as in release 1.0, from the ECO's routed DEF and
# database. The view variables are private to each file, so that a stage of
# the ECO that make runs as a prerequisite keeps its own environment.
ECO_VIEW_CORNERS := slow typ fast
ECO_VIEW_INPUTS  := flow/views.tcl $(SDC_FILE) $(ECO_DIR)/6_eco.def
ECO_VIEW_MODELS  := $(foreach corner,$(ECO_VIEW_CORNERS),$(ECO_VIEWS_DIR)/$(DESIGN)_$(corner).lib)
ECO_VIEW_SPEFS   := $(foreach corner,$(ECO_VIEW_CORNERS),$(ECO_VIEWS_DIR)/$(DESIGN)_$(corner).spef)
ECO_VIEW_FILES   := $(ECO_VIEW_SPEFS) $(ECO_VIEWS_DIR)/$(DESIGN).lef $(ECO_VIEW_MODELS)

$(ECO_STAMPS)/8_views: $(ECO_VIEW_INPUTS) FORCE
	$(call update_stamp,$(ECO_VIEW_INPUTS))

eco-views: $(ECO_VIEWS_DIR)/$(DESIGN).gds $(ECO_VIEW_MODELS)
	python3 tests/check_views.py --netlist $(ECO_VIEWS_DIR)/$(DESIGN).v --sdc $(SDC_FILE) \
	    --resolved-sdc $(ECO_VIEWS_DIR)/$(DESIGN)_func.sdc --spef $(ECO_VIEW_SPEFS) \
	    --lef $(ECO_VIEWS_DIR)/$(DESIGN).lef --liberty $(ECO_VIEW_MODELS) --work $(ECO_CHECK_DIR)/views

$(ECO_VIEW_FILES): private export VIEWS_DIR   = $(ECO_VIEWS_DIR)
$(ECO_VIEW_FILES): private export RESULTS_DIR = $(ECO_DIR)
$(ECO_VIEW_FILES): private export REPORTS_DIR = $(ECO_REPORTS_DIR)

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

# ------------------------------------------------------------------------------
# Abstract against release 1.0
# ------------------------------------------------------------------------------

# The lines ahead of MACRO (tool version, LEF version, units) are left out.
# Every other line is labelled with the pin, the pin's antenna figures or the
# obstruction layer that holds it, so that the difference is counted by
# section. A difference is reported, not failed.
RELEASE_LEF := $(BUILD_DIR)/views/$(DESIGN).lef
ECO_LEF_DIR := $(ECO_CHECK_DIR)/lef

define lef_body
	@awk '/^MACRO / { body = 1; section = "macro" } \
	     !body { next } \
	     /^  PIN / { section = "pin " $$2 } \
	     /^  OBS/ { section = "obstruction" } \
	     /^    LAYER / && section ~ /^obstruction/ { section = "obstruction " $$2 } \
	     /^END / { section = "macro" } \
	     { print section ($$1 ~ /^ANTENNA/ ? " antenna" : "") "\t" $$0 }' $(1) > $(2)
	@grep -q '^macro.MACRO $(DESIGN)$$' $(2) || { echo "compare LEF: no MACRO $(DESIGN) in $(1)"; exit 1; }
endef

eco-compare-lef: $(RELEASE_LEF) $(ECO_VIEWS_DIR)/$(DESIGN).lef
	@mkdir -p $(ECO_LEF_DIR)
	$(call lef_body,$(RELEASE_LEF),$(ECO_LEF_DIR)/release.txt)
	$(call lef_body,$(ECO_VIEWS_DIR)/$(DESIGN).lef,$(ECO_LEF_DIR)/eco.txt)
	@status=0; diff $(ECO_LEF_DIR)/release.txt $(ECO_LEF_DIR)/eco.txt > $(ECO_LEF_DIR)/lef.diff || status=$$?; \
	if [ $$status -eq 0 ]; then \
	    echo "compare LEF: $(ECO_VIEWS_DIR)/$(DESIGN).lef equals $(RELEASE_LEF) apart from the header"; \
	elif [ $$status -eq 1 ]; then \
	    echo "compare LEF: $(ECO_VIEWS_DIR)/$(DESIGN).lef differs from $(RELEASE_LEF) apart from the header"; \
	    awk -F '\t' '/^[<>] / { side = substr($$1, 1, 1); name = substr($$1, 3); \
	                            if (!(name in seen)) { seen[name] = 1; order[++count] = name } \
	                            if (side == "<") removed[name]++; else added[name]++ } \
	        END { printf "%-32s %9s %9s\n", "section", "release", "eco"; \
	              for (i = 1; i <= count; i++) \
	                  printf "%-32s %9d %9d\n", order[i], removed[order[i]], added[order[i]]; \
	              printf "%d sections differ, lines only in each file counted, diff in %s\n", count, FILENAME }' \
	        $(ECO_LEF_DIR)/lef.diff; \
	else \
	    echo "compare LEF: diff failed"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Sign-off and timing margins
# ------------------------------------------------------------------------------

# The release bars, as for release 1.0
eco-signoff-run:
	signoff run signoff/$(ECO_NAME).toml -j 8 --release

# The tables of release 1.0's margins, taken on the ECO's final netlist with
# the ECO sign-off's parasitics and timing tables
ECO_MARGIN_SESSIONS := func_slow shift_slow func_typ func_fast
ECO_MARGINS_DIR     := $(ECO_REPORTS_DIR)/margins
ECO_MARGIN_TABLES   := $(foreach session,$(ECO_MARGIN_SESSIONS),$(ECO_MARGINS_DIR)/$(session).tsv)

eco-signoff-margins $(ECO_MARGIN_TABLES): private export MARGINS_DIR     = $(ECO_MARGINS_DIR)
eco-signoff-margins $(ECO_MARGIN_TABLES): private export MARGIN_REPORT   = $(ECO_REPORTS_DIR)/margins.txt
eco-signoff-margins $(ECO_MARGIN_TABLES): private export MARGIN_SPEF_DIR = $(ECO_SIGNOFF_DIR)/parasitics

eco-signoff-margins: $(ECO_MARGIN_TABLES)
	$(call timing_session,flow/margins_report.tcl,$(ECO_MARGINS_DIR),$(ECO_LOG_DIR)/margins_report.log)
	@cat $(ECO_REPORTS_DIR)/margins.txt
	python3 flow/port_slacks.py --timing $(ECO_SIGNOFF_DIR)/timing > $(ECO_REPORTS_DIR)/port_slacks.txt \
	    || { cat $(ECO_REPORTS_DIR)/port_slacks.txt; exit 1; }
	@cat $(ECO_REPORTS_DIR)/port_slacks.txt

$(ECO_MARGIN_TABLES): private export MARGIN_STEP = $*
$(ECO_MARGIN_TABLES): $(ECO_MARGINS_DIR)/%.tsv: FORCE
	$(call timing_session,flow/margins.tcl,$(ECO_DIR)/final.v,$(ECO_LOG_DIR)/margins_$*.log)

# ------------------------------------------------------------------------------
# Scan, power and floorplan
# ------------------------------------------------------------------------------

# Work folders under ECO_CHECK_DIR, cell models included
eco-signoff-scan:
	$(MAKE) --no-print-directory scan-flush NETLIST=$(ECO_DIR)/final.v CHAINS=$(ECO_DIR)/scan_chains.json \
	    CHECK_DIR=$(ECO_CHECK_DIR)

# The patched testbench, because release 1.0's would read the sequence number
# as a mismatch
eco-signoff-power: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory power NETLIST=$(ECO_DIR)/final.v SPEF=$(ECO_SIGNOFF_SPEF) \
	    CHECK_BENCH=$(ECO_SRC)/tb/fme_tb.sv CHECK_DIR=$(ECO_CHECK_DIR)

# The ECO has no placement stage of its own, so the routed final.def is
# checked. The floorplan DEF is release 1.0's, which is where the ECO's
# floorplan comes from.
eco-check-floorplan:
	python3 tests/check_floorplan.py --def $(ECO_DIR)/final.def --floorplan-def $(BUILD_DIR)/2_floorplan.def \
	    --settings $(ECO_DIR)/floorplan.json --chains $(ECO_DIR)/scan_chains.json

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# The whole routed die, small, and the area of the ECO's cells with those cells
# highlighted: the stage's own names and the new registers
ECO_PICTURE_DIR := $(ECO_DIR)/pictures
ECO_PICTURES    := $(ECO_PICTURE_DIR)/fme_routed_small.png $(ECO_PICTURE_DIR)/fme_eco_cells.png
.PHONY: eco-pictures

eco-pictures: $(ECO_PICTURES)

$(ECO_PICTURE_DIR)/fme_routed_small.png: export FLOW_PICTURE_WIDTH = 640
$(ECO_PICTURE_DIR)/fme_routed_small.png: $(ECO_DIR)/6_eco.odb flow/picture_routed.tcl
	$(call layout_picture,flow/picture_routed.tcl,$(ECO_DIR)/6_eco.def,$@.full.png,$(ECO_DIR)/logs/picture_routed_small.log)
	convert $@.full.png -colors 128 PNG8:$@

$(ECO_PICTURE_DIR)/fme_eco_cells.png: export FLOW_ECO_CELLS = eco1_* *_eco1_* u_res.sequence_number*
$(ECO_PICTURE_DIR)/fme_eco_cells.png: export FLOW_PICTURE_WIDTH = 900
$(ECO_PICTURE_DIR)/fme_eco_cells.png: $(ECO_DIR)/6_eco.odb flow/picture_eco.tcl
	$(call layout_picture_gui,flow/picture_eco.tcl,$(ECO_DIR)/6_eco.def,$@.full.png,$(ECO_DIR)/logs/picture_eco.log)
	convert $@.full.png -colors 64 PNG8:$@
