# SETTINGS
TOP := ppu
ENERGY_DEPTH ?= 16
TOOL_THREADS ?= 4
PDK_ROOT ?= /opt/pdk
PDK ?= sky130A
TOOLS_MK := $(lastword $(MAKEFILE_LIST))
SELF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# DESIGN_JSON names the design description, design.json unless a copy of the sources is built.
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

# KIT
CELL_DIR := $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd
CELL_LIB_SLOW := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_LIB_TYPICAL := $(CELL_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CELL_LIB_FAST := $(CELL_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF := $(CELL_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(CELL_DIR)/lef/sky130_fd_sc_hd.lef
CELL_MODELS := -v $(CELL_DIR)/verilog/primitives.v -v $(CELL_DIR)/verilog/sky130_fd_sc_hd.v

# MACROS
MACRO_DIR := build/macros
STORE_MACRO := sky130_sram_1kbyte_1rw1r_32x256_8
STORE_LIB := $(MACRO_DIR)/$(STORE_MACRO)_TT_1p8V_25C.lib
STORE_LEF := $(MACRO_DIR)/$(STORE_MACRO).lef
STORE_MODEL := tb/$(STORE_MACRO).sv

.PHONY: macros
macros: $(MACRO_DIR)/macros.mk

$(MACRO_DIR)/macros.mk $(STORE_LIB) $(STORE_LEF) &: scripts/macros.py
	python3 scripts/macros.py --out $(MACRO_DIR)

# CONSTRAINTS
SDC_COMMON := constraints/ppu_common.sdc
SDC_FUNC := constraints/ppu_func.sdc
SDC_SHIFT := constraints/ppu_shift.sdc
SDC_HELPER_DIR := /opt/signoff

# SYNTHESIS
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_DEPTHS ?= 16 24 32
DEPTHS_DIR ?= build/depths

.PHONY: synth synth-depths
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/units.txt $(SYNTH_DIR)/$(TOP).sdc

$(SYNTH_DIR)/depth-$(ENERGY_DEPTH):
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/depth-*
	touch $@

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FUNC) $(SDC_COMMON) $(STORE_LIB) $(STORE_LEF) tools/synth.tcl $(TOOLS_MK) \
		$(SYNTH_DIR)/depth-$(ENERGY_DEPTH)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) ENERGY_DEPTH=$(ENERGY_DEPTH) SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	SYNTH_CELL_LIB=$(CELL_LIB_SLOW) SYNTH_MACRO_LIB=$(STORE_LIB) \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) SYNTH_MACRO_LEF=$(STORE_LEF) \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { grep -E 'ERROR|Warning' $(SYNTH_DIR)/synth.log | head -40; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/units.txt: $(SYNTH_NETLIST) scripts/unit_counts.py
	python3 scripts/unit_counts.py $(SYNTH_DIR)/$(TOP)_hier.v --top $(TOP) --label d$(ENERGY_DEPTH) > $@
	cat $@

# The flow gets the functional constraints in one file, with scan_en held low as sign-off holds it. The scan
# paths are repaired in the flow's shift scenes from the clock tree on.
$(SYNTH_DIR)/$(TOP).sdc: $(SDC_FUNC) $(SDC_COMMON) $(SYNTH_NETLIST)
	sed -e '/^source \[file join/{r $(SDC_COMMON)' -e 'd}' $(SDC_FUNC) > $@

synth-depths:
	for depth in $(SYNTH_DEPTHS); do \
		$(SELF_MAKE) synth ENERGY_DEPTH=$$depth SYNTH_DIR=$(DEPTHS_DIR)/d$$depth || exit 1; \
	done
	cat $(foreach depth,$(SYNTH_DEPTHS),$(DEPTHS_DIR)/d$(depth)/units.txt)

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs one level below. EQ_SCAN=1 holds scan_en low and leaves the scan outputs out of both designs.
# Registers are paired one to one, and an x of the reference (a case default, a read past the end of an array)
# must not reach a compare point. EQ_GOLDEN_X=dont_care accepts any value there, but the checker then takes
# registers free, which is a weaker claim.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_RTL ?= $(RTL_FILES)
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_DIR ?= build/equiv
EQ_SCAN ?= 0
EQ_GOLDEN_X ?= free
EQ_REGISTERS ?= paired
EQ_BUDGET ?= 480
EQ_REMOVE := $(if $(filter 1,$(EQ_SCAN)),scan_out)

# The checker pairs registers before it applies scan_en=0, so a lockup latch in front of a scan data pin has no
# partner and leaves the paired proof undecided. The copy of the netlist has each lockup tied low instead, after
# a check that it reaches nothing but scan data pins.
EQ_LOCKUP_CELL := $(shell awk '$$1 == "set" && $$2 == "SCAN_LOCKUP_CELL" { print $$3 }' flow/settings.tcl)
EQ_LOCKUP = $(if $(filter 1,$(EQ_SCAN)),--lockup $(or $(EQ_LOCKUP_CELL),$(error no SCAN_LOCKUP_CELL in flow/settings.tcl)))

.PHONY: equiv
equiv: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) --lib $(CELL_LIB_SLOW) --lib $(STORE_LIB) -G ENERGY_DEPTH=$(ENERGY_DEPTH) \
		$(addprefix --remove-port ,$(EQ_REMOVE)) --threads $(TOOL_THREADS) \
		--findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(EQ_RTL)
	python3 scripts/drop_ports.py --top $(TOP) $(addprefix --port ,$(EQ_REMOVE)) $(EQ_LOCKUP) \
		$(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/st
	registers=$(EQ_REGISTERS); \
	if [ $(EQ_GOLDEN_X) = dont_care ]; then registers=free; fi; \
	echo "equivalence: golden_x $(EQ_GOLDEN_X), registers $$registers"; \
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@CELL_LIB@|$(realpath $(CELL_LIB_SLOW))|' \
		-e 's|@STORE_LIB@|$(realpath $(STORE_LIB))|' -e 's|@GOLDEN_X@|$(EQ_GOLDEN_X)|' -e "s|@REGISTERS@|$$registers|" \
		-e 's|@THREADS@|$(TOOL_THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET)|' \
		-e 's|@CONSTANTS@|$(if $(EQ_REMOVE),constants: {scan_en: 0},)|' tools/eqcheck.yaml.in > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && cd "$$(pwd -P)" && { eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; \
		grep -E 'Verdict|ERROR|error' run.log | tail -5; exit $$status; }

# LAYOUT
# The physical flow runs each stage script as $(PNR) SCRIPT.
PNR := laypnr -no_init -no_splash -threads $(TOOL_THREADS) -exit

# SIMULATION
SIM_TOP ?= ppu_tb
SIM_TEST ?= workload
SIM_SEED ?= 1
SIM_NETLIST ?= $(SYNTH_NETLIST)
# Every run of the bench takes the first clock's period of the design description, as sign-off's runs do.
SIM_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
SIM_OPTIONS := --top $(SIM_TOP) --timescale 1ns/1ps --threads $(TOOL_THREADS) --seed $(SIM_SEED) \
	-DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS) +period_ns=$(SIM_PERIOD)

