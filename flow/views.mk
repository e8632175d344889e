# HAND-OFF VIEWS
# Written from the final database, which is hashed into the stamps but is no
# prerequisite, so that its own rule never starts the layout again.
VIEWS_DIR := $(LAYOUT_DIR)/views
VIEWS_STAMPS := $(VIEWS_DIR)/stamps
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_COMMON := flow/views.tcl flow/settings.tcl $(MACRO_VIEWS)
MODEL_SDC := $(VIEWS_DIR)/$(TOP)_model.sdc
MET5_SPACING := 1.6
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v _func.sdc _shift.sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef $(VIEWS_DIR)/$(TOP)_$(corner).lib)

# $(1) log name, $(2) further settings
define run_views
	@test -n '$(PNR)' || { echo 'tools/tools.mk sets no PNR command' >&2; exit 1; }
	@test -s $(FINAL_DB) || { echo "no $(FINAL_DB): the layout must be finished first" >&2; exit 1; }
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $(1)"
	@MACRO_TCL=$(MACRO_TCL) LOAD_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) $(2) $(PNR) flow/views.tcl \
		> $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -20 $(VIEWS_LOGS)/$(1).log; exit 1; }
endef

.PHONY: views

views: $(VIEW_FILES) scripts/check_views.py
	python3 scripts/check_views.py $(VIEW_FILES) --top $(TOP) --lef $(VIEWS_DIR)/$(TOP).lef \
		--netlist $(VIEWS_DIR)/$(TOP).v

# CONSTRAINTS
# The hand-off copies hold the common constraints in place of their source line.
# The timing models are written without the input driving cell, which the model
# would otherwise add to every arc.
$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc $(SDC_COMMON)
	@mkdir -p $(@D)
	sed -e '/^source \[file join/{r $(SDC_COMMON)' -e 'd}' $< > $@

$(MODEL_SDC): $(VIEWS_DIR)/$(TOP)_func.sdc
	sed -e '/^set_driving_cell /d' $< > $@
	! grep -q 'set_driving_cell' $@

# ABSTRACT AND NETLIST
ABSTRACT_INPUTS := $(VIEWS_COMMON) scripts/abstract_met5.py

$(VIEWS_STAMPS)/abstract: $(ABSTRACT_INPUTS) FORCE
	$(call stamp,$(ABSTRACT_INPUTS) $(FINAL_DB))

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v &: $(VIEWS_STAMPS)/abstract
	$(call run_views,abstract)
	python3 scripts/abstract_met5.py $(VIEWS_DIR)/$(TOP).lef --spacing $(MET5_SPACING)

# PARASITICS AND TIMING MODELS
# One session for each corner, with no other library loaded.
.SECONDARY: $(addprefix $(VIEWS_STAMPS)/timing_,$(VIEW_CORNERS))

TIMING_INPUTS = $(VIEWS_COMMON) $(MODEL_SDC) $(CELL_DIR)/lib/sky130_fd_sc_hd__$(1).lib

$(VIEWS_STAMPS)/timing_%: $(VIEWS_COMMON) $(MODEL_SDC) FORCE
	$(call stamp,$(call TIMING_INPUTS,$*) $(FINAL_DB))

$(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_STAMPS)/timing_%
	$(call run_views,$*,CORNER=$* VIEWS_SDC=$(MODEL_SDC))
	@grep -E '^worst slack' $(VIEWS_LOGS)/$*.log
