# Read once, whether tools.mk includes this file or make is given it with -f.
ifndef LOCKSTEP_MK
LOCKSTEP_MK := $(lastword $(MAKEFILE_LIST))

# LOCKSTEP
# Release 3.0's RTL, taken from git, and the RTL of design.json run side by side under the locked bench, with
# tests/lockstep/ppu_lockstep.sv as its dut. A run passes with BENCH PASS, exit 0 and no difference at any output.
LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_BASE ?= af2c7b15320d2591d9d755b126e9c15889653441
LOCKSTEP_TESTS ?= $(BENCH_TESTS)
LOCKSTEP_FLAGS ?=
LOCKSTEP_WRAPPER := tests/lockstep/ppu_lockstep.sv
LOCKSTEP_SOURCES := $(LOCKSTEP_DIR)/sources.f
LOCKSTEP_SIM = poppy sim $(SIM_OPTIONS) $(STORE_MODEL) -f $(LOCKSTEP_SOURCES) $(LOCKSTEP_WRAPPER) $(BENCH_FILES)

# The planted run delays the current RTL's ev_valid by one cycle once, in the workload's steady part.
LOCKSTEP_PLANT ?= +test=workload +lockstep_plant=ev_valid +lockstep_plant_ns=20000
LOCKSTEP_PLANT_OUTPUT = $(patsubst +lockstep_plant=%,%,$(filter +lockstep_plant=%,$(LOCKSTEP_PLANT)))

.PHONY: lockstep-sources lockstep lockstep-bad

lockstep-sources: $(LOCKSTEP_SOURCES)

$(LOCKSTEP_SOURCES): $(RTL_FILES) scripts/lockstep_rename.py $(LOCKSTEP_MK)
	rm -rf $(LOCKSTEP_DIR)/base $(LOCKSTEP_DIR)/r20 $(LOCKSTEP_DIR)/r30
	mkdir -p $(LOCKSTEP_DIR)/base
	git archive $(LOCKSTEP_BASE) rtl design.json | tar -x -C $(LOCKSTEP_DIR)/base
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
		$(LOCKSTEP_DIR)/base/design.json > $(LOCKSTEP_DIR)/base.list
	python3 scripts/lockstep_rename.py --prefix r20_ --out $(LOCKSTEP_DIR)/r20 --list $(LOCKSTEP_DIR)/r20.f \
		$$(sed 's|^|$(LOCKSTEP_DIR)/base/|' $(LOCKSTEP_DIR)/base.list)
	python3 scripts/lockstep_rename.py --prefix r30_ --out $(LOCKSTEP_DIR)/r30 --list $(LOCKSTEP_DIR)/r30.f $(RTL_FILES)
	cat $(LOCKSTEP_DIR)/r20.f $(LOCKSTEP_DIR)/r30.f > $@

# Each run's log must end the bench with BENCH PASS and hold the wrapper's summary with zero differences in a
# nonzero number of comparisons, so a run that stopped early or never armed the comparison fails.
lockstep: $(LOCKSTEP_SOURCES)
	@test -n '$(strip $(LOCKSTEP_TESTS))' || { echo "lockstep: no bench runs listed" >&2; exit 1; }
	@passed=0; failed=0; \
	for test in $(LOCKSTEP_TESTS); do \
		log=$(LOCKSTEP_DIR)/$$test.log; rm -f $$log; start=$$(date +%s); \
		$(LOCKSTEP_SIM) +test=$$test $(LOCKSTEP_FLAGS) > $$log 2>&1 && status=0 || status=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		summary=$$(grep -E '^lockstep: [0-9]+ differences in [0-9]+ comparisons' $$log | tail -1 || true); \
		if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] \
			&& echo "$$summary" | grep -qE '^lockstep: 0 differences in [1-9][0-9]* comparisons$$'; then \
			echo "lockstep: $$test passed, $${summary#lockstep: } ($$seconds s)"; passed=$$((passed + 1)); \
		else \
			echo "lockstep: $$test FAILED, exit $$status, $${summary:-no lockstep summary} ($$seconds s)" >&2; \
			grep -E 'lockstep: |BENCH FAIL|ERROR' $$log | head -12 >&2 || true; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "lockstep: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# The planted run must fail, and fail through the comparison of the planted output.
