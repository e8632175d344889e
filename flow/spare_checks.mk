# RELEASE 1.2 CHECKS
# Release 1.2 is signed off with release 1.0 and 1.1 rebuilt beside it, and their
# synthesized netlists and final DEFs must stay byte for byte those of their release runs.
RELEASE_1_1_HASHES := eco/release_1_1.sha256
SPARE_GATES := $(SPARE_DIR)/gate_checks
SPARE_PREFIX := spare_

.PHONY: check_release_1_1 check_release_1_1_bad spare-equiv spare-own-checks

check_release_1_1:
	grep -v '^#' $(RELEASE_1_1_HASHES) | sha256sum --strict -c -

# A copy of the patched netlist with one more blank line must fail the comparison.
check_release_1_1_bad:
	@mkdir -p $(SPARE_DIR)/bad/build/eco/synth $(SPARE_DIR)/bad/build/eco/layout
	{ cat $(ECO_SYNTH_DIR)/$(TOP).v; echo; } > $(SPARE_DIR)/bad/build/eco/synth/$(TOP).v
	cp $(ECO_LAYOUT)/final.def $(SPARE_DIR)/bad/build/eco/layout/final.def
	if (cd $(SPARE_DIR)/bad && grep -v '^#' $(CURDIR)/$(RELEASE_1_1_HASHES) | sha256sum --strict -c -) \
		> $(SPARE_DIR)/bad/hashes.log 2>&1; then echo "hash check passed a changed netlist" >&2; exit 1; fi
	grep -q 'build/eco/synth/$(TOP).v: FAILED' $(SPARE_DIR)/bad/hashes.log
	@echo "release 1.1 hash check fails on a changed netlist, as it must"

# The final netlist of release 1.2, written from its database.
$(SPARE_GATES)/$(TOP)_final.v: FORCE
	$(SELF_MAKE) final-netlist LAYOUT_DIR=$(SPARE_LAYOUT_DIR) GATE_DIR=$(SPARE_GATES) SCAN_OFF_CHAIN=$(SPARE_PREFIX)

# Release 1.2's final netlist against the patched RTL, registers paired, scan held off.
spare-equiv: $(SPARE_GATES)/$(TOP)_final.v
	$(SELF_MAKE) equiv DESIGN_JSON=$(ECO_DESIGN) EQ_NETLIST=$(SPARE_GATES)/$(TOP)_final.v \
		EQ_STAGES=$(ECO_SYNTH_DIR)/stages EQ_SCAN=1 EQ_DIR=$(SPARE_DIR)/equiv

# The own checks of release 1.2's layout, with its sign-off run's parasitics.
spare-own-checks:
	status=0; \
	$(SELF_MAKE) check_floorplan_final LAYOUT_DIR=$(SPARE_LAYOUT_DIR) FLOORPLAN_SPARES=$(SPARE_PREFIX) || status=1; \
	$(SELF_MAKE) check_layout LAYOUT_DIR=$(SPARE_LAYOUT_DIR) CHECK_SPEF_DIR=$(SPARE_SIGNOFF_OUT)/parasitics || status=1; \
	$(SELF_MAKE) scan-sim LAYOUT_DIR=$(SPARE_LAYOUT_DIR) GATE_DIR=$(SPARE_GATES) SCAN_OFF_CHAIN=$(SPARE_PREFIX) || status=1; \
	$(SELF_MAKE) reset-sim LAYOUT_DIR=$(SPARE_LAYOUT_DIR) GATE_DIR=$(SPARE_GATES) SCAN_OFF_CHAIN=$(SPARE_PREFIX) || status=1; \
	$(SELF_MAKE) spare-report || status=1; \
	$(SELF_MAKE) spare-map || status=1; \
	$(SELF_MAKE) spare-equiv || status=1; \
	exit $$status

# BAD INPUTS
# The chain count and the floorplan check must fail on release 1.2 when they are
# not told the spares' prefix, and the chain count must fail on release 1.1's
# netlist when told of spares that are not there.
.PHONY: spare-chains-bad spare-layout-bad

spare-chains-bad: $(SPARE_GATES)/$(TOP)_final.v
	@mkdir -p $(SPARE_DIR)/bad
	if python3 scripts/scan_chains.py $(SPARE_GATES)/$(TOP)_final.v --top $(TOP) --out $(SPARE_DIR)/bad/chains.txt \
		> $(SPARE_DIR)/bad/chains.log 2>&1; then echo "chain count passed spare flops on no chain" >&2; exit 1; fi
	grep 'FAIL 208 scan flops on no chain' $(SPARE_DIR)/bad/chains.log
	if $(SELF_MAKE) check_floorplan_final LAYOUT_DIR=$(SPARE_LAYOUT_DIR) > $(SPARE_DIR)/bad/floorplan.log 2>&1; then \
		echo "floorplan check passed spare flops on no chain" >&2; exit 1; fi
	grep 'FAIL scan:chains: .*208 scan flops on no chain' $(SPARE_DIR)/bad/floorplan.log
	$(SELF_MAKE) final-netlist LAYOUT_DIR=$(ECO_LAYOUT) GATE_DIR=$(ECO_GATES)
	if python3 scripts/scan_chains.py $(ECO_GATES)/$(TOP)_final.v --top $(TOP) --out $(SPARE_DIR)/bad/chains_1_1.txt \
		--off-chain $(SPARE_PREFIX) > $(SPARE_DIR)/bad/chains_1_1.log 2>&1; then \
		echo "chain count passed a netlist without the spare flops it was told of" >&2; exit 1; fi
	grep 'FAIL no spare flops named $(SPARE_PREFIX)\*' $(SPARE_DIR)/bad/chains_1_1.log
	@echo "chain count and floorplan check fail on all three bad inputs, as they must"

# The placement stage must stop on a kind whose cell the kit lacks.
spare-layout-bad:
	@mkdir -p $(SPARE_DIR)/bad
	sed 's/sky130_fd_sc_hd__nand2_2/sky130_fd_sc_hd__nand2_9/' $(SPARE_CELLS) > $(SPARE_DIR)/bad/spare_cells.txt
	if $(SELF_MAKE) $(SPARE_DIR)/bad/layout/7_1_spare_place.odb SPARE_LAYOUT_DIR=$(SPARE_DIR)/bad/layout \
		SPARE_CELLS=$(SPARE_DIR)/bad/spare_cells.txt > $(SPARE_DIR)/bad/layout.log 2>&1; then \
		echo "the spare stage passed a kind without a cell" >&2; exit 1; fi
	grep -q 'no cell sky130_fd_sc_hd__nand2_9 for spare kind nand2' $(SPARE_DIR)/bad/layout/logs/spare_place.log
	@echo "the spare stage stops on a kind without a cell, as it must"