.PHONY: sim sim-gates sim-covers
sim:
	poppy sim $(SIM_OPTIONS) $(STORE_MODEL) $(RTL_FILES) $(BENCH_FILES) +test=$(SIM_TEST)

# The bench's covers of the page-protocol cases reach inside the design, which the sign-off bench must not,
# so they are built only here, for every run of the bench on the RTL. A run fails when its cover stays at zero.
BENCH_TESTS := $(shell python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
COVER_DIR ?= build/covers

sim-covers:
	@mkdir -p $(COVER_DIR)
	@test -n '$(BENCH_TESTS)' || { echo "design.json lists no bench runs" >&2; exit 1; }
	@for test in $(BENCH_TESTS); do \
		poppy sim $(SIM_OPTIONS) -DPROTOCOL_COVERS $(STORE_MODEL) $(RTL_FILES) $(BENCH_FILES) +test=$$test \
			> $(COVER_DIR)/$$test.log 2>&1 || { tail -20 $(COVER_DIR)/$$test.log; exit 1; }; \
		grep -q '^BENCH PASS' $(COVER_DIR)/$$test.log || { echo "$$test: no BENCH PASS" >&2; exit 1; }; \
		grep -q 'protocol covers not built' $(COVER_DIR)/$$test.log && { echo "$$test: covers not built" >&2; exit 1; }; \
		echo "covers: $$test passed"; \
	done

# CAPTURE GUARD
# The readout bench's capture run forces scan-loaded state into the store's registers, which sign-off's builds of
# the bench cannot reach, so it is built here with STORE_PROBES. A run passes with exit 0, BENCH PASS and no BENCH
# FAIL. The bad twin runs it on release 5.1's RTL, whose store can read and write one row in a capture cycle, and
# must fail through the store model's row check.
CAPTURE_DIR ?= build/capture
CAPTURE_BENCH := tests/ppu_readout_tb.sv
CAPTURE_BAD_COMMIT := 3be7f07ca2ae7a0c81e910b07a504578330b50ec
CAPTURE_SIM = poppy sim $(subst --top $(SIM_TOP),--top ppu_readout_tb,$(SIM_OPTIONS)) -DSTORE_PROBES $(STORE_MODEL)

.PHONY: sim-capture sim-capture-bad

sim-capture:
	@mkdir -p $(CAPTURE_DIR)
	@log=$(CAPTURE_DIR)/capture_collision.log; \
	$(CAPTURE_SIM) $(RTL_FILES) $(CAPTURE_BENCH) +test=capture_collision > $$log 2>&1 \
		|| { tail -20 $$log; exit 1; }; \
	grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log || { grep -m 10 -E 'BENCH|ERROR' $$log >&2; exit 1; }; \
	grep -E '^run capture_collision' $$log; \
	echo "capture: capture_collision passed"

sim-capture-bad:
	@rm -rf $(CAPTURE_DIR)/bad
	@mkdir -p $(CAPTURE_DIR)/bad
	@git archive $(CAPTURE_BAD_COMMIT) rtl design.json | tar -x -C $(CAPTURE_DIR)/bad
	@log=$(CAPTURE_DIR)/bad/capture_collision.log; \
	files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CAPTURE_DIR)/bad/design.json); \
	if (cd $(CAPTURE_DIR)/bad && $(CAPTURE_SIM:$(STORE_MODEL)=$(CURDIR)/$(STORE_MODEL)) $$files $(CURDIR)/$(CAPTURE_BENCH) \
		+test=capture_collision) > $$log 2>&1; then echo "capture run passed on release 5.1's RTL" >&2; exit 1; fi; \
	grep -m 1 'read and written in one cycle' $$log || { echo "capture run failed without the row check" >&2; exit 1; }; \
	echo "capture: the run fails on release 5.1's RTL through the row check, as it must"

