# ==============================================================================
# eco2_handoff.mk
# Release 2.4's GDS, views, their comparisons and picture
# ==============================================================================

# The hand-off of release 2.4 is written from the ECO stage's database and
# DEF, as release 2.2's is from the spare stage's, and is then compared with
# release 2.2's: the abstract keeps its size, pins, pin shapes and pin order,
# and the GDS changes only in Metal1 to Metal5 and their vias.
ECO2_VIEWS_DIR      := $(ECO2_DIR)/views
ECO2_REPORTS_DIR    := $(ECO2_DIR)/reports
ECO2_HANDOFF_CHECKS := $(ECO2_DIR)/checks

.PHONY: eco2-gds eco2-views eco2-compare-lef eco2-compare-lef-fault eco2-compare-gds eco2-compare-gds-fault \
    eco2-picture

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# Stream out with the cells' and SRAMs' own layouts
ECO2_GDS_INPUTS := flow/gds.py $(ECO2_DIR)/7_eco.def

$(ECO2_STAMPS)/7_gds: $(ECO2_GDS_INPUTS) FORCE
	$(call update_stamp,$(ECO2_GDS_INPUTS))

eco2-gds: $(ECO2_DIR)/final.gds
$(ECO2_DIR)/final.gds: $(ECO2_STAMPS)/7_gds
	@mkdir -p $(ECO2_LOG_DIR)
	$(GDS_PYTHON) flow/gds.py --def $(ECO2_DIR)/7_eco.def --gds $@ > $(ECO2_LOG_DIR)/7_gds.log 2>&1 \
	    || { tail -20 $(ECO2_LOG_DIR)/7_gds.log; exit 1; }
	@tail -3 $(ECO2_LOG_DIR)/7_gds.log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The same views as release 2.2's under the same names, written by
