SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

include tools/tools.mk
include tools/power.mk
include tools/lockstep.mk

# LAYOUT SETTINGS
FLOW_HOME ?= /opt/orfs/flow
FLOW_SDC ?= $(SYNTH_DIR)/$(TOP).sdc
MACRO_TCL := $(MACRO_DIR)/macros.tcl
MACRO_VIEWS := $(MACRO_DIR)/macros.mk $(STORE_LEF) $(STORE_LIB)
LAYOUT_DIR ?= build/$(TOP)
REPORT_DIR := $(LAYOUT_DIR)/reports
LOG_DIR := $(LAYOUT_DIR)/logs
STAMP_DIR := $(LAYOUT_DIR)/stamps
IMAGE_WIDTH ?= 1200
export FLOW_HOME PDK_ROOT

FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(FLOW_SDC) $(MACRO_VIEWS)
FLOW_ENV = NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FLOW_SDC) MACRO_TCL=$(MACRO_TCL) \
	RESULTS_DIR=$(LAYOUT_DIR) REPORTS_DIR=$(REPORT_DIR)

# A stamp holds the hash of its stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on new content and not on a new date.
define stamp
	@mkdir -p $(@D)
	@sum="$$(sha256sum $(1) | sha256sum)"; \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; fi
endef

# $(1) stage script, $(2) database it starts from, $(3) further settings
define run_stage
	@test -n '$(PNR)' || { echo 'tools/tools.mk sets no PNR command' >&2; exit 1; }
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "layout: $(1)"
	@$(FLOW_ENV) $(if $(2),LOAD_DB=$(2)) $(3) $(PNR) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
endef

.PHONY: FORCE floorplan place report picture check_floorplan clean_layout
FORCE:

# FLOORPLAN
FLOORPLAN_INPUTS := $(FLOW_COMMON) $(SYNTH_NETLIST) flow/floorplan.tcl flow/scan_swap.tcl flow/macro_gates.tcl \
	flow/pins.tcl flow/pdn.tcl flow/check_supplies.tcl eco/layout_3_0.txt

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

$(STAMP_DIR)/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/1_floorplan.def &: $(STAMP_DIR)/floorplan
	$(call run_stage,floorplan)

# PLACEMENT
PLACE_GLOBAL_INPUTS := $(FLOW_COMMON) $(LAYOUT_DIR)/1_floorplan.odb flow/place_global.tcl \
	flow/report_density.tcl flow/reset_tree.tcl
PLACE_SCAN_INPUTS := $(FLOW_COMMON) $(LAYOUT_DIR)/2_1_place_global.odb flow/place_scan.tcl \
	flow/scan_stitch.tcl flow/reset_tree.tcl
PLACE_DETAIL_INPUTS := $(FLOW_COMMON) $(LAYOUT_DIR)/2_2_place_scan.odb flow/place_detail.tcl \
	flow/check_supplies.tcl flow/eco_procs.tcl flow/spare_procs.tcl

place: $(LAYOUT_DIR)/2_3_place_detail.odb

$(STAMP_DIR)/place_global: $(PLACE_GLOBAL_INPUTS) FORCE
	$(call stamp,$(PLACE_GLOBAL_INPUTS))

$(LAYOUT_DIR)/2_1_place_global.odb $(LAYOUT_DIR)/2_1_place_global.def &: $(STAMP_DIR)/place_global
	$(call run_stage,place_global,$(LAYOUT_DIR)/1_floorplan.odb)

$(STAMP_DIR)/place_scan: $(PLACE_SCAN_INPUTS) FORCE
	$(call stamp,$(PLACE_SCAN_INPUTS))

$(LAYOUT_DIR)/2_2_place_scan.odb $(LAYOUT_DIR)/2_2_place_scan.def &: $(STAMP_DIR)/place_scan
	$(call run_stage,place_scan,$(LAYOUT_DIR)/2_1_place_global.odb)

$(STAMP_DIR)/place_detail: $(PLACE_DETAIL_INPUTS) FORCE
	$(call stamp,$(PLACE_DETAIL_INPUTS))

$(LAYOUT_DIR)/2_3_place_detail.odb $(LAYOUT_DIR)/2_3_place_detail.def $(LAYOUT_DIR)/2_3_place_detail.v &: \
		$(STAMP_DIR)/place_detail
	$(call run_stage,place_detail,$(LAYOUT_DIR)/2_2_place_scan.odb)

