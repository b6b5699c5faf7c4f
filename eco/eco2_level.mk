# ==============================================================================
# eco2_level.mk
# Simulation, power, margins and route agreement of ECO 2
# ==============================================================================

# Release 2.2's runs on the patched copy and on the ECO's final netlist. The
# logs of the simulations go to build/sim/eco2_*, and every other output to
# the ECO's build folder, apart from release 2.2's. The margins and power read
# the sign-off runs' out folders under ECO2_SIGNOFF_ROOT, and the route
# agreement reads build/signoff as release 2.2's does.
ECO2_NETLIST      := $(ECO2_DIR)/final.v
ECO2_REPORTS      := $(ECO2_DIR)/reports
ECO2_SPARE_REPORT := $(ECO2_REPORTS)/7_eco_spares.tsv
ECO2_SIM_LOGS     := build/sim
ECO2_SIGNOFF_ROOT := build/signoff

# The copy's design description of each grade
ECO2_GRADE_DESIGNS := GRADE_DESIGN_137.5=eco/fme_eco2.json GRADE_DESIGN_160=eco/fme_160_eco2.json

# The copy's files are globbed by the shell, because the copy is made by a
# prerequisite after make has read the folders.
ECO2_BENCH          := $(ECO2_SRC)/tb/fme_tb.sv
ECO2_SIM_FILES      := $(ECO2_BENCH) $(ECO2_SRC)/tb/models/*.v $(ECO2_SRC)/rtl/*.v \
                       $(foreach m,$(SIM_SRAMS),$(SIM_SRAM_DIR)/$(m).v)
ECO2_WHITEBOX_FILES := $(ECO2_SRC)/tests/whitebox/fme_whitebox_tb.sv $(ECO2_SIM_FILES)
ECO2_PRERESET_FILES := $(ECO2_SRC)/tests/whitebox/fme_prereset_tb.sv $(ECO2_SIM_FILES)
ECO2_LOOP_FILES     := $(ECO2_SRC)/tests/loop/fme_loop_monitor.sv $(ECO2_SIM_FILES)

# Steps of make signoff, in order, after the sign-off runs of both ECO
# configurations
ECO2_LEVEL_STEPS := eco2-model eco2-cases eco2-margins sram-floors sram-floors-fault eco2-route-agreement eco2-power eco2-power-fault eco2-power-input-fault \
                    eco2-power-shares eco2-power-shares-fault eco2-sim-netlist eco2-sim-netlist-fault \
                    eco2-sim-fourstate eco2-sim-whitebox eco2-sim-whitebox-fault eco2-sim-prereset eco2-loop-figure

.PHONY: $(ECO2_LEVEL_STEPS) eco2-whitebox-fault-run

# ------------------------------------------------------------------------------
# The copy's reference model and cases
# ------------------------------------------------------------------------------

# The model's self-test, which also holds the RTL's and the bench's reset
# lambda tables to the model's, and the copy's cases against its generator
eco2-model: eco2-src
	python3 $(ECO2_SRC)/tests/test_model.py

eco2-cases: eco2-src
	python3 $(ECO2_SRC)/model/gen_cases.py --check

# ------------------------------------------------------------------------------
# Four-state and white-box runs of the copy
# ------------------------------------------------------------------------------

eco2-sim-fourstate: eco2-src
	$(call sim_runs,eco2 four-state,fme_tb,$(ECO2_SIM_FILES),$(SIM_TESTS),eco2_)

eco2-sim-whitebox: eco2-src
	$(call sim_runs,eco2 white-box,fme_whitebox_tb,$(ECO2_WHITEBOX_FILES),$(WHITEBOX_TESTS),eco2_whitebox_)

# Release 2.2's late accumulator gate, on the copy's RTL, which the patches
# leave as it is there
ECO2_WHITEBOX_FAULT_DIR   := $(ECO2_SIM_LOGS)/eco2_whitebox_fault
ECO2_WHITEBOX_FAULT_FILES := $(subst $(ECO2_SRC)/rtl/,$(ECO2_WHITEBOX_FAULT_DIR)/rtl/,$(ECO2_WHITEBOX_FILES))
ECO2_WHITEBOX_FAULT_LOG   := $(ECO2_SIM_LOGS)/eco2_whitebox_fault_workload.log

eco2-sim-whitebox-fault: eco2-src
	rm -rf $(ECO2_WHITEBOX_FAULT_DIR) && mkdir -p $(ECO2_WHITEBOX_FAULT_DIR)
	cp -r $(ECO2_SRC)/rtl $(ECO2_WHITEBOX_FAULT_DIR)/
	patch -s -d $(ECO2_WHITEBOX_FAULT_DIR) -p1 < $(WHITEBOX_FAULT_PATCH)
	! $(MAKE) --no-print-directory eco2-whitebox-fault-run
	@grep -m1 'register_gating: u_satd0.accumulator gate enable 0 where the old load was 1' $(ECO2_WHITEBOX_FAULT_LOG) \
	    || { echo "eco2 white-box fault: no register_gating message for u_satd0.accumulator"; exit 1; }

eco2-whitebox-fault-run:
	$(call sim_runs,eco2 white-box fault,fme_whitebox_tb,$(ECO2_WHITEBOX_FAULT_FILES),workload,eco2_whitebox_fault_)

# ------------------------------------------------------------------------------
# Runs from a random start and the partition loop
# ------------------------------------------------------------------------------

# sim-prereset writes its logs to build/sim under the folder that it runs in.
# It runs from a folder of its own, whose build/sim leads to the ECO's log
# folder and whose build/fme_eco2/src leads to the copy, where the bench
# reads its cases.
ECO2_PRERESET_ROOT := $(ECO2_DIR)/prereset
ECO2_PRERESET_LOGS := $(ECO2_SIM_LOGS)/eco2_prereset

eco2-sim-prereset: eco2-src
	rm -rf $(ECO2_PRERESET_ROOT) $(ECO2_PRERESET_LOGS)
	mkdir -p $(ECO2_PRERESET_ROOT)/build/$(ECO2_NAME) $(ECO2_PRERESET_LOGS)
	ln -s $(CURDIR)/$(ECO2_SRC) $(ECO2_PRERESET_ROOT)/$(ECO2_SRC)
	ln -s $(CURDIR)/$(ECO2_PRERESET_LOGS) $(ECO2_PRERESET_ROOT)/$(ECO2_SIM_LOGS)
	$(MAKE) --no-print-directory -C $(ECO2_PRERESET_ROOT) -f $(CURDIR)/tools/simulation.mk sim-prereset \
	    PRERESET_FILES="$(abspath $(ECO2_PRERESET_FILES))" SIM_PERIOD_NS=$(SIM_PERIOD_NS)

eco2-loop-figure: eco2-src
	$(MAKE) --no-print-directory loop-figure LOOP_DIR=$(ECO2_SIM_LOGS)/eco2_loop LOOP_FILES="$(ECO2_LOOP_FILES)" \
	    $(ECO2_GRADE_DESIGNS)

# ------------------------------------------------------------------------------
# Four-state runs of the ECO netlist
# ------------------------------------------------------------------------------

# The copy's bench on the final netlist with the kit's cell models, in the
# runs that carry restart descriptors: one in the workload, restarts in a row
# and in a held result buffer in stalls, around core resets, during ring
# resets, with every reserved bit in edges, and on the count of 255 and after
# the wrap. The wrap run's own plusargs go with the files, since sim_runs
# sets only the run's name.
ECO2_SIM_NETLIST   := $(ECO2_NETLIST)
ECO2_NETLIST_FILES  = $(ECO2_BENCH) $(CHECK_MODELS) $(ECO2_SIM_NETLIST)
ECO2_NETLIST_TESTS := workload stalls core_reset ring_reset edges
ECO2_NETLIST_WRAP  := sequence_wrap
ECO2_WRAP_PLUSARGS := +replays=514 +restarts=255,512
ECO2_NETLIST_LOGS  := eco2_netlist_

eco2-sim-netlist: eco2-src $(ECO2_SIM_NETLIST) $(CHECK_CELLS)
	$(call sim_runs,eco2 netlist,fme_tb,$(ECO2_NETLIST_FILES),$(ECO2_NETLIST_TESTS),$(ECO2_NETLIST_LOGS))
	$(call sim_runs,eco2 netlist,fme_tb,$(ECO2_NETLIST_FILES) $(ECO2_WRAP_PLUSARGS),$(ECO2_NETLIST_WRAP),$(ECO2_NETLIST_LOGS))

# Release 2.2's final netlist ignores the restart bit, so the copy's bench must
# fail on it with a wrong sequence number in result beat 2
ECO2_NETLIST_FAULT_LOG := $(ECO2_SIM_LOGS)/eco2_netlist_fault_core_reset.log

eco2-sim-netlist-fault: eco2-src $(BUILD_DIR)/final.v $(CHECK_CELLS)
	! $(MAKE) --no-print-directory eco2-sim-netlist ECO2_SIM_NETLIST=$(BUILD_DIR)/final.v \
	    ECO2_NETLIST_TESTS=core_reset ECO2_NETLIST_WRAP= ECO2_NETLIST_LOGS=eco2_netlist_fault_
	@grep -m1 '^MISMATCH result macroblock [0-9]* beat 2:' $(ECO2_NETLIST_FAULT_LOG) \
	    || { echo "eco2 netlist fault: no mismatch in result beat 2"; exit 1; }

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The copy's bench at each grade's period, on the ECO netlist with the
# typical parasitics of the fme_eco2 sign-off run at both grades. Without that
# SPEF the power script stops, where it would otherwise fall back to an
# estimate. Work folders, cell models included, lie under the ECO's checks
# folder.
ECO2_CHECK_DIR  := $(ECO2_DIR)/checks
ECO2_POWER_DIR  := $(ECO2_CHECK_DIR)/power/$(basename $(notdir $(ECO2_NETLIST)))
ECO2_POWER_SPEF := $(ECO2_SIGNOFF_ROOT)/$(ECO2_NAME)/parasitics/typ_1p20V_25C.spef
ECO2_POWER_MAKE  = $(MAKE) --no-print-directory NETLIST=$(ECO2_NETLIST) CHECK_BENCH=$(ECO2_BENCH) \
                       CHECK_DIR=$(ECO2_CHECK_DIR) $(ECO2_GRADE_DESIGNS)

eco2-power: eco2-src $(ECO2_NETLIST)
	$(ECO2_POWER_MAKE) power SPEF=$(ECO2_POWER_SPEF)

eco2-power-fault: eco2-src $(ECO2_NETLIST)
	$(ECO2_POWER_MAKE) power-fault

eco2-power-input-fault: eco2-src $(ECO2_NETLIST)
	$(ECO2_POWER_MAKE) power-input-fault

# Share of the new registers, the repeaters and clock buffers, and the moved
# wires in full-load power at both grades, from the power runs above
ECO2_SHARES       = python3 tests/eco2_power_shares.py --reports $(ECO2_REPORTS) --netlist $(ECO2_NETLIST) \
                        --liberty $(CHECK_LIBERTY) $(GATING_SRAMS)
ECO2_SHARES_FAULT := $(ECO2_CHECK_DIR)/power_shares_fault

eco2-power-shares: $(ECO2_NETLIST) $(ECO2_SPARE_REPORT)
	$(ECO2_SHARES) --power $(foreach grade,$(GRADES),$(grade)=$(ECO2_POWER_DIR)/grade_$(grade)) \
	    --out $(ECO2_POWER_DIR)/shares.tsv

# The shares must fail on a power report without the row of a new register
eco2-power-shares-fault: $(ECO2_NETLIST) $(ECO2_SPARE_REPORT)
	rm -rf $(ECO2_SHARES_FAULT) && mkdir -p $(ECO2_SHARES_FAULT)
	python3 tests/faults/eco2_power_row_dropped.py $(ECO2_POWER_DIR)/grade_137.5 $(ECO2_SPARE_REPORT) \
	    $(ECO2_SHARES_FAULT)/grade_137.5 > $(ECO2_SHARES_FAULT)/register.txt
	! $(ECO2_SHARES) --power 137.5=$(ECO2_SHARES_FAULT)/grade_137.5 --out $(ECO2_SHARES_FAULT)/shares.tsv \
	    > $(ECO2_SHARES_FAULT)/shares.log
	@grep -E '^(FAIL|SHARES)' $(ECO2_SHARES_FAULT)/shares.log
	@grep -qx "FAIL 137.5 new registers: $$(cat $(ECO2_SHARES_FAULT)/register.txt) is not in the power report" \
	    $(ECO2_SHARES_FAULT)/shares.log || { echo "eco2 power shares fault: the dropped register was not caught"; exit 1; }
	rm -f $(ECO2_SHARES_FAULT)/grade_137.5/full.instances.txt

# ------------------------------------------------------------------------------
# Timing margins and route agreement
# ------------------------------------------------------------------------------

# Release 2.2's margins of each ECO configuration on the ECO netlist, with
# that configuration's sign-off parasitics and timing tables, into a folder
# of its own under build/fme_eco2/reports/margins. The shift mode's fast
# corner is added, so that hold at the data and scan inputs of every new
# register is timed at the fast corner in both modes.
ECO2_MARGIN_SESSIONS := func_slow shift_slow func_typ func_fast shift_fast
ECO2_MARGINS_ROOT    := $(ECO2_REPORTS)/margins
.PRECIOUS: $(ECO2_MARGINS_ROOT)/%.tsv

eco2-margins: $(addprefix eco2-margins-,$(ECO2_CONFIGS))

eco2-margins-%: export MARGIN_CONFIG = $*
eco2-margins-%: export FME_GRADE = $(GRADE_$*)
eco2-margins-%: export MARGINS_DIR = $(ECO2_MARGINS_ROOT)/$*
eco2-margins-%: export MARGIN_REPORT = $(ECO2_MARGINS_ROOT)/$*/margins.txt
eco2-margins-%: export MARGIN_SPEF_DIR = $(ECO2_SIGNOFF_ROOT)/$*/parasitics
eco2-margins-%: export MARGIN_SESSIONS = $(ECO2_MARGIN_SESSIONS)
eco2-margins-%: $(foreach session,$(ECO2_MARGIN_SESSIONS),$(ECO2_MARGINS_ROOT)/%/$(session).tsv)
	$(call timing_session,flow/margins_report.tcl,$(MARGINS_DIR),$(ECO2_LOG_DIR)/margins_$*_report.log)
	@cat $(MARGIN_REPORT)
	python3 flow/port_slacks.py --timing $(ECO2_SIGNOFF_ROOT)/$*/timing --limits signoff/$*.limits.toml \
	    > $(MARGINS_DIR)/port_slacks.txt || { cat $(MARGINS_DIR)/port_slacks.txt; exit 1; }
	@cat $(MARGINS_DIR)/port_slacks.txt
	@tail -1 $(MARGIN_REPORT) | grep -qx 'Port register insertion delay: pass' \
	    || { echo "margins: the port register insertion delay of $* is not held at the figure"; exit 1; }