lockstep-bad: $(LOCKSTEP_SOURCES)
	@test -n '$(LOCKSTEP_PLANT_OUTPUT)' || { echo "lockstep: LOCKSTEP_PLANT names no output" >&2; exit 1; }
	@log=$(LOCKSTEP_DIR)/planted.log; rm -f $$log; \
	if $(LOCKSTEP_SIM) $(LOCKSTEP_PLANT) > $$log 2>&1; then \
		echo "lockstep: the planted run passed" >&2; exit 1; fi; \
	grep -E '^lockstep: (planted|[0-9]+ differences)' $$log || true; \
	grep -m 1 -E 'lockstep: $(LOCKSTEP_PLANT_OUTPUT) differs at' $$log && \
	grep -qE '^lockstep: [1-9][0-9]* differences in [0-9]+ comparisons' $$log || { \
		echo "lockstep: the planted run failed without a difference on $(LOCKSTEP_PLANT_OUTPUT)" >&2; exit 1; }; \
	echo "lockstep: the planted delay of $(LOCKSTEP_PLANT_OUTPUT) fails the comparison, as it must"

# RELEASE EQUIVALENCE
# Each unit of the current RTL is synthesized alone with the flow's settings and proved against release 3.0's RTL
# of the same unit, registers paired and clock gates read as enables. The flow's flat netlist keeps no unit
# borders, and the whole of it left the proof undecided within ten minutes. A test_enable input that release 3.0's
# unit lacks is tied low in the copy of the netlist, so each claim holds in functional mode. ppu_coinc_seen is the
# coincidence unit inside a wrapper that holds it to its inputs and outputs as the channels use them. EQ_RELEASE_UNITS
# must prove equivalent. EQ_RELEASE_OPEN are run and reported without failing the target. EQ_UNIT_RTL names the
# current sources, so that the bad twin can swap one file. The readout and the channels keep a looked-up page
# and a measurement's settings that release 3.0's lack, so they are left to the lockstep comparison and the benches.
EQ_RELEASE_DIR ?= build/equiv_release
EQ_RELEASE_UNITS ?= ppu_page_mgr ppu_regs ppu_apb ppu_store ppu_coinc ppu_coinc_seen
EQ_RELEASE_OPEN ?=
EQ_UNIT_RTL ?= $(RTL_FILES)
EQ_RELEASE_BUDGET ?= 300

# A unit is a module name, with .N for channel N.
EQ_UNIT ?=
EQ_UNIT_DIR = $(EQ_RELEASE_DIR)/$(EQ_UNIT)
EQ_UNIT_TOP = $(firstword $(subst ., ,$(EQ_UNIT)))
EQ_UNIT_INDEX = $(word 2,$(subst ., ,$(EQ_UNIT)))
EQ_UNIT_PARAMETERS_ppu_channel = CHANNEL=$(EQ_UNIT_INDEX) ENERGY_DEPTH=$(ENERGY_DEPTH)
EQ_UNIT_SOURCES_ppu_coinc_seen := tests/lockstep/ppu_coinc_seen.sv
EQ_UNIT_CLOCK_ppu_apb := pclk
EQ_UNIT_RESETS_ppu_apb := presetn_sync rst_sample_n_raw
EQ_UNIT_PARAMETERS = $(EQ_UNIT_PARAMETERS_$(EQ_UNIT_TOP))
EQ_UNIT_SOURCES = $(EQ_UNIT_SOURCES_$(EQ_UNIT_TOP))
EQ_UNIT_CLOCK = $(or $(EQ_UNIT_CLOCK_$(EQ_UNIT_TOP)),clk)
EQ_UNIT_RESETS = $(or $(EQ_UNIT_RESETS_$(EQ_UNIT_TOP)),rst_n)
LOCKSTEP_MAKE = $(SELF_MAKE) -f $(LOCKSTEP_MK)

.PHONY: equiv-unit equiv-release equiv-release-bad

