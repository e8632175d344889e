# FUNCTIONAL ECO
# Release 1.1 is release 1.0's routed database with the bridge fix patched in. The
# RTL and testbench of release 1.0 stay as they are; the patches in eco/ are applied
# to copies under build/eco/src, which eco/ppu_eco.json describes.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := eco/ppu_eco.json
# Release 1.1's patches, in order. Later releases patch further in copies of their own.
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SYNTH_DIR := $(ECO_DIR)/synth

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/applied

# The copies are refreshed by content, so that an unchanged file keeps its date.
$(ECO_SRC)/applied: $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_DIR)/patched
	mkdir -p $(ECO_DIR)/patched $(ECO_SRC)
	cp -r rtl tb $(ECO_DIR)/patched/
	for patch in $(ECO_PATCHES); do \
		test -s $$patch || continue; \
		patch -d $(ECO_DIR)/patched -p1 --quiet --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	rsync -rc --delete $(ECO_DIR)/patched/ $(ECO_SRC)/
	touch $@

eco-synth: eco-src
	$(SELF_MAKE) synth DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR)

# CHANGED REGISTERS
# The list in eco/registers.txt is checked against a new comparison of the
# release 1.0 netlist with the patched synthesis. The release netlist is read
# only, and named outside the prerequisites so that its own rule never runs.
RELEASE_SYNTH_DIR := build/synth
ECO_WORK_DIR := $(ECO_DIR)/work
ECO_REGISTERS ?= eco/registers.txt
ECO_LIBS := $(CELL_LIB_SLOW) $(STORE_LIB)
ECO_CONE_TOOL = python3 scripts/eco_cones.py --top $(TOP) $(addprefix --lib ,$(ECO_LIBS)) \
	--new $(ECO_SYNTH_DIR)/$(TOP).v --new-registers $(ECO_SYNTH_DIR)/registers.tsv

.PHONY: eco-registers eco-layout eco-layout-bad

eco-registers: eco-synth
	@mkdir -p $(ECO_WORK_DIR)
	@test -f $(RELEASE_SYNTH_DIR)/$(TOP).v || { echo "no release netlist in $(RELEASE_SYNTH_DIR)" >&2; exit 1; }
	$(ECO_CONE_TOOL) --old $(RELEASE_SYNTH_DIR)/$(TOP).v --old-registers $(RELEASE_SYNTH_DIR)/registers.tsv \
		--list $(ECO_WORK_DIR)/registers.txt
	diff $(ECO_REGISTERS) $(ECO_WORK_DIR)/registers.txt

# LAYOUT
# The stages start from the signed-off database of release 1.0, which is
# hashed but never a prerequisite, for the same reason. Finish, GDS and the
# picture are the back end's own rules, run by a second make on the ECO's
# layout folder with the patched synthesis.
ECO_START_DB := build/$(TOP)/final.odb
ECO_LAYOUT_DIR ?= $(ECO_DIR)/layout
ECO_REPORT_DIR := $(ECO_LAYOUT_DIR)/reports
ECO_LOG_DIR := $(ECO_LAYOUT_DIR)/logs
ECO_STAMP_DIR := $(ECO_LAYOUT_DIR)/stamps
ECO_CONES := $(ECO_LAYOUT_DIR)/cones.txt
ECO_ROUTED_STAGE := 6_2_eco_repair
ECO_FLOW_SDC := $(ECO_SYNTH_DIR)/$(TOP)_flow.sdc
ECO_LAYOUT_VARS := LAYOUT_DIR=$(ECO_LAYOUT_DIR) ROUTED_STAGE=$(ECO_ROUTED_STAGE) \
	DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR)
ECO_COMMON := flow/settings.tcl flow/setup.tcl flow/scenes.tcl flow/eco_procs.tcl $(ECO_FLOW_SDC) \
	$(SDC_SHIFT) $(SDC_COMMON) $(MACRO_VIEWS)

