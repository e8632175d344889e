# HAND-OFF REPORTS
# Timing of the final database with the sign-off run's parasitics, one session for
# each corner and mode, beside the sign-off IR drop and power at ss and the own IR
# check at ff. The database is no prerequisite, so that its own rule never starts
# the layout again, and every report is written anew on each call.
HANDOFF_DIR ?= $(RELEASE_LAYOUT)/reports/handoff
HANDOFF_DB ?= $(RELEASE_LAYOUT)/final.odb
HANDOFF_SIGNOFF ?= $(RELEASE_SIGNOFF)
HANDOFF_SPEF_DIR ?= $(HANDOFF_SIGNOFF)/parasitics
HANDOFF_IR_DIR ?= $(HANDOFF_SIGNOFF)/ir
HANDOFF_POWER_DIR ?= $(HANDOFF_SIGNOFF)/power
HANDOFF_SIGNOFF_REPORT ?= $(HANDOFF_SIGNOFF)/report.json
HANDOFF_IR_FAST ?= $(RELEASE_LAYOUT)/reports/ir_fast.rpt
HANDOFF_CORNERS := ss_100C_1v60 ff_n40C_1v95
HANDOFF_SETUP_CORNER := ss_100C_1v60
HANDOFF_MODES := func shift
HANDOFF_TIMING := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
	$(HANDOFF_DIR)/timing_$(corner)_$(mode).rpt))
HANDOFF_INPUTS = $(HANDOFF_DB) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_DIR)/$(corner).spef) \
	$(HANDOFF_IR_DIR)/VDD.log $(HANDOFF_IR_DIR)/VSS.log $(HANDOFF_POWER_DIR)/power.tcl \
	$(HANDOFF_POWER_DIR)/instances.tsv $(HANDOFF_SIGNOFF_REPORT) $(HANDOFF_IR_FAST)

# timing_CORNER_MODE: the mode is the last word of the stem
handoff_mode = $(lastword $(subst _, ,$(1)))
handoff_corner = $(patsubst %_$(call handoff_mode,$(1)),%,$(1))

.PHONY: handoff_reports handoff_inputs handoff_reports_bad

handoff_reports: $(HANDOFF_TIMING) scripts/handoff_summary.py
	python3 scripts/handoff_summary.py --out $(HANDOFF_DIR) --timing $(HANDOFF_TIMING:.rpt=.tsv) \
		--ir-dir $(HANDOFF_IR_DIR) --ir-fast $(HANDOFF_IR_FAST) --power-dir $(HANDOFF_POWER_DIR) \
		--signoff-report $(HANDOFF_SIGNOFF_REPORT)

handoff_inputs:
	@status=0; for file in $(HANDOFF_INPUTS); do \
		test -s $$file || { echo "hand-off reports: missing $$file" >&2; status=1; }; \
	done; exit $$status

$(HANDOFF_DIR)/timing_%.rpt: flow/handoff_reports.tcl flow/settings.tcl handoff_inputs FORCE | $(MACRO_VIEWS)
	@test -n '$(PNR)' || { echo 'tools/tools.mk sets no PNR command' >&2; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/logs
	@rm -f $@ $(@:.rpt=.tsv)
	@echo "hand-off timing: $(call handoff_corner,$*), $(call handoff_mode,$*)"
	@MACRO_TCL=$(MACRO_TCL) LOAD_DB=$(HANDOFF_DB) SPEF_FILE=$(HANDOFF_SPEF_DIR)/$(call handoff_corner,$*).spef \
		SDC_FILE=constraints/$(TOP)_$(call handoff_mode,$*).sdc CORNER=$(call handoff_corner,$*) \
		MODE=$(call handoff_mode,$*) \
		CHECKS="$(if $(filter $(HANDOFF_SETUP_CORNER),$(call handoff_corner,$*)),setup hold,hold)" \
		REPORT_FILE=$@ FACTS_FILE=$(@:.rpt=.tsv) $(PNR) flow/handoff_reports.tcl \
		> $(HANDOFF_DIR)/logs/timing_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/timing_$*.log; exit 1; }
	@grep -E '^worst slack' $(HANDOFF_DIR)/logs/timing_$*.log
	@test -s $@ && test -s $(@:.rpt=.tsv)

