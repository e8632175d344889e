# LAYOUT CHECKS
# CHECK_SPEF_DIR names extracted parasitics (CORNER.spef) for the clock check, which
# otherwise estimates them from the placement.
CHECK_DEF ?= $(LAYOUT_DIR)/final.def
CHECK_DIR ?= $(REPORT_DIR)
CHECK_SPEF_DIR ?=
CHECK_CLOCK_CORNERS := ss_100C_1v60 ff_n40C_1v95
CHECK_RUN = MACRO_TCL=$(MACRO_TCL) SDC_FILE=$(SDC_FUNC) \
	openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit

# $(1) script, $(2) report name, $(3) settings
define run_check
	@mkdir -p $(CHECK_DIR)
	@test -f $(CHECK_DEF) || { echo "$(CHECK_DEF) is missing" >&2; exit 1; }
	@echo "check: $(2)"
	@DEF_FILE=$(CHECK_DEF) $(3) $(CHECK_RUN) $(1) > $(CHECK_DIR)/$(2).log 2>&1 && status=0 || status=$$?; \
	grep -v -E '^\[(INFO|WARNING) ' $(CHECK_DIR)/$(2).log > $(CHECK_DIR)/$(2).rpt || true; \
	grep -E '^(FAIL|Error)|passed, ' $(CHECK_DIR)/$(2).rpt || echo "no summary in $(CHECK_DIR)/$(2).rpt"; \
	exit $$status
endef

# The floorplan check on a finished layout: fill, diodes and every buffer kind of the
# later stages are allowed for, and the placement's utilization is not judged.
# FLOORPLAN_SPARES names the prefix of spare cells, whose flops stay off the chains.
FLOORPLAN_SPARES ?=

.PHONY: check_floorplan_final

check_floorplan_final: $(MACRO_VIEWS)
	@test -f $(LAYOUT_DIR)/final.def || { echo "$(LAYOUT_DIR)/final.def is missing" >&2; exit 1; }
	MACRO_TCL=$(MACRO_TCL) DEF_FILE=$(LAYOUT_DIR)/final.def FLOORPLAN_STAGE=final SPARE_PREFIX=$(FLOORPLAN_SPARES) \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The per-corner clock targets are left off .PHONY, which would stop the pattern rule.
.PHONY: check_layout check_ir_fast check_clocks check_outline check_layout_bad \
	check_ir_fast_bad check_clocks_bad check_outline_bad

check_layout: check_ir_fast check_clocks check_outline

check_ir_fast:
	$(call run_check,scripts/check_ir_drop.tcl,ir_fast,CORNER=ff_n40C_1v95 OUT_DIR=$(CHECK_DIR)/ir_fast \
		$(if $(IR_LIMIT_PCT),IR_LIMIT_PCT=$(IR_LIMIT_PCT)))

check_clocks: $(addprefix check_clocks_,$(CHECK_CLOCK_CORNERS))

# The register skew target of the 100 MHz grade (Cactus-PPU plan, Speed grade).
CLOCK_SKEW_LIMIT := 0.375

check_clocks_%:
	$(call run_check,scripts/check_clocks.tcl,clocks_$*,CORNER=$* SKEW_LIMIT_NS=$(CLOCK_SKEW_LIMIT) \
		GATE_REPORT=$(CHECK_DIR)/clock_gates_$*.rpt \
		SPEF_FILE=$(if $(CHECK_SPEF_DIR),$(CHECK_SPEF_DIR)/$*.spef))

check_outline:
	$(call run_check,scripts/check_outline.tcl,outline)

# BAD INPUTS
# Each check must fail on an input that breaks it: a drop limit below the measured
# drop, the placed layout before the clock tree, and a die 10 um wider than the settings.
BAD_DIR := $(CHECK_DIR)/bad
PLACED_DEF := $(LAYOUT_DIR)/2_3_place_detail.def

check_layout_bad: check_ir_fast_bad check_clocks_bad check_outline_bad
	@echo "layout checks fail on all three bad inputs, as they must"