# The tables have no file prerequisite, because the pattern's grade would
# reach the ECO stage that makes the netlist.
$(ECO2_MARGINS_ROOT)/%.tsv: export MARGIN_STEP = $(notdir $*)
$(ECO2_MARGINS_ROOT)/%.tsv: export MARGIN_CONFIG = $(patsubst %/,%,$(dir $*))
$(ECO2_MARGINS_ROOT)/%.tsv: export FME_GRADE = $(GRADE_$(MARGIN_CONFIG))
$(ECO2_MARGINS_ROOT)/%.tsv: export MARGINS_DIR = $(ECO2_MARGINS_ROOT)/$(MARGIN_CONFIG)
$(ECO2_MARGINS_ROOT)/%.tsv: export MARGIN_SPEF_DIR = $(ECO2_SIGNOFF_ROOT)/$(MARGIN_CONFIG)/parasitics
$(ECO2_MARGINS_ROOT)/%.tsv: export MARGIN_NEW_REGISTERS = $(ECO2_SPARE_REPORT)
$(ECO2_MARGINS_ROOT)/%.tsv: FORCE
	$(call timing_session,flow/margins.tcl,$(ECO2_NETLIST),$(ECO2_LOG_DIR)/margins_$(subst /,_,$*).log)

# Hold at every SRAM input group of both releases at both grades against the
# floors of release 2.1, +0.255 ns slow and +0.105 ns fast, from the margins
# reports. The check must fail on a report whose first group is lowered to
# +0.100 ns at the fast corner.
SRAM_FLOOR_REPORTS  = $(foreach config,$(SIGNOFF_CONFIGS),$(config)=$(MARGINS_ROOT)/$(config)/margins.txt) \
                      $(foreach config,$(ECO2_CONFIGS),$(config)=$(ECO2_MARGINS_ROOT)/$(config)/margins.txt)
