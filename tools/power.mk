# POWER ESTIMATE
# The workload's power on one stage of the layout: the bench's +test=workload run on
# the stage's netlist, recorded over the steady window, and read with the stage's
# layout at ss_100C_1v60. ESTIMATE_STAGE names the stage's .odb, .def and .v. An
# empty ESTIMATE_NETLIST has the netlist written from ESTIMATE_DB. ESTIMATE_SPEF
# takes extracted parasitics in place of the placement's estimate.
ifeq ($(POWER_MK),)
POWER_MK := $(lastword $(MAKEFILE_LIST))
POWER_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(POWER_MK)

ESTIMATE_STAGE ?= $(LAYOUT_DIR)/2_3_place_detail
ESTIMATE_DB ?= $(ESTIMATE_STAGE).odb
ESTIMATE_DEF ?= $(ESTIMATE_STAGE).def
ESTIMATE_NETLIST ?= $(ESTIMATE_STAGE).v
ESTIMATE_SPEF ?=
ESTIMATE_DIR ?= build/power_estimate
ESTIMATE_SAIF ?= $(ESTIMATE_DIR)/activity.saif
ESTIMATE_TEST ?= workload
ESTIMATE_SCOPE ?= $(SIM_TOP)/dut
ESTIMATE_UNANNOTATED_LIMIT ?= 100
# Clock pin slew before the tree (ns): the mean at release 1.3's sinks at ss with
# sign-off's parasitics.
ESTIMATE_CLOCK_SLEW ?= 0.12
ESTIMATE_CLOCK_PORTS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))')

ESTIMATE_SIM_OPTIONS := --top $(SIM_TOP) --timescale 1ns/1ps --threads $(TOOL_THREADS) --seed $(SIM_SEED) \
	-DFUNCTIONAL -DUNIT_DELAY= +period_ns=$(SIM_PERIOD)
ESTIMATE_NETLIST_SIM = poppy sim $(ESTIMATE_SIM_OPTIONS) --x-initial 0 -initreg 0 -nospecify \
	-v $(CELL_DIR)/verilog/primitives.v $(ESTIMATE_DIR)/sim/cells.v $(STORE_MODEL) $(ESTIMATE_DIR)/netlist.v \
	$(BENCH_FILES) +test=$(ESTIMATE_TEST)
ESTIMATE_RUN = openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit

.PHONY: power-estimate power-activity power-table power-calibration calibration-inputs power-estimate-bad

power-estimate: power-activity
	$(estimate_table)

# ACTIVITY
# A first run of the netlist, to the bench's end, must pass and gives the window's
# bounds. The second run records activity over the window and must print the same.
power-activity: macros
	@rm -rf $(ESTIMATE_DIR)
	@mkdir -p $(ESTIMATE_DIR)/sim

# NETLIST
	@if [ -z '$(ESTIMATE_NETLIST)' ]; then \
		echo "power: netlist written from $(ESTIMATE_DB)"; \
		LOAD_DB=$(ESTIMATE_DB) NETLIST_OUT=$(ESTIMATE_DIR)/netlist.v $(PNR) scripts/final_netlist.tcl \
			> $(ESTIMATE_DIR)/netlist.log 2>&1 || { tail -20 $(ESTIMATE_DIR)/netlist.log; exit 1; }; \
	else \
		test -f '$(ESTIMATE_NETLIST)' || { echo "power: no netlist $(ESTIMATE_NETLIST)" >&2; exit 1; }; \
		ln -s $(abspath $(ESTIMATE_NETLIST)) $(ESTIMATE_DIR)/netlist.v; \
	fi

# WINDOW
# The simulator records nothing inside a `celldefine module, so both runs read a copy
# of the cell models without those marks, and every cell pin is recorded.
# Registers, memories and the cells' state tables start at 0, as in a two-state
# simulator. Started from X, the store's unwritten rows left 62,562 nets partly at X
# in the window, and a pin that is X gets no activity.
	@sed -e '/^\s*`\(end\)\?celldefine/d' $(CELL_DIR)/verilog/sky130_fd_sc_hd.v > $(ESTIMATE_DIR)/sim/cells.v
	@echo "power: window from the netlist run of +test=$(ESTIMATE_TEST)"
	@$(ESTIMATE_NETLIST_SIM) > $(ESTIMATE_DIR)/sim/full.log 2>&1 \
		|| { echo "power: FAIL the netlist run of +test=$(ESTIMATE_TEST) did not pass" >&2; \
			grep -v warning $(ESTIMATE_DIR)/sim/full.log | tail -20 >&2; exit 1; }
	@grep -q '^BENCH PASS' $(ESTIMATE_DIR)/sim/full.log \
		|| { echo "power: FAIL the netlist run of +test=$(ESTIMATE_TEST) did not pass" >&2; exit 1; }
	@grep -E '^FIGURE workload_steady_(start|end)_ns ' $(ESTIMATE_DIR)/sim/full.log > $(ESTIMATE_DIR)/window.txt || true
	@test $$(wc -l < $(ESTIMATE_DIR)/window.txt) -eq 2 || \
		{ echo "power: FAIL the run printed no steady window (workload_steady_start_ns, _end_ns)" >&2; exit 1; }
	@cat $(ESTIMATE_DIR)/window.txt