# The unit script is tools/synth.tcl with the unit's own parameters and reset inputs.
equiv-unit: $(LOCKSTEP_SOURCES) $(STORE_LIB) $(STORE_LEF)
	@test -n '$(EQ_UNIT)' || { echo "equiv-unit: no EQ_UNIT" >&2; exit 1; }
	rm -rf $(EQ_UNIT_DIR)
	mkdir -p $(EQ_UNIT_DIR)/synth $(EQ_UNIT_DIR)/in
	sed -e 's/-parameter ENERGY_DEPTH=$$::env(ENERGY_DEPTH)/{*}$$::env(UNIT_PARAMETERS)/' \
		-e 's/^set_reset_inputs .*/set_reset_inputs $$::env(UNIT_RESETS)/' tools/synth.tcl > $(EQ_UNIT_DIR)/synth/unit.tcl
	grep -q 'UNIT_PARAMETERS' $(EQ_UNIT_DIR)/synth/unit.tcl && grep -q 'UNIT_RESETS' $(EQ_UNIT_DIR)/synth/unit.tcl
	UNIT_PARAMETERS="$(addprefix -parameter ,$(EQ_UNIT_PARAMETERS))" UNIT_RESETS="$(EQ_UNIT_RESETS)" \
	SYNTH_TOP=$(EQ_UNIT_TOP) SYNTH_OUT=$(EQ_UNIT_DIR)/synth SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_SOURCES="$(EQ_UNIT_RTL) $(EQ_UNIT_SOURCES)" SYNTH_SDC=$(SDC_FUNC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	SYNTH_CELL_LIB=$(CELL_LIB_SLOW) SYNTH_MACRO_LIB=$(STORE_LIB) \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) SYNTH_MACRO_LEF=$(STORE_LEF) \
	gatesyn $(EQ_UNIT_DIR)/synth/unit.tcl > $(EQ_UNIT_DIR)/synth/synth.log 2>&1 \
		|| { grep -E 'ERROR' $(EQ_UNIT_DIR)/synth/synth.log | head -20; exit 1; }
	gatesyn ref --top $(EQ_UNIT_TOP) --lib $(CELL_LIB_SLOW) --lib $(STORE_LIB) $(addprefix -G ,$(EQ_UNIT_PARAMETERS)) \
		--threads $(TOOL_THREADS) --findings $(EQ_UNIT_DIR)/in/ref.findings -o $(EQ_UNIT_DIR)/in/ref.v \
		$$(sed 's|^|$(LOCKSTEP_DIR)/base/|' $(LOCKSTEP_DIR)/base.list) $(EQ_UNIT_SOURCES) > $(EQ_UNIT_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQ_UNIT_DIR)/ref.log; exit 1; }
	python3 scripts/drop_ports.py --top $(EQ_UNIT_TOP) $(EQ_UNIT_DIR)/synth/$(EQ_UNIT_TOP).v $(EQ_UNIT_DIR)/in/net.v
	cp -r $(EQ_UNIT_DIR)/synth/stages $(EQ_UNIT_DIR)/in/st
	constants=; \
	if grep -q '^  input test_enable;' $(EQ_UNIT_DIR)/in/net.v; then \
		if grep -qw test_enable $(EQ_UNIT_DIR)/in/ref.v; then constants='constants: {test_enable: 0}'; \
		else python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
			text = re.sub(r"(^module \w+\([^;]*?)(\btest_enable, |, test_enable\b)", r"\1", text, count=1, flags=re.M); \
			text = text.replace("  input test_enable;\n", "  wire test_enable;\n  assign test_enable = 1\x27b0;\n", 1); \
			open(sys.argv[1], "w").write(text)' $(EQ_UNIT_DIR)/in/net.v; \
			! grep -q '^  input test_enable;' $(EQ_UNIT_DIR)/in/net.v; fi; \
	fi; \
	sed -e 's|@TOP@|$(EQ_UNIT_TOP)|g' -e 's|@CELL_LIB@|$(realpath $(CELL_LIB_SLOW))|' \
		-e 's|@STORE_LIB@|$(realpath $(STORE_LIB))|' -e 's|@GOLDEN_X@|free|' -e 's|@REGISTERS@|paired|' \
		-e 's|@THREADS@|$(TOOL_THREADS)|' -e 's|@BUDGET@|$(EQ_RELEASE_BUDGET)|' -e "s|@CONSTANTS@|$$constants|" \
		-e "s|^clock: .*|clock: ['$(EQ_UNIT_CLOCK)']|" tools/eqcheck.yaml.in > $(EQ_UNIT_DIR)/job.yaml
	echo "clock_gates: as_enables" >> $(EQ_UNIT_DIR)/job.yaml
	cd $(EQ_UNIT_DIR) && cd "$$(pwd -P)" && { eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; \
		grep -E 'Verdict' run.log | tail -1; exit $$status; }