sim-gates: $(SIM_NETLIST)
	poppy sim $(SIM_OPTIONS) -nospecify $(STORE_MODEL) $(SIM_NETLIST) $(BENCH_FILES) +test=$(SIM_TEST)

# FINAL NETLIST CHECKS
# Scan shift through every chain and a reset from an unknown start, both on the netlist of the final database.
# The netlist is written on every call instead of depending on the final database, whose own rule would start
# the layout again in a fresh checkout.
GATE_DIR ?= build/gate_checks
SCAN_OFF_CHAIN ?=
FINAL_DB = $(LAYOUT_DIR)/final.odb
FINAL_NETLIST := $(GATE_DIR)/$(TOP)_final.v
GATE_SIM_OPTIONS := --timescale 1ns/1ps --threads $(TOOL_THREADS) --seed $(SIM_SEED) \
	-DFUNCTIONAL -DUNIT_DELAY= -nospecify $(CELL_MODELS) $(STORE_MODEL)
SCAN_SIM = poppy sim --top scan_shift_tb --error-exit 0 $(GATE_SIM_OPTIONS)
RESET_SIM = poppy sim --top reset_x_tb $(GATE_SIM_OPTIONS)

.PHONY: final-netlist scan-sim scan-sim-bad reset-sim reset-sim-bad

final-netlist:
	@test -f $(FINAL_DB) || { echo "no $(FINAL_DB): the layout must be finished first" >&2; exit 1; }
	@mkdir -p $(GATE_DIR)
	LOAD_DB=$(FINAL_DB) NETLIST_OUT=$(FINAL_NETLIST) $(PNR) scripts/final_netlist.tcl > $(GATE_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(GATE_DIR)/netlist.log; exit 1; }
	python3 scripts/scan_chains.py $(FINAL_NETLIST) --top $(TOP) --out $(GATE_DIR)/chains.txt \
		--order $(GATE_DIR)/chain_order.txt $(if $(SCAN_OFF_CHAIN),--off-chain $(SCAN_OFF_CHAIN))

scan-sim: final-netlist
	$(SCAN_SIM) $(FINAL_NETLIST) tests/scan_shift_tb.sv +chains=$(GATE_DIR)/chains.txt > $(GATE_DIR)/scan_sim.log 2>&1 \
		|| { grep -E 'scan shift|FATAL|ERROR' $(GATE_DIR)/scan_sim.log | head -40; exit 1; }
	grep -E '^scan shift: (chain|store|PASS)' $(GATE_DIR)/scan_sim.log
	grep -q '^scan shift: PASS' $(GATE_DIR)/scan_sim.log

