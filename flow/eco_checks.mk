# RELEASE 1.1 CHECKS
# Release 1.1 is signed off beside release 1.0, whose synthesized netlist and final
# DEF must stay byte for byte those of its release run.
RELEASE_1_0_HASHES := eco/release_1_0.sha256
ECO_LAYOUT := build/eco/layout
ECO_GATES := build/eco/gate_checks
ECO_CHECKS := build/eco/checks

.PHONY: check_release_1_0 check_release_1_0_bad eco-equiv eco-cone-diff eco-cone-diff-bad eco-own-checks \
	check_floorplan_final

# The floorplan check on a finished layout: fill, diodes and every buffer kind of the
# later stages are allowed for, and the placement's utilization is not judged.
# FLOORPLAN_SPARES names the prefix of spare cells, whose flops stay off the chains.
FLOORPLAN_SPARES ?=
check_floorplan_final: $(MACRO_VIEWS)
	@test -f $(LAYOUT_DIR)/final.def || { echo "$(LAYOUT_DIR)/final.def is missing" >&2; exit 1; }
	MACRO_TCL=$(MACRO_TCL) DEF_FILE=$(LAYOUT_DIR)/final.def FLOORPLAN_STAGE=final SPARE_PREFIX=$(FLOORPLAN_SPARES) \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check_release_1_0:
	grep -v '^#' $(RELEASE_1_0_HASHES) | sha256sum --strict -c -

# A copy of the final DEF with one more blank line must fail the comparison.
check_release_1_0_bad:
	@mkdir -p $(ECO_CHECKS)/bad/build/ppu $(ECO_CHECKS)/bad/build/synth
	cp build/synth/ppu.v $(ECO_CHECKS)/bad/build/synth/ppu.v
	{ cat build/ppu/final.def; echo; } > $(ECO_CHECKS)/bad/build/ppu/final.def
	if (cd $(ECO_CHECKS)/bad && grep -v '^#' $(CURDIR)/$(RELEASE_1_0_HASHES) | sha256sum --strict -c -) \
		> $(ECO_CHECKS)/bad/hashes.log 2>&1; then echo "hash check passed a changed DEF" >&2; exit 1; fi
	grep -q 'build/ppu/final.def: FAILED' $(ECO_CHECKS)/bad/hashes.log
	@echo "release 1.0 hash check fails on a changed DEF, as it must"

# The final netlists of both layouts, written from their databases.
$(ECO_GATES)/ppu_final.v: FORCE
	$(SELF_MAKE) final-netlist LAYOUT_DIR=$(ECO_LAYOUT) GATE_DIR=$(ECO_GATES)

# Release 1.1's final netlist against the patched RTL, registers paired, scan held off.
eco-equiv: $(ECO_GATES)/ppu_final.v
	$(SELF_MAKE) equiv DESIGN_JSON=$(ECO_DESIGN) EQ_NETLIST=$(ECO_GATES)/ppu_final.v \
		EQ_STAGES=$(ECO_SYNTH_DIR)/stages EQ_SCAN=1 EQ_DIR=build/eco/equiv

# Release 1.0's and release 1.1's final netlists differ only in the listed cones.
CONE_DIFF = python3 scripts/eco_cone_diff.py --top $(TOP) --expect $(ECO_REGISTERS) --before $(GATE_DIR)/$(TOP)_final.v

eco-cone-diff: $(ECO_GATES)/ppu_final.v
	$(SELF_MAKE) final-netlist
	@mkdir -p $(ECO_CHECKS)
	$(CONE_DIFF) --after $(ECO_GATES)/ppu_final.v | tee $(ECO_CHECKS)/cone_diff.log

# A copy of release 1.1's netlist with one register file gate turned from NAND into NOR must fail.
eco-cone-diff-bad: $(ECO_GATES)/ppu_final.v
	$(SELF_MAKE) final-netlist
	@mkdir -p $(ECO_CHECKS)/bad
	awk '!done && /sky130_fd_sc_hd__nand2_1 \\u_regs\./ { sub(/nand2_1/, "nor2_1"); done = 1 } { print }' \
		$(ECO_GATES)/ppu_final.v > $(ECO_CHECKS)/bad/gate_swapped.v
	if $(CONE_DIFF) --after $(ECO_CHECKS)/bad/gate_swapped.v > $(ECO_CHECKS)/bad/cone_diff.log 2>&1; then \
		echo "cone diff passed a swapped gate" >&2; exit 1; fi
	grep -q '^FAIL .* cones differ that the patch does not name: u_regs' $(ECO_CHECKS)/bad/cone_diff.log
	@echo "cone diff fails on a swapped gate, as it must"

# The own checks of release 1.1's layout, with its sign-off run's parasitics.
eco-own-checks:
	status=0; \
	$(SELF_MAKE) check_floorplan_final LAYOUT_DIR=$(ECO_LAYOUT) || status=1; \
	$(SELF_MAKE) check_layout LAYOUT_DIR=$(ECO_LAYOUT) CHECK_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics || status=1; \
	$(SELF_MAKE) scan-sim LAYOUT_DIR=$(ECO_LAYOUT) GATE_DIR=$(ECO_GATES) || status=1; \
	$(SELF_MAKE) reset-sim LAYOUT_DIR=$(ECO_LAYOUT) GATE_DIR=$(ECO_GATES) || status=1; \
	exit $$status

# Timing of the paths through the ECO's new cells, with the sign-off run's parasitics.
ECO_PATH_REPORTS := $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(ECO_CHECKS)/eco_paths_$(corner).rpt)

.PHONY: eco_path_reports
eco_path_reports: $(ECO_PATH_REPORTS)

$(ECO_CHECKS)/eco_paths_%.rpt: scripts/report_eco_paths.tcl FORCE | $(MACRO_VIEWS)
	@mkdir -p $(ECO_CHECKS)/logs
	@MACRO_TCL=$(MACRO_TCL) LOAD_DB=$(ECO_LAYOUT)/final.odb SPEF_FILE=$(ECO_SIGNOFF_OUT)/parasitics/$*.spef \
		SDC_FILE=$(ECO_SYNTH_DIR)/$(TOP).sdc CORNER=$* REPORT_FILE=$@ $(PNR) scripts/report_eco_paths.tcl \
		> $(ECO_CHECKS)/logs/eco_paths_$*.log 2>&1 || { tail -20 $(ECO_CHECKS)/logs/eco_paths_$*.log; exit 1; }
	@grep '^new cells' $(ECO_CHECKS)/logs/eco_paths_$*.log