# ACTIVITY RUN
# The run ends at the window's end by the simulator's time limit (ticks of 1 ps, 50 ps
# past the printed figure, which is rounded to 0.1 ns). That ending exits with 1, so
# the status file is judged instead: no error, stopped by the limit.
	@start=$$(awk '/_start_ns/ { printf "%d", $$3 * 1000 + 0.5 }' $(ESTIMATE_DIR)/window.txt); \
	end=$$(awk '/_end_ns/ { printf "%d", $$3 * 1000 + 50.5 }' $(ESTIMATE_DIR)/window.txt); \
	echo "power: activity from $$start to $$end ps"; \
	$(ESTIMATE_NETLIST_SIM) --activity $(ESTIMATE_DIR)/sim/activity.saif --activity-scope $(SIM_TOP).dut \
		--activity-from $$start -timeout $$end --status $(ESTIMATE_DIR)/sim/status.txt --status-ended \
		> $(ESTIMATE_DIR)/sim/window.log 2>&1 || true
	@case "$$(tr '\n' ' ' < $(ESTIMATE_DIR)/sim/status.txt)" in "stopped 0 timeout "*) ;; *) \
		echo "power: FAIL the activity run did not reach the window's end cleanly" >&2; \
		grep -v warning $(ESTIMATE_DIR)/sim/window.log | tail -20 >&2; exit 1;; \
	esac
	@grep -E '^FIGURE workload_steady_(start|end)_ns ' $(ESTIMATE_DIR)/sim/window.log \
		| cmp -s - $(ESTIMATE_DIR)/window.txt || \
		{ echo "power: FAIL the activity run's window differs from the first run's" >&2; exit 1; }

# NAMES
# The simulator escapes every dot and dollar of an instance name, the layout only
# the brackets.
	@sed -e '/^(INSTANCE /s/\\\([.$$]\)/\1/g' $(ESTIMATE_DIR)/sim/activity.saif > $(ESTIMATE_DIR)/activity.saif
	@rm $(ESTIMATE_DIR)/sim/activity.saif
	@grep -E '^\(DURATION' $(ESTIMATE_DIR)/activity.saif

# TABLE
# The estimate's own run, on activity already recorded.
power-table: macros
	$(estimate_table)

# OpenSTA drops every activity, simulated or set, on the outputs of the store's
# falling-edge read arcs and on the nets behind them, which leaves the read data with
# none. The estimate reads a copy of the store's view with those arcs combinational.
# Its power tables are untouched.
define estimate_table
	@test -f $(ESTIMATE_SAIF) || { echo "power: no activity $(ESTIMATE_SAIF)" >&2; exit 1; }
	@test -f $(ESTIMATE_DEF) || { echo "power: no layout $(ESTIMATE_DEF)" >&2; exit 1; }
	@mkdir -p $(ESTIMATE_DIR)
	@sed -e 's/timing_type : falling_edge;/timing_type : combinational;/' $(STORE_LIB) > $(ESTIMATE_DIR)/store.lib
	@! grep -q falling_edge $(ESTIMATE_DIR)/store.lib || { echo "power: falling-edge arcs left in the store's view" >&2; exit 1; }
	@echo "power: $(ESTIMATE_DEF)$(if $(ESTIMATE_SPEF), with $(ESTIMATE_SPEF))"
	@MACRO_TCL=$(MACRO_TCL) STORE_LIBERTY=$(ESTIMATE_DIR)/store.lib DEF_FILE=$(ESTIMATE_DEF) \
		SPEF_FILE=$(ESTIMATE_SPEF) PORT_SDC=$(SDC_COMMON) SAIF_FILE=$(ESTIMATE_SAIF) SAIF_SCOPE=$(ESTIMATE_SCOPE) \
		CLOCK_PORTS="$(ESTIMATE_CLOCK_PORTS)" CLOCK_SLEW=$(ESTIMATE_CLOCK_SLEW) OUT_DIR=$(ESTIMATE_DIR) \
		UNANNOTATED_LIMIT=$(ESTIMATE_UNANNOTATED_LIMIT) \
		$(ESTIMATE_RUN) flow/power_estimate.tcl > $(ESTIMATE_DIR)/power.log 2>&1 \
		|| { grep -v -E '^\[INFO' $(ESTIMATE_DIR)/power.log | tail -20; exit 1; }
	@grep -E '^(parasitics|clock network|activity|unannotated pins|clock sink slew|clock sink toggles):' $(ESTIMATE_DIR)/power.log
	@python3 scripts/power_breakdown.py --instances $(ESTIMATE_DIR)/instances.tsv --def $(ESTIMATE_DEF) \
		> $(ESTIMATE_DIR)/breakdown.rst
	@cat $(ESTIMATE_DIR)/breakdown.rst