# flow/views.tcl: a SPEF for each corner from the ECO's DEF, then abstract,
# netlists and the SDC of each grade and mode (fme_func.sdc, fme_shift.sdc,
# fme_160_func.sdc and fme_160_shift.sdc) from the ECO's database, then a
# model for each corner and mode. The view variables are private to each
# file, so that the ECO stage that make may run as a prerequisite keeps its
# own environment.
ECO2_VIEW_CORNERS := slow typ fast
ECO2_VIEW_INPUTS  := flow/views.tcl $(SDC_FILE) $(ECO2_DIR)/7_eco.def
ECO2_VIEW_MODELS  := $(foreach corner,$(ECO2_VIEW_CORNERS),$(ECO2_VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
                     $(foreach corner,$(ECO2_VIEW_CORNERS),$(ECO2_VIEWS_DIR)/$(DESIGN)_shift_$(corner).lib)
ECO2_VIEW_SPEFS   := $(foreach corner,$(ECO2_VIEW_CORNERS),$(ECO2_VIEWS_DIR)/$(DESIGN)_$(corner).spef)
ECO2_VIEW_SDCS    := $(foreach name,$(DESIGN) $(DESIGN)_160,$(ECO2_VIEWS_DIR)/$(name)_func.sdc \
                         $(ECO2_VIEWS_DIR)/$(name)_shift.sdc)
ECO2_VIEW_FILES   := $(ECO2_VIEW_SPEFS) $(ECO2_VIEWS_DIR)/$(DESIGN).lef $(ECO2_VIEW_MODELS)

$(ECO2_STAMPS)/8_views: $(ECO2_VIEW_INPUTS) FORCE
	$(call update_stamp,$(ECO2_VIEW_INPUTS))

# The views check as release 2.2's views take it, at both grades
eco2-views: $(ECO2_VIEWS_DIR)/$(DESIGN).gds $(ECO2_VIEW_MODELS)
	python3 tests/check_views.py --netlist $(ECO2_VIEWS_DIR)/$(DESIGN).v --sdc $(SDC_FILE) \
	    --resolved-sdc $(ECO2_VIEW_SDCS) --spef $(ECO2_VIEW_SPEFS) \
	    --lef $(ECO2_VIEWS_DIR)/$(DESIGN).lef --liberty $(ECO2_VIEW_MODELS) --work $(ECO2_HANDOFF_CHECKS)/views

$(ECO2_VIEW_FILES): private export VIEWS_DIR   = $(ECO2_VIEWS_DIR)
$(ECO2_VIEW_FILES): private export RESULTS_DIR = $(ECO2_DIR)
$(ECO2_VIEW_FILES): private export REPORTS_DIR = $(ECO2_REPORTS_DIR)

$(ECO2_VIEW_SPEFS): private export VIEW_STEP = extract
$(ECO2_VIEW_SPEFS) &: $(ECO2_STAMPS)/8_views
	$(call extraction_session,flow/views.tcl,$(ECO2_DIR)/7_eco.def,$(ECO2_LOG_DIR)/8_views_extract.log)

$(ECO2_VIEWS_DIR)/$(DESIGN).lef: private export VIEW_STEP = abstract
$(ECO2_VIEWS_DIR)/$(DESIGN).lef: $(ECO2_VIEW_SPEFS)
	$(call layout_stage,flow/views.tcl,$(ECO2_DIR)/7_eco.odb,$(ECO2_LOG_DIR)/8_views_abstract.log)
$(ECO2_VIEW_SDCS) $(ECO2_VIEWS_DIR)/$(DESIGN).v $(ECO2_VIEWS_DIR)/$(DESIGN)_pg.v: $(ECO2_VIEWS_DIR)/$(DESIGN).lef

$(ECO2_VIEW_MODELS): private export VIEW_STEP = $*
$(ECO2_VIEW_MODELS): $(ECO2_VIEWS_DIR)/$(DESIGN)_%.lib: $(ECO2_VIEWS_DIR)/$(DESIGN).lef
	$(call layout_stage,flow/views.tcl,$(ECO2_DIR)/7_eco.odb,$(ECO2_LOG_DIR)/8_views_$*.log)

$(ECO2_VIEWS_DIR)/$(DESIGN).gds: $(ECO2_DIR)/final.gds
	@mkdir -p $(ECO2_VIEWS_DIR)
	cp $< $@

# ------------------------------------------------------------------------------
# Abstract against release 2.2
# ------------------------------------------------------------------------------

# Size, pins with their direction and use, every pin shape and the pin order
# must equal release 2.2's. The sections that differ, such as the
# obstructions of each layer and the pins' antenna figures, are listed with
# what changed in each, for the hand-off notes.
ECO2_RELEASE_LEF  := $(BUILD_DIR)/views/$(DESIGN).lef
ECO2_LEF          := $(ECO2_VIEWS_DIR)/$(DESIGN).lef
ECO2_LEF_COMPARE  := python3 tests/compare_lef.py --release $(ECO2_RELEASE_LEF)
ECO2_LEF_REPORT   := $(ECO2_REPORTS_DIR)/8_lef_compare.txt
ECO2_LEF_FAULTS   := $(ECO2_HANDOFF_CHECKS)/lef_fault

eco2-compare-lef: $(ECO2_RELEASE_LEF) $(ECO2_LEF)
	@mkdir -p $(dir $(ECO2_LEF_REPORT))
	$(ECO2_LEF_COMPARE) --eco $(ECO2_LEF) > $(ECO2_LEF_REPORT); \
	    status=$$?; cat $(ECO2_LEF_REPORT); exit $$status

# $(call eco2_lef_fault,MODE,ITEM)
define eco2_lef_fault
	python3 tests/faults/eco2_lef_pin_changed.py $(ECO2_LEF) $(ECO2_LEF_FAULTS)/$(1).lef --mode $(1)
	! $(ECO2_LEF_COMPARE) --eco $(ECO2_LEF_FAULTS)/$(1).lef > $(ECO2_LEF_FAULTS)/$(1).log
	@grep -E '^(FAIL|lef:)' $(ECO2_LEF_FAULTS)/$(1).log
	@grep -q '^FAIL $(2):' $(ECO2_LEF_FAULTS)/$(1).log || { echo "LEF fault $(1): no 'FAIL $(2)'"; exit 1; }
endef

# A copy of the ECO's abstract with one pin rectangle a micron to the side,
# and one with its first two signal pins swapped
eco2-compare-lef-fault: $(ECO2_RELEASE_LEF) $(ECO2_LEF)
	rm -rf $(ECO2_LEF_FAULTS)
	mkdir -p $(ECO2_LEF_FAULTS)
	$(call eco2_lef_fault,moved,pin_shapes)
	$(call eco2_lef_fault,swapped,pin_order)

# ------------------------------------------------------------------------------
# GDS against release 2.2
# ------------------------------------------------------------------------------

# Every layer and datatype of both files, flattened and compared by XOR in
# tiles, four threads at a time. A difference on any layer but Metal1 to
# Metal5 and Via1 to Via4 fails. The table of layers, changed or not, goes to
# the hand-off notes.
ECO2_RELEASE_GDS := $(BUILD_DIR)/final.gds
ECO2_GDS_COMPARE  = $(GDS_PYTHON) tests/compare_gds_layers.py --release $(ECO2_RELEASE_GDS) --threads 4
ECO2_GDS_REPORT  := $(ECO2_REPORTS_DIR)/8_gds_layers
ECO2_GDS_FAULTS  := $(ECO2_HANDOFF_CHECKS)/gds_fault

eco2-compare-gds: $(ECO2_RELEASE_GDS) $(ECO2_DIR)/final.gds
	@mkdir -p $(dir $(ECO2_GDS_REPORT))
	$(ECO2_GDS_COMPARE) --eco $(ECO2_DIR)/final.gds --list $(ECO2_GDS_REPORT).tsv > $(ECO2_GDS_REPORT).txt; \
	    status=$$?; cat $(ECO2_GDS_REPORT).txt; exit $$status

# A copy of the ECO's GDS with a square of GatPoly added mid-die. The copy is
# removed afterwards, since it is as large as the GDS itself.
eco2-compare-gds-fault: $(ECO2_RELEASE_GDS) $(ECO2_DIR)/final.gds
	rm -rf $(ECO2_GDS_FAULTS)
	mkdir -p $(ECO2_GDS_FAULTS)
	$(GDS_PYTHON) tests/faults/eco2_gds_base_shape.py $(ECO2_DIR)/final.gds $(ECO2_GDS_FAULTS)/final.gds \
	    --layer GatPoly.drawing
	! $(ECO2_GDS_COMPARE) --eco $(ECO2_GDS_FAULTS)/final.gds --list $(ECO2_GDS_FAULTS)/layers.tsv \
	    > $(ECO2_GDS_FAULTS)/compare.log
	rm -f $(ECO2_GDS_FAULTS)/final.gds
	@grep -E '^(FAIL|gds:)' $(ECO2_GDS_FAULTS)/compare.log
	@grep -q '^FAIL GatPoly.drawing ' $(ECO2_GDS_FAULTS)/compare.log \
	    || { echo "GDS fault: no 'FAIL GatPoly.drawing'"; exit 1; }

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The ECO's new nets (yellow), changed nets (green) and used spares (magenta
# crosses) over the placement, every other wire left out, and the documents'
# copy, reduced to 128 colours
ECO2_PICTURE_DIR    := $(ECO2_DIR)/pictures
ECO2_PICTURE_INPUTS := $(ECO2_DIR)/7_eco.def $(ECO2_REPORTS_DIR)/7_eco_nets.tsv $(ECO2_REPORTS_DIR)/7_eco_spares.tsv \
                       flow/picture_eco2.tcl

$(ECO2_REPORTS_DIR)/7_eco_nets.tsv $(ECO2_REPORTS_DIR)/7_eco_spares.tsv: $(ECO2_DIR)/7_eco.odb

eco2-picture: $(ECO2_PICTURE_DIR)/$(ECO2_NAME).png $(ECO2_PICTURE_DIR)/$(ECO2_NAME)_small.png

$(ECO2_PICTURE_DIR)/$(ECO2_NAME).png: private export FLOW_ECO_REPORTS = $(ECO2_REPORTS_DIR)
$(ECO2_PICTURE_DIR)/$(ECO2_NAME).png: $(ECO2_PICTURE_INPUTS)
	$(call layout_picture_gui,flow/picture_eco2.tcl,$(ECO2_DIR)/7_eco.def,$@,$(ECO2_LOG_DIR)/picture_eco2.log)
	@grep '^picture:' $(ECO2_LOG_DIR)/picture_eco2.log

$(ECO2_PICTURE_DIR)/$(ECO2_NAME)_small.png: private export FLOW_ECO_REPORTS = $(ECO2_REPORTS_DIR)
$(ECO2_PICTURE_DIR)/$(ECO2_NAME)_small.png: private export FLOW_PICTURE_WIDTH = 800
$(ECO2_PICTURE_DIR)/$(ECO2_NAME)_small.png: $(ECO2_PICTURE_INPUTS)
	$(call layout_picture_gui,flow/picture_eco2.tcl,$(ECO2_DIR)/7_eco.def,$@.full.png,$(ECO2_LOG_DIR)/picture_eco2_small.log)
	convert $@.full.png -colors 128 PNG8:$@

# ------------------------------------------------------------------------------
# Sign-off steps
# ------------------------------------------------------------------------------

# The views and their check, the abstract against release 2.2's and its
# faults, then the GDS against release 2.2's and its fault
ECO2_HANDOFF_STEPS := eco2-views eco2-compare-lef eco2-compare-lef-fault eco2-compare-gds eco2-compare-gds-fault
