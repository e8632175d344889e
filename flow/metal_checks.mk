# RELEASE 1.3 CHECKS
# Release 1.3 is signed off with releases 1.0 to 1.2 rebuilt beside it, and the
# synthesized netlist and final DEF of release 1.2 must stay byte for byte those of
# its release run.
RELEASE_1_2_HASHES := eco/release_1_2.sha256
# Release 1.3's own netlist and final DEF, for the next release to check against.
RELEASE_1_3_HASHES := eco/release_1_3.sha256
METAL_GATES := $(METAL_DIR)/gate_checks
METAL_CHECKS := $(METAL_DIR)/checks


.PHONY: check_release_1_2 check_release_1_2_bad check_release_1_3 check_release_1_3_bad metal-equiv metal-report metal-own-checks \
	metal-map-bad metal-report-bad metal-layout-repeat metal-chains-bad metal-floorplan-bad

check_release_1_2:
	grep -v '^#' $(RELEASE_1_2_HASHES) | sha256sum --strict -c -

# A copy of release 1.2's final DEF with one more blank line must fail the comparison.
check_release_1_2_bad:
	@mkdir -p $(METAL_DIR)/bad/build/spare/synth $(METAL_DIR)/bad/build/spare/layout
	cp $(SPARE_DIR)/synth/$(TOP).v $(METAL_DIR)/bad/build/spare/synth/$(TOP).v
	{ cat $(SPARE_LAYOUT_DIR)/final.def; echo; } > $(METAL_DIR)/bad/build/spare/layout/final.def
	if (cd $(METAL_DIR)/bad && grep -v '^#' $(CURDIR)/$(RELEASE_1_2_HASHES) | sha256sum --strict -c -) \
		> $(METAL_DIR)/bad/hashes.log 2>&1; then echo "hash check passed a changed DEF" >&2; exit 1; fi
	grep -q 'build/spare/layout/final.def: FAILED' $(METAL_DIR)/bad/hashes.log
	@echo "release 1.2 hash check fails on a changed DEF, as it must"

check_release_1_3:
	grep -v '^#' $(RELEASE_1_3_HASHES) | sha256sum --strict -c -

# A copy of release 1.3's final DEF with one more blank line must fail the comparison.
check_release_1_3_bad:
	@mkdir -p $(METAL_DIR)/bad13/build/metal/synth_final $(METAL_DIR)/bad13/build/metal/layout
	cp $(METAL_DIR)/synth_final/$(TOP).v $(METAL_DIR)/bad13/build/metal/synth_final/$(TOP).v
	{ cat $(METAL_LAYOUT_DIR)/final.def; echo; } > $(METAL_DIR)/bad13/build/metal/layout/final.def
	if (cd $(METAL_DIR)/bad13 && grep -v '^#' $(CURDIR)/$(RELEASE_1_3_HASHES) | sha256sum --strict -c -) \
		> $(METAL_DIR)/bad13/hashes.log 2>&1; then echo "hash check passed a changed DEF" >&2; exit 1; fi
	grep -q 'build/metal/layout/final.def: FAILED' $(METAL_DIR)/bad13/hashes.log
	@echo "release 1.3 hash check fails on a changed DEF, as it must"

# The final netlist of release 1.3, written from its database. The spare flop
# that the fix uses is on a chain, and the others stay off.
$(METAL_GATES)/$(TOP)_final.v: FORCE
	$(SELF_MAKE) final-netlist LAYOUT_DIR=$(METAL_LAYOUT_DIR) GATE_DIR=$(METAL_GATES) SCAN_OFF_CHAIN=$(SPARE_PREFIX)

# Release 1.3's final netlist against its patched RTL, registers paired, scan held off.
metal-equiv: $(METAL_GATES)/$(TOP)_final.v
	$(SELF_MAKE) equiv DESIGN_JSON=$(METAL_DESIGN) EQ_NETLIST=$(METAL_GATES)/$(TOP)_final.v \
		EQ_STAGES=$(METAL_SYNTH_DIR)/stages EQ_SCAN=1 EQ_DIR=$(METAL_DIR)/equiv

# The spare-cell report of the finished layout: the spares now used, and the
# reach of the clusters that still hold every kind, with the bridge's own.
metal-report:
	@mkdir -p $(METAL_CHECKS)
	$(SPARE_REPORT) --def $(METAL_LAYOUT_DIR)/final.def --table $(METAL_CHECKS)/spare_report.txt --used \
		--region '(u_apb[.]|eco_u_apb_)'

