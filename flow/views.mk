# RELEASE
# The views and the hand-off reports serve release 5.2's layout and its sign-off run.
# Those of earlier releases are made in a release's own rebuilt tree.
RELEASE_LAYOUT := $(LAYOUT_DIR)
RELEASE_SIGNOFF := $(SIGNOFF_OUT)

# HAND-OFF VIEWS
# Written from the final database, DEF and GDS, which are hashed into the stamps but
# are no prerequisites, so that their own rules never start the layout again. Each
# input can be pointed elsewhere, such as an earlier layout.
VIEWS_DB ?= $(RELEASE_LAYOUT)/final.odb
VIEWS_DEF ?= $(RELEASE_LAYOUT)/final.def
VIEWS_GDS ?= $(RELEASE_LAYOUT)/final.gds
VIEWS_DIR ?= $(RELEASE_LAYOUT)/views
VIEWS_STAMPS := $(VIEWS_DIR)/stamps
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_COMMON := flow/views.tcl flow/settings.tcl $(MACRO_VIEWS)
MODEL_SDC := $(VIEWS_DIR)/$(TOP)_model.sdc
SHIFT_MODEL_SDC := $(VIEWS_DIR)/$(TOP)_shift_model.sdc
SHIFT_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner)_shift.lib)
MET5_SPACING := 1.6
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v _func.sdc _shift.sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef $(VIEWS_DIR)/$(TOP)_$(corner).lib) \
	$(SHIFT_MODELS)

# $(1) log name, $(2) further settings
define run_views
	@test -n '$(PNR)' || { echo 'tools/tools.mk sets no PNR command' >&2; exit 1; }
	@test -s $(VIEWS_DB) || { echo "no $(VIEWS_DB): the layout must be finished first" >&2; exit 1; }
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $(1)"
	@MACRO_TCL=$(MACRO_TCL) LOAD_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) $(2) $(PNR) flow/views.tcl \
		> $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -20 $(VIEWS_LOGS)/$(1).log; exit 1; }
endef

.PHONY: views views_bad

# CHECKS
# The abstract is held to the DEF and the GDS, and the timing models to the netlist
# and the constraints of their mode. The fast model's clock-to-output must stay under
# 0.7 of the slow one's: the kit's cells are 2.5 to 3 times faster at ff_n40C_1v95,
# and a model timed with the slow library as well comes out near 1.
MODEL_RATIO := 0.7
CHECK_ABSTRACT = $(KLAYOUT_PYTHON) scripts/check_abstract.py --top $(TOP) --def $(VIEWS_DEF) \
	--gds $(VIEWS_DIR)/$(TOP).gds
CHECK_MODELS = python3 scripts/check_models.py --top $(TOP) --netlist $(VIEWS_DIR)/$(TOP).v --sdc $(MODEL_SDC) \
	--ratio $(MODEL_RATIO) --show ev_valid
MODEL_CORNERS = $(foreach corner,$(VIEW_CORNERS),--corner $(corner)=$(VIEWS_DIR)/$(TOP)_$(corner).lib)
CHECK_SHIFT_MODELS = python3 scripts/check_models.py --top $(TOP) --netlist $(VIEWS_DIR)/$(TOP).v \
	--sdc $(SHIFT_MODEL_SDC) --mode shift --ratio $(MODEL_RATIO) --show 'scan_out[1]'
SHIFT_CORNERS = $(foreach corner,$(VIEW_CORNERS),--corner $(corner)=$(VIEWS_DIR)/$(TOP)_$(corner)_shift.lib)

views: $(VIEW_FILES) scripts/check_views.py scripts/check_abstract.py scripts/check_models.py
	python3 scripts/check_views.py $(VIEW_FILES) --top $(TOP) --lef $(VIEWS_DIR)/$(TOP).lef \
		--netlist $(VIEWS_DIR)/$(TOP).v
	$(CHECK_ABSTRACT) --lef $(VIEWS_DIR)/$(TOP).lef
	$(CHECK_MODELS) $(MODEL_CORNERS)
	$(CHECK_SHIFT_MODELS) $(SHIFT_CORNERS)