SRAM_FLOOR_FAULT   := $(ECO2_CHECK_DIR)/sram_floor_fault

sram-floors:
	python3 tests/check_sram_floors.py $(SRAM_FLOOR_REPORTS)

sram-floors-fault:
	rm -rf $(SRAM_FLOOR_FAULT) && mkdir -p $(SRAM_FLOOR_FAULT)
	python3 tests/faults/sram_group_lowered.py $(ECO2_MARGINS_ROOT)/fme_eco2/margins.txt \
	    $(SRAM_FLOOR_FAULT)/margins.txt > $(SRAM_FLOOR_FAULT)/group.txt
	! python3 tests/check_sram_floors.py fme_eco2=$(SRAM_FLOOR_FAULT)/margins.txt > $(SRAM_FLOOR_FAULT)/check.log
	@grep -E '^(FAIL|floors:)' $(SRAM_FLOOR_FAULT)/check.log
	@grep -q "^FAIL fme_eco2 fast: worst group $$(cat $(SRAM_FLOOR_FAULT)/group.txt) at +0.100 ns" \
	    $(SRAM_FLOOR_FAULT)/check.log || { echo "SRAM floor fault: the lowered group was not caught"; exit 1; }

# The flow's timing of the ECO database against each ECO sign-off run
eco2-route-agreement:
	$(MAKE) --no-print-directory $(addprefix route-agreement-,$(ECO2_CONFIGS)) \
	    AGREEMENT_DB=$(ECO2_DIR)/7_eco.odb AGREEMENT_ROOT=$(ECO2_REPORTS)/agreement LOG_DIR=$(ECO2_LOG_DIR)