# Release 1.2's layout, in which no spare is used, must fail the report.
metal-report-bad:
	@mkdir -p $(METAL_CHECKS)/bad
	if $(SPARE_REPORT) --def $(SPARE_LAYOUT_DIR)/final.def --table $(METAL_CHECKS)/bad/spare_report.txt --used \
		> $(METAL_CHECKS)/bad/spare_report.log 2>&1; then echo "the report passed a layout with no spare used" >&2; exit 1; fi
	grep '^FAIL spare report: no spare is used' $(METAL_CHECKS)/bad/spare_report.log
	@echo "the spare report fails on a layout with no spare used, as it must"

# The own checks of release 1.3's layout, with its sign-off run's parasitics.
metal-own-checks:
	status=0; \
	$(SELF_MAKE) check_floorplan_final LAYOUT_DIR=$(METAL_LAYOUT_DIR) FLOORPLAN_SPARES=$(SPARE_PREFIX) || status=1; \
	$(SELF_MAKE) check_layout LAYOUT_DIR=$(METAL_LAYOUT_DIR) CHECK_SPEF_DIR=$(METAL_SIGNOFF_OUT)/parasitics || status=1; \
	$(SELF_MAKE) scan-sim LAYOUT_DIR=$(METAL_LAYOUT_DIR) GATE_DIR=$(METAL_GATES) SCAN_OFF_CHAIN=$(SPARE_PREFIX) || status=1; \
	$(SELF_MAKE) reset-sim LAYOUT_DIR=$(METAL_LAYOUT_DIR) GATE_DIR=$(METAL_GATES) SCAN_OFF_CHAIN=$(SPARE_PREFIX) || status=1; \
	$(SELF_MAKE) metal-report || status=1; \
	$(SELF_MAKE) mask-diff || status=1; \
	$(SELF_MAKE) metal-equiv || status=1; \
	exit $$status

# BAD INPUTS
# The mapper must fail when the layout holds too few spares: a copy of release
# 1.2's DEF without any spare flop cannot take the new register.
metal-map-bad: $(METAL_MAP)
	@mkdir -p $(METAL_DIR)/bad
	python3 scripts/drop_cells.py $(METAL_START).def $(METAL_DIR)/bad/no_flops.def --pattern 'spare_c*_flop_*'
	if $(METAL_MAP_TOOL) --cones $(METAL_CHANGES) --def $(METAL_DIR)/bad/no_flops.def \
		--map $(METAL_DIR)/bad/map.txt --summary $(METAL_DIR)/bad/map_summary.txt > $(METAL_DIR)/bad/map.log 2>&1; then \
		echo "the spare map passed a layout without spare flops" >&2; exit 1; fi
	grep '^FAIL spare map: too few spares in the layout: flop 1 needed, 0 placed' $(METAL_DIR)/bad/map.log
	@echo "the spare map fails on a layout without spare flops, as it must"

# A second run of the stage, in a folder of its own, must give the same DEF.
METAL_REPEAT_DIR := $(METAL_DIR)/layout_repeat

metal-layout-repeat: $(METAL_MAP)
	rm -rf $(METAL_REPEAT_DIR)
	$(SELF_MAKE) $(METAL_REPEAT_DIR)/final.def LAYOUT_DIR=$(METAL_REPEAT_DIR) METAL_LAYOUT_DIR=$(METAL_REPEAT_DIR) \
		ROUTED_STAGE=$(METAL_ROUTED_STAGE) DESIGN_JSON=$(METAL_DESIGN) SYNTH_DIR=$(METAL_SYNTH_DIR)
	cmp $(METAL_LAYOUT_DIR)/$(METAL_ROUTED_STAGE).def $(METAL_REPEAT_DIR)/$(METAL_ROUTED_STAGE).def
	cmp $(METAL_LAYOUT_DIR)/final.def $(METAL_REPEAT_DIR)/final.def
	@echo "a second run of the metal-only stage gives the same DEF, byte for byte"

# The chain count must fail on release 1.3's netlist with the used spare flop left
# off its chain, its successor taking the flop before it.
.PHONY: metal-chains-bad