# BAD INPUTS
# Each check must fail on a copy with one fault: a pin of the abstract moved 10 um
# along its edge, an input's hold arc taken out of the slow model, the slow model
# handed in as the fast one, a timing session with the slow library loaded ahead
# of the fast corner's, a scan input's hold arc taken out of the slow shift model,
# and the slow functional model handed in as the shift one.
VIEWS_BAD := $(VIEWS_DIR)/bad
BAD_PIN := ev_valid
BAD_INPUT := adc_data[20]
BAD_SCAN_INPUT := scan_in[5]
BAD_CORNERS = --corner ss_100C_1v60=$(VIEWS_DIR)/$(TOP)_ss_100C_1v60.lib \
	--corner ff_n40C_1v95=$(VIEWS_DIR)/$(TOP)_ss_100C_1v60.lib

views_bad: $(VIEW_FILES) scripts/view_fault.py scripts/check_abstract.py scripts/check_models.py
	@mkdir -p $(VIEWS_BAD)
	python3 scripts/view_fault.py move-pin $(VIEWS_DIR)/$(TOP).lef $(VIEWS_BAD)/pin_moved.lef \
		--pin '$(BAD_PIN)' --shift 10
	if $(CHECK_ABSTRACT) --lef $(VIEWS_BAD)/pin_moved.lef > $(VIEWS_BAD)/pin_moved.log 2>&1; then \
		echo "abstract check passed a moved pin" >&2; exit 1; fi
	grep '^FAIL' $(VIEWS_BAD)/pin_moved.log
	grep -q '^FAIL pin $(BAD_PIN): abstract .* against DEF' $(VIEWS_BAD)/pin_moved.log
	python3 scripts/view_fault.py drop-arc $(VIEWS_DIR)/$(TOP)_ss_100C_1v60.lib $(VIEWS_BAD)/no_hold.lib \
		--pin '$(BAD_INPUT)' --type hold_rising
	if $(CHECK_MODELS) --corner ss_100C_1v60=$(VIEWS_BAD)/no_hold.lib > $(VIEWS_BAD)/no_hold.log 2>&1; then \
		echo "model check passed an input without a hold arc" >&2; exit 1; fi
	grep '^FAIL' $(VIEWS_BAD)/no_hold.log
	grep -qF 'FAIL ss_100C_1v60: input $(BAD_INPUT) has no hold arc' $(VIEWS_BAD)/no_hold.log
	if $(CHECK_MODELS) $(BAD_CORNERS) > $(VIEWS_BAD)/slow_as_fast.log 2>&1; then \
		echo "model check passed the slow model as the fast one" >&2; exit 1; fi
	grep '^FAIL' $(VIEWS_BAD)/slow_as_fast.log
	grep -q '^FAIL corners: .* above $(MODEL_RATIO)' $(VIEWS_BAD)/slow_as_fast.log
	printf 'read_liberty %s\nsource flow/views.tcl\n' $(CELL_LIB_SLOW) > $(VIEWS_BAD)/two_corners.tcl
	if MACRO_TCL=$(MACRO_TCL) LOAD_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_BAD) CORNER=ff_n40C_1v95 VIEWS_SDC=$(MODEL_SDC) \
		$(PNR) $(VIEWS_BAD)/two_corners.tcl > $(VIEWS_BAD)/two_corners.log 2>&1; then \
		echo "timing session went on with two corners loaded" >&2; exit 1; fi
	grep 'corner ff_n40C_1v95: libraries' $(VIEWS_BAD)/two_corners.log
	python3 scripts/view_fault.py drop-arc $(VIEWS_DIR)/$(TOP)_ss_100C_1v60_shift.lib \
		$(VIEWS_BAD)/shift_no_hold.lib --pin '$(BAD_SCAN_INPUT)' --type hold_rising
	if $(CHECK_SHIFT_MODELS) --corner ss_100C_1v60=$(VIEWS_BAD)/shift_no_hold.lib \
		> $(VIEWS_BAD)/shift_no_hold.log 2>&1; then \
		echo "shift model check passed a scan input without a hold arc" >&2; exit 1; fi
	grep '^FAIL' $(VIEWS_BAD)/shift_no_hold.log
	grep -qF 'FAIL ss_100C_1v60: input $(BAD_SCAN_INPUT) has no hold arc' $(VIEWS_BAD)/shift_no_hold.log
	if $(CHECK_SHIFT_MODELS) --corner ss_100C_1v60=$(VIEWS_DIR)/$(TOP)_ss_100C_1v60.lib \
		> $(VIEWS_BAD)/func_as_shift.log 2>&1; then \
		echo "shift model check passed the functional model" >&2; exit 1; fi
	grep '^FAIL' $(VIEWS_BAD)/func_as_shift.log
	grep -qF 'FAIL ss_100C_1v60: library $(TOP)_ss_100C_1v60, expected $(TOP)_ss_100C_1v60_shift' \
		$(VIEWS_BAD)/func_as_shift.log
	@echo "view checks fail on all six bad inputs, as they must"