# Three faulty copies: a flop whose scan enable is tied low must fail the shift, a flop left off chain 5 must
# fail both the chain count and the shift against the lengths of the good netlist, and a bank whose read select
# is tied low, as it was before the scan gate, must fail the idle store check.
scan-sim-bad: final-netlist
	python3 scripts/netlist_fault.py $(FINAL_NETLIST) $(GATE_DIR)/sce_low.v --order $(GATE_DIR)/chain_order.txt \
		--chain 3 --position 1000 --fault sce-low
	if $(SCAN_SIM) $(GATE_DIR)/sce_low.v tests/scan_shift_tb.sv +chains=$(GATE_DIR)/chains.txt \
		> $(GATE_DIR)/sce_low.log 2>&1; then echo "scan shift passed a flop with its scan enable low" >&2; exit 1; fi
	grep -q 'scan shift: FAIL, 1 of 8 chains' $(GATE_DIR)/sce_low.log
	python3 scripts/netlist_fault.py $(FINAL_NETLIST) $(GATE_DIR)/skip.v --order $(GATE_DIR)/chain_order.txt \
		--chain 5 --position 700 --fault skip
	if python3 scripts/scan_chains.py $(GATE_DIR)/skip.v --top $(TOP) --out $(GATE_DIR)/skip_chains.txt \
		$(if $(SCAN_OFF_CHAIN),--off-chain $(SCAN_OFF_CHAIN)) \
		> $(GATE_DIR)/skip_chains.log 2>&1; then echo "chain count passed a flop left off its chain" >&2; exit 1; fi
	grep -q 'FAIL 1 scan flops on no chain' $(GATE_DIR)/skip_chains.log
	if $(SCAN_SIM) $(GATE_DIR)/skip.v tests/scan_shift_tb.sv +chains=$(GATE_DIR)/chains.txt \
		> $(GATE_DIR)/skip.log 2>&1; then echo "scan shift passed a chain one flop short" >&2; exit 1; fi
	grep -q 'scan shift: FAIL, 1 of 8 chains' $(GATE_DIR)/skip.log
	python3 scripts/netlist_fault.py $(FINAL_NETLIST) $(GATE_DIR)/store_select.v --fault store-select \
		--macro '\u_store.u_bank3.u_macro '
	if $(SCAN_SIM) $(GATE_DIR)/store_select.v tests/scan_shift_tb.sv +chains=$(GATE_DIR)/chains.txt \
		> $(GATE_DIR)/store_select.log 2>&1; then echo "scan shift passed a bank selected while shifting" >&2; exit 1; fi
	grep -q 'scan shift: FAIL, store selected' $(GATE_DIR)/store_select.log
	@echo "scan checks fail on all three faulty netlists, as they must"

reset-sim: final-netlist
	$(RESET_SIM) $(FINAL_NETLIST) tests/reset_x_tb.sv > $(GATE_DIR)/reset_sim.log 2>&1 \
		|| { grep -E 'reset check|FATAL|ERROR' $(GATE_DIR)/reset_sim.log | head -40; exit 1; }
	grep -E '^reset check' $(GATE_DIR)/reset_sim.log
	grep -q '^reset check: PASS' $(GATE_DIR)/reset_sim.log

reset-sim-bad: final-netlist
	if $(RESET_SIM) $(FINAL_NETLIST) tests/reset_x_tb.sv +skip_reset=sample > $(GATE_DIR)/reset_skip.log 2>&1; then \
		echo "reset check passed a run without the sample reset" >&2; exit 1; fi
	grep -q 'reset check: FAIL' $(GATE_DIR)/reset_skip.log
	@echo "reset check fails without the sample reset, as it must"

# MACRO CLOCK CHECK
# Every access of a store macro port must be followed by a clock edge at that port, so
# that the macro closes the accessed row (Cactus-PPU plan, Power). The checker runs as
# a second top beside the bench, on the RTL and on the final netlist, where it reaches
# each macro by its flat instance name. The bad twins remove the edge after an access,
# from a copy of the bank wrapper and from a copy of the final netlist, and must fail.
MACRO_CHECK_DIR ?= build/macro_check
MACRO_CHECK_TESTS ?= workload stall rst_sample
MACRO_CHECK_SIM = poppy sim $(SIM_OPTIONS) --top macro_clock_check $(STORE_MODEL)
MACRO_CHECK_NETLIST_SIM = $(MACRO_CHECK_SIM) -nospecify -DMACRO_CHECK_NETLIST
MACRO_CHECK_FAULT_DIR := $(MACRO_CHECK_DIR)/netlist_bad

