# SPARE CELLS
# Release 1.2 is release 1.1's routed database with clusters of spare cells
# added for later metal-only fixes. No cell of release 1.1 moves or changes.
# The stages start from release 1.1's final database, which is hashed but
# never a prerequisite, so that its own rules never run from here.
SPARE_DIR := build/spare
SPARE_START_DB := $(ECO_LAYOUT)/final.odb
SPARE_LAYOUT_DIR ?= $(SPARE_DIR)/layout
SPARE_REPORT_DIR := $(SPARE_LAYOUT_DIR)/reports
SPARE_LOG_DIR := $(SPARE_LAYOUT_DIR)/logs
SPARE_STAMP_DIR := $(SPARE_LAYOUT_DIR)/stamps
SPARE_CELLS ?= flow/spare_cells.txt
SPARE_ROUTED_STAGE := 7_2_spare_route
SPARE_LAYOUT_VARS := LAYOUT_DIR=$(SPARE_LAYOUT_DIR) ROUTED_STAGE=$(SPARE_ROUTED_STAGE) \
	DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR)
SPARE_COMMON := flow/settings.tcl flow/setup.tcl flow/eco_procs.tcl $(ECO_FLOW_SDC) $(MACRO_VIEWS)

.PHONY: spare-layout

# $(1) stage script, $(2) database it starts from
define spare_stage
	@test -n '$(PNR)' || { echo 'tools/tools.mk sets no PNR command' >&2; exit 1; }
	@mkdir -p $(SPARE_LOG_DIR) $(SPARE_REPORT_DIR)
	@echo "spare layout: $(1)"
	@NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v SDC_FILE=$(ECO_FLOW_SDC) MACRO_TCL=$(MACRO_TCL) \
		RESULTS_DIR=$(SPARE_LAYOUT_DIR) REPORTS_DIR=$(SPARE_REPORT_DIR) SPARE_CELLS=$(SPARE_CELLS) \
		LOAD_DB=$(2) $(PNR) flow/$(1).tcl > $(SPARE_LOG_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(SPARE_LOG_DIR)/$(1).log; exit 1; }
endef

spare-layout: eco-src
	$(SELF_MAKE) gds route_picture $(SPARE_DIR)/synth/$(TOP).v $(SPARE_LAYOUT_VARS)
	@grep -E '^(spare|regular|with the|keep-outs|tie nets|router)' $(SPARE_LOG_DIR)/spare_place.log \
		$(SPARE_LOG_DIR)/spare_route.log

# PLACEMENT
SPARE_PLACE_INPUTS := $(SPARE_COMMON) $(SPARE_CELLS) flow/spare_procs.tcl flow/spare_place.tcl

$(SPARE_STAMP_DIR)/spare_place: $(SPARE_PLACE_INPUTS) FORCE
	@test -f $(SPARE_START_DB) || { echo "no release database $(SPARE_START_DB)" >&2; exit 1; }
	$(call stamp,$(SPARE_PLACE_INPUTS) $(SPARE_START_DB))

$(SPARE_LAYOUT_DIR)/7_1_spare_place.odb $(SPARE_LAYOUT_DIR)/spare_start.txt &: $(SPARE_STAMP_DIR)/spare_place
	$(call spare_stage,spare_place,$(SPARE_START_DB))

# TIE NETS AND ROUTING
SPARE_ROUTE_INPUTS := $(SPARE_COMMON) $(SPARE_LAYOUT_DIR)/7_1_spare_place.odb $(SPARE_LAYOUT_DIR)/spare_start.txt \
	flow/spare_route.tcl

$(SPARE_STAMP_DIR)/spare_route: $(SPARE_ROUTE_INPUTS) FORCE
	$(call stamp,$(SPARE_ROUTE_INPUTS))

$(SPARE_LAYOUT_DIR)/$(SPARE_ROUTED_STAGE).odb $(SPARE_LAYOUT_DIR)/$(SPARE_ROUTED_STAGE).def &: \
		$(SPARE_STAMP_DIR)/spare_route
	$(call spare_stage,spare_route,$(SPARE_LAYOUT_DIR)/7_1_spare_place.odb)

# NETLIST
# Release 1.1's synthesized netlist with the spare and tie cells of the
# finished layout added, for the size and equivalence checks of sign-off.
SPARE_NETLIST_INPUTS := $(ECO_SYNTH_DIR)/$(TOP).v $(SPARE_LAYOUT_DIR)/final.def scripts/spare_netlist.py

$(SPARE_STAMP_DIR)/spare_netlist: $(SPARE_NETLIST_INPUTS) FORCE
	$(call stamp,$(SPARE_NETLIST_INPUTS))

$(SPARE_DIR)/synth/$(TOP).v: $(SPARE_STAMP_DIR)/spare_netlist
	@mkdir -p $(@D)
	python3 scripts/spare_netlist.py --top $(TOP) --netlist $(ECO_SYNTH_DIR)/$(TOP).v \
		--def $(SPARE_LAYOUT_DIR)/final.def --out $@