equiv-release: $(LOCKSTEP_SOURCES)
	@test -n '$(strip $(EQ_RELEASE_UNITS))' || { echo "equiv-release: no units claimed" >&2; exit 1; }
	@mkdir -p $(EQ_RELEASE_DIR)
	@failed=0; \
	for unit in $(EQ_RELEASE_UNITS) $(EQ_RELEASE_OPEN); do \
		log=$(EQ_RELEASE_DIR)/$$unit.log; start=$$(date +%s); \
		$(LOCKSTEP_MAKE) equiv-unit EQ_UNIT=$$unit EQ_RELEASE_DIR=$(EQ_RELEASE_DIR) LOCKSTEP_DIR=$(LOCKSTEP_DIR) \
			> $$log 2>&1 && status=0 || status=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		verdict=$$(grep -ohE 'Verdict: [A-Z-]+ \(exit [0-9]\)[^;]*' $(EQ_RELEASE_DIR)/$$unit/run.log 2>/dev/null | tail -1 | cut -c1-160 || true); \
		case " $(EQ_RELEASE_UNITS) " in *" $$unit "*) claimed=1 ;; *) claimed=0 ;; esac; \
		if [ $$status -eq 0 ] && echo "$$verdict" | grep -q '^Verdict: EQUIVALENT (exit 0)'; then \
			echo "equiv-release: $$unit EQUIVALENT ($$seconds s)"; \
		elif [ $$claimed -eq 1 ]; then \
			echo "equiv-release: $$unit FAILED, make exit $$status, $${verdict:-no verdict} ($$seconds s)" >&2; \
			tail -5 $$log >&2; failed=$$((failed + 1)); \
		else \
			echo "equiv-release: $$unit not proven, $${verdict:-no verdict, see $$log} ($$seconds s)"; \
		fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "equiv-release: $$failed claimed units not proven" >&2; exit 1; }

# A copy of the page manager whose walker ends on the wrong page must fail when the page manager is claimed.
EQ_BAD_PAGE_MGR := $(EQ_RELEASE_DIR)/bad/ppu_page_mgr.sv

equiv-release-bad: $(LOCKSTEP_SOURCES)
	@mkdir -p $(dir $(EQ_BAD_PAGE_MGR))
	sed -e 's/walk_done   = walk_put \&\& walk_page_q == walk_last_q;/walk_done   = walk_put \&\& walk_page_q != walk_last_q;/' \
		rtl/ppu_page_mgr.sv > $(EQ_BAD_PAGE_MGR)
	! cmp -s rtl/ppu_page_mgr.sv $(EQ_BAD_PAGE_MGR)
	if $(LOCKSTEP_MAKE) equiv-release EQ_RELEASE_UNITS=ppu_page_mgr EQ_RELEASE_OPEN= \
		EQ_UNIT_RTL="$(subst rtl/ppu_page_mgr.sv,$(EQ_BAD_PAGE_MGR),$(RTL_FILES))" \
		EQ_RELEASE_DIR=$(EQ_RELEASE_DIR)/bad LOCKSTEP_DIR=$(LOCKSTEP_DIR); then \
		echo "equiv-release passed a page manager whose walker ends on the wrong page" >&2; exit 1; fi
	grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_RELEASE_DIR)/bad/ppu_page_mgr/run.log
	@echo "equiv-release fails on a page manager whose walker ends on the wrong page, as it must"

endif