.PHONY: macro-clock-check macro-clock-check-bad macro-clock-check-netlist macro-clock-check-netlist-bad

# $(1) folder of the logs, $(2) simulator command and design files, $(3) label of the summary lines
define macro_check_runs
	@mkdir -p $(1)
	@test -n '$(MACRO_CHECK_TESTS)' || { echo "macro clock check: no bench runs listed" >&2; exit 1; }
	@for test in $(MACRO_CHECK_TESTS); do \
		$(2) $(BENCH_FILES) tests/macro_clock_check.sv +test=$$test \
			> $(1)/$$test.log 2>&1 || { grep -E 'macro clock|BENCH|rror' $(1)/$$test.log | head; exit 1; }; \
		grep -q '^BENCH PASS' $(1)/$$test.log || { echo "$$test: no BENCH PASS" >&2; exit 1; }; \
		grep '^macro clock check: PASS' $(1)/$$test.log | sed "s/^/$(strip $(3) $$test): /" || exit 1; \
	done
endef

macro-clock-check:
	$(call macro_check_runs,$(MACRO_CHECK_DIR),$(MACRO_CHECK_SIM) $(RTL_FILES))

macro-clock-check-bad:
	@mkdir -p $(MACRO_CHECK_DIR)/bad
	sed -e 's/wr_en | wr_last | ~rst_n/wr_en | ~rst_n/' -e 's/rd_en | rd_last | ~rst_n/rd_en | ~rst_n/' \
		rtl/sram_256x32.sv > $(MACRO_CHECK_DIR)/bad/sram_256x32.sv
	! cmp -s rtl/sram_256x32.sv $(MACRO_CHECK_DIR)/bad/sram_256x32.sv
	if $(MACRO_CHECK_SIM) $(subst rtl/sram_256x32.sv,$(MACRO_CHECK_DIR)/bad/sram_256x32.sv,$(RTL_FILES)) \
		$(BENCH_FILES) tests/macro_clock_check.sv +test=workload > $(MACRO_CHECK_DIR)/bad.log 2>&1; then \
		echo "macro clock check passed gates that stop after an access" >&2; exit 1; fi
	grep -q '^macro clock check: FAIL' $(MACRO_CHECK_DIR)/bad.log
	@echo "macro clock check fails on gates that stop after an access, as it must"

# The netlist starts from X in every flop and in the store, as the other netlist runs of the
# bench do. The resets clear all that the bench and the checker judge, so no fill is needed.
macro-clock-check-netlist: final-netlist
	@test -s $(FINAL_NETLIST) || { echo "no $(FINAL_NETLIST)" >&2; exit 1; }
	$(call macro_check_runs,$(MACRO_CHECK_DIR)/netlist,$(MACRO_CHECK_NETLIST_SIM) $(FINAL_NETLIST),netlist)

# The read gate of bank 3 takes its enable from the port select alone, so the edge after
# each read is lost at that one port, and only that port may be reported.
macro-clock-check-netlist-bad: final-netlist
	@mkdir -p $(MACRO_CHECK_FAULT_DIR)
	python3 scripts/netlist_fault.py $(FINAL_NETLIST) $(MACRO_CHECK_FAULT_DIR)/gate_select.v --fault gate-select \
		--macro '\u_store.u_bank3.u_macro ' --port 1
	if $(MACRO_CHECK_NETLIST_SIM) $(MACRO_CHECK_FAULT_DIR)/gate_select.v $(BENCH_FILES) tests/macro_clock_check.sv \
		+test=workload > $(MACRO_CHECK_FAULT_DIR)/workload.log 2>&1; then \
		echo "macro clock check passed a netlist whose bank 3 read gate stops after a read" >&2; exit 1; fi
	grep '^macro clock check: FAIL' $(MACRO_CHECK_FAULT_DIR)/workload.log
	grep -m 1 '^macro clock check: bank3 read access' $(MACRO_CHECK_FAULT_DIR)/workload.log
	! grep 'has no edge after it' $(MACRO_CHECK_FAULT_DIR)/workload.log | grep -v '^macro clock check: bank3 read '
	@echo "macro clock check fails on the netlist at the bank 3 read port alone, as it must"