metal-chains-bad: $(METAL_GATES)/$(TOP)_final.v
	@mkdir -p $(METAL_DIR)/bad
	python3 scripts/netlist_fault.py $(METAL_GATES)/$(TOP)_final.v $(METAL_DIR)/bad/unstitched.v \
		--order $(METAL_GATES)/chain_order.txt --chain 0 --instance $$(cut -d' ' -f1 $(METAL_REPORT_DIR)/metal_scan.txt | head -1) \
		--fault skip
	if python3 scripts/scan_chains.py $(METAL_DIR)/bad/unstitched.v --top $(TOP) --out $(METAL_DIR)/bad/chains.txt \
		--off-chain $(SPARE_PREFIX) > $(METAL_DIR)/bad/chains.log 2>&1; then \
		echo "chain count passed a spare flop in use on no chain" >&2; exit 1; fi
	grep 'FAIL 1 spare flops in use on no chain' $(METAL_DIR)/bad/chains.log
	@echo "chain count fails on a used spare flop left off the chains, as it must"

# Timing of the paths through the spares that the fix uses, in each mode, setup at
# ss and hold at ff, with the sign-off run's parasitics.
METAL_PATH_REPORTS := $(foreach run,func_ss_100C_1v60 func_ff_n40C_1v95 shift_ss_100C_1v60 shift_ff_n40C_1v95,\
	$(METAL_CHECKS)/metal_paths_$(run).rpt)
METAL_FIX_CELLS := $(METAL_CHECKS)/fix_cells.txt
METAL_MODE_SDC_func := $(METAL_SIGNOFF_SDC)
METAL_MODE_SDC_shift := $(SDC_SHIFT)

.PHONY: metal_path_reports
metal_path_reports: $(METAL_PATH_REPORTS)

$(METAL_FIX_CELLS): $(METAL_MAP)
	@mkdir -p $(@D)
	awk '$$1 == "spare" { print $$3 }' $< | sort -u > $@
	@test -s $@ || { echo "the map uses no spare" >&2; exit 1; }

$(METAL_CHECKS)/metal_paths_%.rpt: scripts/report_metal_paths.tcl $(METAL_FIX_CELLS) FORCE | $(MACRO_VIEWS)
	@mkdir -p $(METAL_CHECKS)/logs
	@mode=$(word 1,$(subst _, ,$*)); corner=$(patsubst func_%,%,$(patsubst shift_%,%,$*)); \
	sdc='$(METAL_MODE_SDC_func)'; test $$mode = shift && sdc='$(METAL_MODE_SDC_shift)'; \
	MACRO_TCL=$(MACRO_TCL) LOAD_DB=$(METAL_LAYOUT_DIR)/final.odb SPEF_FILE=$(METAL_SIGNOFF_OUT)/parasitics/$$corner.spef \
		SDC_FILE="$$sdc" CORNER=$$corner MODE=$$mode CELLS_FILE=$(METAL_FIX_CELLS) REPORT_FILE=$@ \
		$(PNR) scripts/report_metal_paths.tcl > $(METAL_CHECKS)/logs/metal_paths_$*.log 2>&1 \
		|| { tail -20 $(METAL_CHECKS)/logs/metal_paths_$*.log; exit 1; }
	@grep '^fix, ' $(METAL_CHECKS)/logs/metal_paths_$*.log

# The floorplan check must fail on release 1.3's DEF with the used spare flop taken
# back off chain 0: its successor's scan input moved to the flop before it.
.PHONY: metal-floorplan-bad

metal-floorplan-bad: $(MACRO_VIEWS)
	@mkdir -p $(METAL_DIR)/bad
	flop=$$(cut -d' ' -f1 $(METAL_REPORT_DIR)/metal_scan.txt | head -1); \
	before=$$(cut -d' ' -f2 $(METAL_REPORT_DIR)/metal_scan.txt | head -1); \
	after=$$(cut -d' ' -f3 $(METAL_REPORT_DIR)/metal_scan.txt | head -1); \
	net=$$(grep -m1 -F "( $$before Q )" $(METAL_LAYOUT_DIR)/final.def | awk '{print $$2}'); \
	test -n "$$net" || { echo "no net on the Q of $$before" >&2; exit 1; }; \
	python3 scripts/def_reconnect.py $(METAL_LAYOUT_DIR)/final.def $(METAL_DIR)/bad/unstitched.def \
		--instance "$$after" --pin SCD --to "$$net"
	if MACRO_TCL=$(MACRO_TCL) DEF_FILE=$(METAL_DIR)/bad/unstitched.def FLOORPLAN_STAGE=final SPARE_PREFIX=$(SPARE_PREFIX) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(METAL_DIR)/bad/floorplan.log 2>&1; then \
		echo "floorplan check passed a used spare flop off the chains" >&2; exit 1; fi
	grep 'FAIL scan:chains: .*scan flops on no chain' $(METAL_DIR)/bad/floorplan.log
	@echo "floorplan check fails on a used spare flop off the chains, as it must"