check_ir_fast_bad:
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check_ir_fast CHECK_DIR=$(BAD_DIR) \
		IR_LIMIT_PCT=0.01; then echo "IR check passed with a limit of 0.01%" >&2; exit 1; fi
	grep -q '^FAIL drop:VDD' $(BAD_DIR)/ir_fast.rpt

check_clocks_bad:
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check_clocks CHECK_DIR=$(BAD_DIR) \
		CHECK_DEF=$(PLACED_DEF) CHECK_SPEF_DIR= CHECK_CLOCK_CORNERS=ss_100C_1v60; then \
		echo "clock check passed a layout without a tree" >&2; exit 1; fi
	grep -q '^FAIL tree:clk_sample' $(BAD_DIR)/clocks_ss_100C_1v60.rpt

check_outline_bad:
	@mkdir -p $(BAD_DIR)
	awk '/^DIEAREA / { $$7 += 10000 } { print }' $(PLACED_DEF) > $(BAD_DIR)/die_wide.def
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check_outline CHECK_DIR=$(BAD_DIR) \
		CHECK_DEF=$(BAD_DIR)/die_wide.def; then echo "outline check passed a wider die" >&2; exit 1; fi
	grep -q '^FAIL outline:die' $(BAD_DIR)/outline.rpt

# CLOCK DRIFT
# The clk_sample paths of the tree stage's estimate against those of the finished
# layout with extracted parasitics at ss (CHECK_SPEF_DIR), compared by net class,
# gated group and sink. Both databases are read as the flow wrote them.
DRIFT_CORNER := ss_100C_1v60
DRIFT_DIR = $(CHECK_DIR)/clock_drift

.PHONY: clock_drift

clock_drift:
	@test -n '$(PNR)' || { echo 'tools/tools.mk sets no PNR command' >&2; exit 1; }
	@test -f $(CHECK_SPEF_DIR)/$(DRIFT_CORNER).spef || { echo "CHECK_SPEF_DIR holds no $(DRIFT_CORNER).spef" >&2; exit 1; }
	@mkdir -p $(DRIFT_DIR)
	MACRO_TCL=$(MACRO_TCL) SDC_FILE=$(SDC_FUNC) CORNER=$(DRIFT_CORNER) LOAD_DB=$(LAYOUT_DIR)/3_cts.odb \
		PATHS_FILE=$(DRIFT_DIR)/tree.tsv $(PNR) scripts/clock_paths.tcl > $(DRIFT_DIR)/tree.log 2>&1
	MACRO_TCL=$(MACRO_TCL) SDC_FILE=$(SDC_FUNC) CORNER=$(DRIFT_CORNER) LOAD_DB=$(LAYOUT_DIR)/final.odb \
		SPEF_FILE=$(CHECK_SPEF_DIR)/$(DRIFT_CORNER).spef PATHS_FILE=$(DRIFT_DIR)/routed.tsv \
		$(PNR) scripts/clock_paths.tcl > $(DRIFT_DIR)/routed.log 2>&1
	python3 scripts/clock_drift.py $(DRIFT_DIR)/tree.tsv $(DRIFT_DIR)/routed.tsv --def $(LAYOUT_DIR)/final.def \
		> $(DRIFT_DIR)/clock_drift.rpt
	head -2 $(DRIFT_DIR)/clock_drift.rpt

# RELEASE 3.0'S PIN EDGES AND ORDER
# Every signal pin of the finished layout must stand on release 3.0's edge and in
# its order along that edge, as eco/layout_3_0.txt records them from release 3.0's
# final DEF. The coordinates move with the compact outline. make layout-record
# writes release 4.0's outline, macro places and pin coordinates to
# eco/layout_4_0.txt.
LAYOUT_RECORD := eco/layout_3_0.txt
LAYOUT_RECORD_4_0 := eco/layout_4_0.txt
RELEASE_3_0_DEF := $(RELEASES_DIR)/3.0/build/ppu/final.def

.PHONY: check-release-layout check-release-layout-bad layout-record layout-record-3.0

check-release-layout:
	@test -f $(CHECK_DEF) || { echo "$(CHECK_DEF) is missing" >&2; exit 1; }
	python3 scripts/pin_record.py $(CHECK_DEF) --check-order $(LAYOUT_RECORD)