# REPORTS
REPORT_INPUTS := $(FLOW_COMMON) $(LAYOUT_DIR)/2_3_place_detail.odb flow/report.tcl flow/scenes.tcl

report: $(REPORT_DIR)/place_timing.rpt

$(STAMP_DIR)/report: $(REPORT_INPUTS) FORCE
	$(call stamp,$(REPORT_INPUTS))

$(REPORT_DIR)/place_timing.rpt $(REPORT_DIR)/place_read_address.rpt &: $(STAMP_DIR)/report
	$(call run_stage,report,$(LAYOUT_DIR)/2_3_place_detail.odb,REPORT_STAGE=place)

# PICTURE
PICTURE_INPUTS := flow/settings.tcl $(MACRO_VIEWS) $(LAYOUT_DIR)/2_3_place_detail.def \
	scripts/layout_picture.tcl

picture: $(LAYOUT_DIR)/place.png

$(STAMP_DIR)/picture: $(PICTURE_INPUTS) FORCE
	$(call stamp,$(PICTURE_INPUTS))

$(LAYOUT_DIR)/place.png: $(STAMP_DIR)/picture
	@mkdir -p $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen MACRO_TCL=$(MACRO_TCL) DEF_FILE=$(LAYOUT_DIR)/2_3_place_detail.def \
	IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=$(IMAGE_WIDTH) \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	test -s $@

# FLOORPLAN AND SCAN CHECK
check_floorplan: $(LAYOUT_DIR)/2_3_place_detail.def $(MACRO_VIEWS)
	MACRO_TCL=$(MACRO_TCL) DEF_FILE=$< \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

clean_layout:
	rm -rf $(LAYOUT_DIR)

# CONTINUOUS INTEGRATION
# Each step stops its group on failure, and a failed group fails CI. The floorplan
# check is also run on a copy of the placed DEF with one converter pin moved to the
# east edge, where it must fail. The steps run in two groups side by side: the
# function runs (bench, mutants and coverage), and the rest in order. Each group's
# output is printed once both have ended.
CI_DIR := build/ci
CI_GROUP_1 := ci-function
CI_GROUP_2 := ci-covers ci-capture ci-capture-bad ci-lockstep ci-synth ci-synth-bad ci-equiv ci-early ci-floorplan \
	ci-floorplan-bad ci-layout-record ci-layout-record-bad
CI_STEPS := $(CI_GROUP_1) $(CI_GROUP_2)
CI_CONFIG := signoff/ppu_lp.toml

.PHONY: ci $(CI_STEPS) model

ci:
	@mkdir -p $(CI_DIR)
	@status=0; \
	$(SELF_MAKE) $(CI_GROUP_1) > $(CI_DIR)/group_1.log 2>&1 & group_1=$$!; \
	$(SELF_MAKE) $(CI_GROUP_2) > $(CI_DIR)/group_2.log 2>&1 & group_2=$$!; \
	wait $$group_1 || status=1; wait $$group_2 || status=2; \
	for group in 1 2; do echo "== ci group $$group"; cat $(CI_DIR)/group_$$group.log; done; \
	if [ $$status -ne 0 ]; then echo "ci: failed (see the groups above)" >&2; exit 1; fi
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# The function runs take most of CI's time, so they get 8 jobs beside the 4 threads
# of the other group.
CI_FUNCTION_JOBS ?= 8