# $(1) stage script, $(2) database it starts from, $(3) further settings
define eco_stage
	@test -n '$(PNR)' || { echo 'tools/tools.mk sets no PNR command' >&2; exit 1; }
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORT_DIR)
	@echo "eco layout: $(1)"
	@NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v SDC_FILE=$(ECO_FLOW_SDC) SHIFT_SDC_FILE=$(SDC_SHIFT) \
		MACRO_TCL=$(MACRO_TCL) RESULTS_DIR=$(ECO_LAYOUT_DIR) REPORTS_DIR=$(ECO_REPORT_DIR) \
		LOAD_DB=$(2) ECO_CONES=$(ECO_CONES) $(3) $(PNR) flow/$(1).tcl > $(ECO_LOG_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(ECO_LOG_DIR)/$(1).log; exit 1; }
endef

eco-layout: eco-src
	$(SELF_MAKE) gds route_picture $(ECO_REPORT_DIR)/eco_summary.txt $(ECO_LAYOUT_VARS)
	@cat $(ECO_REPORT_DIR)/eco_summary.txt

# CONES
ECO_CONE_INPUTS := $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_SYNTH_DIR)/registers.tsv $(ECO_REGISTERS) \
	scripts/eco_cones.py $(ECO_LIBS)

$(ECO_STAMP_DIR)/cones: $(ECO_CONE_INPUTS) FORCE
	$(call stamp,$(ECO_CONE_INPUTS))

$(ECO_CONES): $(ECO_STAMP_DIR)/cones
	@mkdir -p $(@D)
	$(ECO_CONE_TOOL) --registers $(ECO_REGISTERS) --cones $@

# EDIT AND FIRST ROUTE
ECO_EDIT_INPUTS := $(ECO_COMMON) $(ECO_CONES) flow/eco_edit.tcl

$(ECO_STAMP_DIR)/eco_edit: $(ECO_EDIT_INPUTS) FORCE
	@test -f $(ECO_START_DB) || { echo "no release database $(ECO_START_DB)" >&2; exit 1; }
	$(call stamp,$(ECO_EDIT_INPUTS) $(ECO_START_DB))

$(ECO_LAYOUT_DIR)/6_1_eco_edit.odb $(ECO_LAYOUT_DIR)/eco_start.txt $(ECO_LAYOUT_DIR)/eco_moved.txt &: \
		$(ECO_STAMP_DIR)/eco_edit
	$(call eco_stage,eco_edit,$(ECO_START_DB))

# REPAIR, ANTENNAS AND FINAL ROUTE
ECO_REPAIR_INPUTS := $(ECO_COMMON) $(ECO_LAYOUT_DIR)/6_1_eco_edit.odb $(ECO_LAYOUT_DIR)/eco_start.txt \
	$(ECO_LAYOUT_DIR)/eco_moved.txt flow/eco_repair.tcl

$(ECO_STAMP_DIR)/eco_repair: $(ECO_REPAIR_INPUTS) FORCE
	$(call stamp,$(ECO_REPAIR_INPUTS))

$(ECO_LAYOUT_DIR)/$(ECO_ROUTED_STAGE).odb $(ECO_LAYOUT_DIR)/$(ECO_ROUTED_STAGE).def &: \
		$(ECO_STAMP_DIR)/eco_repair
	$(call eco_stage,eco_repair,$(ECO_LAYOUT_DIR)/6_1_eco_edit.odb)

# SUMMARY
# The released and the finished layout are timed alike, with the functional
# mode's sign-off constraints, in which scan_en is held low. The released
# layout is also timed through the cells that the edit moves out of the halos.
ECO_SIGNOFF_SDC := $(ECO_SYNTH_DIR)/$(TOP).sdc
ECO_BEFORE_INPUTS := $(ECO_COMMON) $(ECO_SIGNOFF_SDC) $(ECO_LAYOUT_DIR)/eco_moved.txt flow/eco_before.tcl