# A copy with two neighbouring converter pins swapped must fail.
check-release-layout-bad:
	@test -f $(CHECK_DEF) || { echo "$(CHECK_DEF) is missing" >&2; exit 1; }
	@mkdir -p $(BAD_DIR)
	sed -E -e 's/^( *- )adc_data\[0\] /\1swapped_pin /' -e 's/^( *- )adc_data\[1\] /\1adc_data[0] /' \
		-e 's/^( *- )swapped_pin /\1adc_data[1] /' $(CHECK_DEF) > $(BAD_DIR)/pins_swapped.def
	if python3 scripts/pin_record.py $(BAD_DIR)/pins_swapped.def --check-order $(LAYOUT_RECORD) > $(BAD_DIR)/layout_record.log; then \
		echo "layout record check passed two swapped pins" >&2; exit 1; fi
	grep -q '^FAIL pins:S order' $(BAD_DIR)/layout_record.log
	@echo "layout record check fails on two swapped pins, as it must"

# RELEASE 4.0'S ABSTRACT
# Release 5.2 keeps release 4.0's outline, keep-outs, macro places, straps and every
# pin box exactly, as eco/layout_4_0.txt records them. The placed layout already
# holds all of them, so CI checks it there, and a copy with one converter pin moved
# by one met2 track (0.46 um) must fail.
LAYOUT_RECORD_DEF ?= $(CHECK_DEF)
PIN_TRACK := 460

.PHONY: check-layout-record check-layout-record-bad

check-layout-record:
	@test -f $(LAYOUT_RECORD_DEF) || { echo "$(LAYOUT_RECORD_DEF) is missing" >&2; exit 1; }
	python3 scripts/pin_record.py $(LAYOUT_RECORD_DEF) --check-layout $(LAYOUT_RECORD_4_0)

check-layout-record-bad:
	@test -f $(LAYOUT_RECORD_DEF) || { echo "$(LAYOUT_RECORD_DEF) is missing" >&2; exit 1; }
	@mkdir -p $(BAD_DIR)
	awk -v track=$(PIN_TRACK) '/^ *- adc_data\[0\] / { pin = 1 } pin && /PLACED \(/ { $$4 += track; pin = 0 } { print }' \
		$(LAYOUT_RECORD_DEF) > $(BAD_DIR)/pin_track.def
	if python3 scripts/pin_record.py $(BAD_DIR)/pin_track.def --check-layout $(LAYOUT_RECORD_4_0) \
		> $(BAD_DIR)/layout_record_exact.log; then echo "layout record check passed a pin moved by one track" >&2; exit 1; fi
	grep -q '^FAIL pins: 1 recorded lines not found, 1 new' $(BAD_DIR)/layout_record_exact.log
	@echo "layout record check fails on a pin moved by one track, as it must"

layout-record:
	@mkdir -p $(CHECK_DIR)
	@test -f $(CHECK_DEF) || { echo "$(CHECK_DEF) is missing" >&2; exit 1; }
	python3 scripts/pin_record.py $(CHECK_DEF) --layout $(CHECK_DIR)/layout_record.txt
	{ echo "# Release 4.0's outline, keep-outs, macro places, met4 and met5 straps (layer, net, place, width) and signal pins by edge in order along it, written by"; \
	  echo "# scripts/pin_record.py --layout from the finished layout (make layout-record)."; \
	  cat $(CHECK_DIR)/layout_record.txt; } > $(LAYOUT_RECORD_4_0)

layout-record-3.0:
	@mkdir -p $(CHECK_DIR)
	@test -f $(RELEASE_3_0_DEF) || { echo "no $(RELEASE_3_0_DEF): make rebuild-release RELEASE=3.0 first" >&2; exit 1; }
	python3 scripts/pin_record.py $(RELEASE_3_0_DEF) --layout $(CHECK_DIR)/layout_record_3_0.txt
	{ grep '^#' $(LAYOUT_RECORD); cat $(CHECK_DIR)/layout_record_3_0.txt; } > $(LAYOUT_RECORD)
