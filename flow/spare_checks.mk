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