ci-function:
	signoff run $(CI_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function -j $(CI_FUNCTION_JOBS)

ci-covers:
	$(SELF_MAKE) sim-covers COVER_DIR=$(CI_DIR)/covers

# The readout bench's capture run, which reaches inside the design, and the same run on
# release 5.1's RTL, which must fail.
ci-capture:
	$(SELF_MAKE) sim-capture CAPTURE_DIR=$(CI_DIR)/capture

ci-capture-bad:
	$(SELF_MAKE) sim-capture-bad CAPTURE_DIR=$(CI_DIR)/capture

# Release 3.0 and the current RTL side by side under the bench, every port compared.
ci-lockstep:
	$(SELF_MAKE) lockstep LOCKSTEP_DIR=$(CI_DIR)/lockstep

# Synthesis must give release 5.2's netlist again.
ci-synth: check-synth

ci-synth-bad: check-synth-bad

ci-equiv: place report
	$(SELF_MAKE) equiv EQ_NETLIST=$(LAYOUT_DIR)/2_3_place_detail.v EQ_SCAN=1 EQ_DIR=$(CI_DIR)/equiv

ci-early: place
	signoff run $(CI_CONFIG) --early $(LAYOUT_DIR)/2_3_place_detail.def --out $(CI_DIR)/early -j $(TOOL_THREADS)

ci-floorplan: check_floorplan

# Release 4.0's outline, keep-outs, macros, straps and pin boxes, on the placed layout.
ci-layout-record: place
	$(SELF_MAKE) check-layout-record LAYOUT_RECORD_DEF=$(LAYOUT_DIR)/2_3_place_detail.def

ci-layout-record-bad: place
	$(SELF_MAKE) check-layout-record-bad LAYOUT_RECORD_DEF=$(LAYOUT_DIR)/2_3_place_detail.def CHECK_DIR=$(CI_DIR)

ci-floorplan-bad: $(LAYOUT_DIR)/2_3_place_detail.def $(MACRO_VIEWS)
	@mkdir -p $(CI_DIR)
	python3 scripts/move_pin.py $< 'adc_data[20]' east > $(CI_DIR)/pin_moved.def
	if MACRO_TCL=$(MACRO_TCL) DEF_FILE=$(CI_DIR)/pin_moved.def \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CI_DIR)/pin_moved.log 2>&1; then \
		echo "floorplan check passed a DEF with a pin on the wrong edge" >&2; exit 1; fi
	grep -q 'FAIL pins:edges' $(CI_DIR)/pin_moved.log
	@echo "floorplan check fails on a moved pin, as it must"

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model model

# BACK END
include flow/backend.mk

# SPARE CELLS
include flow/spare.mk

# OWN LAYOUT CHECKS
include flow/checks.mk
include flow/clock_account.mk

# SIGN-OFF (outside CI)
# Builds release 5.2 to GDS, signs it off with the sign-off command and runs the
# project's own checks, which sign-off does not make. With --release among
# SIGNOFF_FLAGS it also rebuilds release 5.1 from its commit and checks its hashes.
# Every step runs, and any failure fails the target. SIGNOFF_FLAGS passes --record
# after a change that moves the figures, or --release.
SIGNOFF_OUT := build/signoff/ppu_lp
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_REBUILD ?= $(if $(findstring --release,$(SIGNOFF_FLAGS)),5.1)

.PHONY: signoff signoff-run own-checks

# A release rebuilt for the check runs beside the sign-off, at its own thread count.
signoff: gds route_picture spare-netlist
	status=0; rebuilds=""; \
	for release in $(SIGNOFF_REBUILD); do \
		$(SELF_MAKE) rebuild-release RELEASE=$$release > build/rebuild-$$release.log 2>&1 & \
		rebuilds="$$rebuilds $$release:$$!"; \
	done; \
	$(SELF_MAKE) signoff-run > build/signoff-run.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|N/A|OPEN|SIGNOFF)' build/signoff-run.log || status=1; \
	$(SELF_MAKE) own-checks || status=1; \
	for entry in $$rebuilds; do \
		wait $${entry#*:} || status=1; \
		echo "== release $${entry%%:*} rebuilt"; tail -12 build/rebuild-$${entry%%:*}.log; \
	done; \
	exit $$status

signoff-run:
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run $(CI_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT).log 2>&1; \
		status=$$?; cat $(SIGNOFF_OUT).log; exit $$status

own-checks:
	status=0; \
	$(SELF_MAKE) check_floorplan_final || status=1; \
	$(SELF_MAKE) check-synth || status=1; \
	$(SELF_MAKE) check_layout CHECK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(SELF_MAKE) spare-report || status=1; \
	$(SELF_MAKE) check-release-layout || status=1; \
	$(SELF_MAKE) check-layout-record || status=1; \
	$(SELF_MAKE) macro-clock-check || status=1; \
	$(SELF_MAKE) macro-clock-check-netlist || status=1; \
	$(SELF_MAKE) macro-clock-check-netlist-bad || status=1; \
	$(SELF_MAKE) lockstep || status=1; \
	$(SELF_MAKE) equiv-release || status=1; \
	$(SELF_MAKE) sim-capture || status=1; \
	$(SELF_MAKE) scan-sim || status=1; \
	$(SELF_MAKE) reset-sim || status=1; \
	exit $$status

# EARLIER RELEASES
include flow/releases.mk

# HAND-OFF VIEWS
include flow/views.mk
include flow/reports.mk