# CONSTRAINTS
# The hand-off copies hold the common constraints in place of their source line.
# The timing models are written without the input driving cell, which the model
# would otherwise add to every arc.
$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc $(SDC_COMMON)
	@mkdir -p $(@D)
	sed -e '/^source \[file join/{r $(SDC_COMMON)' -e 'd}' $< > $@

$(MODEL_SDC): $(VIEWS_DIR)/$(TOP)_func.sdc
$(SHIFT_MODEL_SDC): $(VIEWS_DIR)/$(TOP)_shift.sdc
$(MODEL_SDC) $(SHIFT_MODEL_SDC):
	sed -e '/^set_driving_cell /d' $< > $@
	! grep -q 'set_driving_cell' $@

# LAYOUT
$(VIEWS_STAMPS)/gds: FORCE
	@test -s $(VIEWS_GDS) || { echo "no $(VIEWS_GDS): make gds first" >&2; exit 1; }
	$(call stamp,$(VIEWS_GDS))

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_STAMPS)/gds
	cp $(VIEWS_GDS) $@

# ABSTRACT AND NETLIST
ABSTRACT_INPUTS := $(VIEWS_COMMON) scripts/abstract_met5.py

$(VIEWS_STAMPS)/abstract: $(ABSTRACT_INPUTS) FORCE
	$(call stamp,$(ABSTRACT_INPUTS) $(VIEWS_DB))

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v &: $(VIEWS_STAMPS)/abstract
	$(call run_views,abstract)
	python3 scripts/abstract_met5.py $(VIEWS_DIR)/$(TOP).lef --spacing $(MET5_SPACING)

# PARASITICS AND TIMING MODELS
# One session for each corner, with no other library loaded. VIEWS_SPEF_DIR names
# sign-off's parasitics (CORNER.spef), which the models are then timed on and the
# hand-off carries. Without it each session extracts its own.
VIEWS_SPEF_DIR ?=
.SECONDARY: $(addprefix $(VIEWS_STAMPS)/timing_,$(VIEW_CORNERS))

TIMING_INPUTS = $(VIEWS_COMMON) $(MODEL_SDC) $(CELL_DIR)/lib/sky130_fd_sc_hd__$(1).lib \
	$(if $(VIEWS_SPEF_DIR),$(VIEWS_SPEF_DIR)/$(1).spef)

$(VIEWS_STAMPS)/timing_%: $(VIEWS_COMMON) $(MODEL_SDC) FORCE
	$(call stamp,$(call TIMING_INPUTS,$*) $(VIEWS_DB))

$(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_STAMPS)/timing_%
	$(call run_views,$*,CORNER=$* VIEWS_SDC=$(MODEL_SDC) \
		SPEF_IN=$(if $(VIEWS_SPEF_DIR),$(VIEWS_SPEF_DIR)/$*.spef))
	@grep -E '^(libraries|worst slack)' $(VIEWS_LOGS)/$*.log

# SHIFT MODELS
# Each corner's shift session reads the parasitics that its functional session
# wrote, so that both models rest on one extraction.
SHIFT_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_STAMPS)/timing_$(corner)_shift)
SHIFT_INPUTS = $(VIEWS_COMMON) $(SHIFT_MODEL_SDC) $(CELL_DIR)/lib/sky130_fd_sc_hd__$(1).lib \
	$(VIEWS_DIR)/$(TOP)_$(1).spef

$(SHIFT_STAMPS): $(VIEWS_STAMPS)/timing_%_shift: $(VIEWS_COMMON) $(SHIFT_MODEL_SDC) $(VIEWS_DIR)/$(TOP)_%.spef FORCE
	$(call stamp,$(call SHIFT_INPUTS,$*) $(VIEWS_DB))

$(SHIFT_MODELS): $(VIEWS_DIR)/$(TOP)_%_shift.lib: $(VIEWS_STAMPS)/timing_%_shift
	$(call run_views,$*_shift,CORNER=$* MODE=shift VIEWS_SDC=$(SHIFT_MODEL_SDC))
	@grep -E '^(libraries|worst slack)' $(VIEWS_LOGS)/$*_shift.log