$(ECO_STAMP_DIR)/eco_before: $(ECO_BEFORE_INPUTS) FORCE
	@test -f $(ECO_START_DB) || { echo "no release database $(ECO_START_DB)" >&2; exit 1; }
	$(call stamp,$(ECO_BEFORE_INPUTS) $(ECO_START_DB))

$(ECO_REPORT_DIR)/eco_timing_before.txt: $(ECO_STAMP_DIR)/eco_before
	$(call eco_stage,eco_before,$(ECO_START_DB),SDC_FILE=$(ECO_SIGNOFF_SDC))

ECO_SUMMARY_INPUTS := $(ECO_COMMON) $(ECO_SIGNOFF_SDC) $(ECO_LAYOUT_DIR)/final.odb \
	$(ECO_LAYOUT_DIR)/eco_start.txt $(ECO_LAYOUT_DIR)/eco_moved.txt $(ECO_REPORT_DIR)/eco_timing_before.txt \
	$(ECO_CONES) flow/eco_summary.tcl

$(ECO_STAMP_DIR)/eco_summary: $(ECO_SUMMARY_INPUTS) FORCE
	$(call stamp,$(ECO_SUMMARY_INPUTS))

$(ECO_REPORT_DIR)/eco_summary.txt: $(ECO_STAMP_DIR)/eco_summary
	$(call eco_stage,eco_summary,$(ECO_LAYOUT_DIR)/final.odb,SDC_FILE=$(ECO_SIGNOFF_SDC))
	@test -s $@

# BAD INPUTS
# The edit stage must stop on a changed register that the layout lacks and on
# a cone leaf without a counterpart in it, and the register check must fail on
# an incomplete list. Both lists are made from eco/registers.txt: the first
# calls the new flop u_apb.held changed, the second leaves it out, so that
# the cones of req and settle reach a register that is never built.
ECO_BAD_DIR := $(ECO_WORK_DIR)/bad

eco-layout-bad:
	@mkdir -p $(ECO_BAD_DIR)
	sed 's/^u_apb\.held new$$/u_apb.held/' eco/registers.txt > $(ECO_BAD_DIR)/not_new.txt
	grep -v '^u_apb\.held ' eco/registers.txt > $(ECO_BAD_DIR)/left_out.txt
	if $(SELF_MAKE) $(ECO_BAD_DIR)/not_new/6_1_eco_edit.odb ECO_LAYOUT_DIR=$(ECO_BAD_DIR)/not_new \
		ECO_REGISTERS=$(ECO_BAD_DIR)/not_new.txt > $(ECO_BAD_DIR)/not_new.log 2>&1; then \
		echo "the edit stage passed a changed register that the layout lacks" >&2; exit 1; fi
	grep -q 'changed registers not found in the layout: u_apb.held' $(ECO_BAD_DIR)/not_new/logs/eco_edit.log
	if $(SELF_MAKE) $(ECO_BAD_DIR)/left_out/6_1_eco_edit.odb ECO_LAYOUT_DIR=$(ECO_BAD_DIR)/left_out \
		ECO_REGISTERS=$(ECO_BAD_DIR)/left_out.txt > $(ECO_BAD_DIR)/left_out.log 2>&1; then \
		echo "the edit stage passed a cone leaf that the layout lacks" >&2; exit 1; fi
	grep -q 'cone leaf: no register u_apb.held' $(ECO_BAD_DIR)/left_out/logs/eco_edit.log
	if $(SELF_MAKE) eco-registers ECO_REGISTERS=$(ECO_BAD_DIR)/left_out.txt > $(ECO_BAD_DIR)/registers.log 2>&1; then \
		echo "the register check passed a list without u_apb.held" >&2; exit 1; fi
	grep -q '^> u_apb.held new' $(ECO_BAD_DIR)/registers.log
	@echo "the ECO stage and the register check fail on all three bad inputs, as they must"