endef

# CALIBRATION
# The estimate on a signed-off layout, with sign-off's netlist and parasitics, against
# sign-off's own instance table. CALIBRATION_SIGNOFF names the sign-off run's folder.
CALIBRATION_SIGNOFF ?=
CALIBRATION_LIMIT_PCT ?= 1

power-calibration: ESTIMATE_DEF = $(CALIBRATION_SIGNOFF)/layout/final.def
power-calibration: ESTIMATE_NETLIST = $(CALIBRATION_SIGNOFF)/layout/final.v
power-calibration: ESTIMATE_SPEF = $(CALIBRATION_SIGNOFF)/parasitics/ss_100C_1v60.spef
power-calibration: ESTIMATE_DIR = build/power_estimate/calibration
power-calibration: calibration-inputs power-activity
	$(estimate_table)
	@echo "power: sign-off's own table"
	@python3 scripts/power_breakdown.py --instances $(CALIBRATION_SIGNOFF)/power/instances.tsv --def $(ESTIMATE_DEF) \
		--expect-mw $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
		$(CALIBRATION_SIGNOFF)/report.json) > $(ESTIMATE_DIR)/signoff_breakdown.rst
	@cat $(ESTIMATE_DIR)/signoff_breakdown.rst
	@python3 scripts/power_compare.py --reference $(CALIBRATION_SIGNOFF)/power/instances.tsv \
		--estimate $(ESTIMATE_DIR)/instances.tsv --limit-pct $(CALIBRATION_LIMIT_PCT) | tee $(ESTIMATE_DIR)/compare.txt

calibration-inputs:
	@test -n '$(CALIBRATION_SIGNOFF)' || { echo "power: CALIBRATION_SIGNOFF names no sign-off folder" >&2; exit 1; }
	@for file in report.json power/instances.tsv layout/final.def layout/final.v parasitics/ss_100C_1v60.spef; do \
		test -f $(CALIBRATION_SIGNOFF)/$$file || { echo "power: no $(CALIBRATION_SIGNOFF)/$$file" >&2; exit 1; }; \
	done

# BAD INPUTS
# The estimate must fail on a bench run that prints no steady window (+test=regs), on
# a netlist that does not compile (cut short), and on activity read under a scope
# that matches no instance. The last takes the activity of the estimate in
# ESTIMATE_DIR, so power-estimate runs first.
ESTIMATE_BAD_DIR := build/power_estimate/bad

power-estimate-bad:
	@test -f $(ESTIMATE_SAIF) || { echo "power: no activity $(ESTIMATE_SAIF), run power-estimate first" >&2; exit 1; }
	@rm -rf $(ESTIMATE_BAD_DIR)
	@mkdir -p $(ESTIMATE_BAD_DIR)
	@if $(POWER_MAKE) power-activity ESTIMATE_TEST=regs ESTIMATE_DIR=$(ESTIMATE_BAD_DIR)/regs \
		> $(ESTIMATE_BAD_DIR)/regs.log 2>&1; then echo "power: passed a run without the window" >&2; exit 1; fi
	grep 'printed no steady window' $(ESTIMATE_BAD_DIR)/regs.log
	@head -n 2000 $(ESTIMATE_NETLIST) > $(ESTIMATE_BAD_DIR)/cut.v
	@if $(POWER_MAKE) power-activity ESTIMATE_NETLIST=$(ESTIMATE_BAD_DIR)/cut.v ESTIMATE_DIR=$(ESTIMATE_BAD_DIR)/cut \
		> $(ESTIMATE_BAD_DIR)/cut.log 2>&1; then echo "power: passed a netlist cut short" >&2; exit 1; fi
	grep 'netlist run of +test=workload did not pass' $(ESTIMATE_BAD_DIR)/cut.log
	@if $(POWER_MAKE) power-table ESTIMATE_SAIF=$(ESTIMATE_SAIF) ESTIMATE_SCOPE=$(SIM_TOP)/no_such_instance \
		ESTIMATE_DIR=$(ESTIMATE_BAD_DIR)/scope > $(ESTIMATE_BAD_DIR)/scope.log 2>&1; then \
		echo "power: passed activity under the wrong scope" >&2; exit 1; fi
	grep 'pins have no simulated activity' $(ESTIMATE_BAD_DIR)/scope.log
	@echo "power estimate fails on all three bad inputs, as it must"
endif