# BAD INPUT
# The reports must fail when a corner's parasitics are missing, here with the
# parasitics folder pointed at an empty one.
HANDOFF_BAD_DIR := $(HANDOFF_DIR)/bad

handoff_reports_bad:
	@rm -rf $(HANDOFF_BAD_DIR)
	@mkdir -p $(HANDOFF_BAD_DIR)/no_parasitics
	if $(SELF_MAKE) handoff_reports HANDOFF_DIR=$(HANDOFF_BAD_DIR)/out \
		HANDOFF_SPEF_DIR=$(HANDOFF_BAD_DIR)/no_parasitics > $(HANDOFF_BAD_DIR)/run.log 2>&1; then \
		echo "hand-off reports passed without parasitics" >&2; exit 1; fi
	grep -q 'hand-off reports: missing $(HANDOFF_BAD_DIR)/no_parasitics/ss_100C_1v60.spef' $(HANDOFF_BAD_DIR)/run.log
	! test -e $(HANDOFF_BAD_DIR)/out/summary.txt
	@echo "hand-off reports fail without parasitics, as they must"

# SCAN ENABLE TO THE STORE
# The store's chip selects take scan_en, which both modes hold by case analysis.
# These reports set it free after the functional constraints.
SCAN_SELECT_REPORTS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/scan_select_$(corner).rpt)

.PHONY: scan_select_reports
scan_select_reports: $(SCAN_SELECT_REPORTS)

$(HANDOFF_DIR)/scan_select_%.rpt: scripts/report_scan_select.tcl handoff_inputs FORCE | $(MACRO_VIEWS)
	@mkdir -p $(HANDOFF_DIR)/logs
	@MACRO_TCL=$(MACRO_TCL) LOAD_DB=$(HANDOFF_DB) SPEF_FILE=$(HANDOFF_SPEF_DIR)/$*.spef \
		SDC_FILE=$(FLOW_SDC) CORNER=$* REPORT_FILE=$@ $(PNR) scripts/report_scan_select.tcl \
		> $(HANDOFF_DIR)/logs/scan_select_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/scan_select_$*.log; exit 1; }
	@grep '^scan_en to chip select' $(HANDOFF_DIR)/logs/scan_select_$*.log

# POWER BREAKDOWN
# Sign-off's instance power of a run, by group and by unit. POWER_SIGNOFF names the
# sign-off folder and POWER_DEF the final DEF that it read.
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_DEF ?= $(POWER_SIGNOFF)/layout/final.def

.PHONY: power-breakdown

power-breakdown:
	@test -f $(POWER_SIGNOFF)/report.json || { echo "no sign-off report in $(POWER_SIGNOFF)" >&2; exit 1; }
	python3 scripts/power_breakdown.py --instances $(POWER_SIGNOFF)/power/instances.tsv --def $(POWER_DEF) \
		--expect-mw $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
		$(POWER_SIGNOFF)/report.json)

# AREA ACCOUNT
# The outline's parts, the cells by kind and zone, the rows' utilization and the
# nets across the bands and channels, of the placed and the finished layout. The
# layouts are no prerequisites, so that the account never starts the flow.
AREA_STAGES := 2_3_place_detail final
AREA_REPORTS := $(foreach stage,$(AREA_STAGES),$(REPORT_DIR)/area_$(stage).rpt)

.PHONY: area_account

area_account: $(AREA_REPORTS)

$(REPORT_DIR)/area_%.rpt: scripts/area_account.tcl flow/settings.tcl FORCE | $(MACRO_VIEWS)
	@test -f $(LAYOUT_DIR)/$*.def || { echo "area account: $(LAYOUT_DIR)/$*.def is missing" >&2; exit 1; }
	@mkdir -p $(LOG_DIR)
	@echo "area account: $*"
	@DEF_FILE=$(LAYOUT_DIR)/$*.def MACRO_TCL=$(MACRO_TCL) OUT_FILE=$@ \
		$(if $(filter final,$*),CONGESTION_FILE=$(REPORT_DIR)/congestion_zones.rpt) \
		openroad -no_init -no_splash -exit scripts/area_account.tcl > $(LOG_DIR)/area_$*.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/area_$*.log; exit 1; }
	@grep -E '^cells .* utilization' $@
