# CLOCK ACCOUNT
# The clock trees of one layout (LAYOUT_DIR), measured at three points: the tree
# stage with the placement's estimate, and the routed stages with parasitics
# extracted as sign-off extracts them (max rules at ss, min rules at ff). Each
# stage and corner is one run of scripts/clock_account.tcl, and the summary
# holds the structure of CLOCK_STRUCTURE_STAGE. Run with -j 2 at most.
CLOCK_ACCOUNT_DIR ?= build/clock_account/$(notdir $(LAYOUT_DIR))
CLOCK_ESTIMATE_STAGES ?= 3_cts
CLOCK_ROUTED_STAGES ?= 5_eco 5_skew final
CLOCK_STRUCTURE_STAGE ?= final
CLOCK_ACCOUNT_CORNERS := ss_100C_1v60 ff_n40C_1v95
CLOCK_RULES_DIR := $(PDK_ROOT)/$(PDK)/libs.tech/openlane
CLOCK_RULES_ss_100C_1v60 := $(CLOCK_RULES_DIR)/rules.openrcx.sky130A.max.calibre
CLOCK_RULES_ff_n40C_1v95 := $(CLOCK_RULES_DIR)/rules.openrcx.sky130A.min.calibre
CLOCK_RUN_DIR = $(CLOCK_ACCOUNT_DIR)/runs
CLOCK_SPEF_DIR = $(CLOCK_ACCOUNT_DIR)/spef
CLOCK_ACCOUNT_INPUTS := scripts/clock_account.tcl flow/settings.tcl $(SDC_FUNC) $(SDC_COMMON) $(MACRO_VIEWS)

CLOCK_STAGES = $(CLOCK_ESTIMATE_STAGES) $(CLOCK_ROUTED_STAGES)
CLOCK_RUNS = $(foreach stage,$(CLOCK_STAGES),$(foreach corner,$(CLOCK_ACCOUNT_CORNERS),$(CLOCK_RUN_DIR)/$(stage)_$(corner).tsv))

.PHONY: clock-account clock-power clock-activity

clock-account: $(CLOCK_ACCOUNT_DIR)/clock_account.rst

$(CLOCK_ACCOUNT_DIR)/clock_account.rst: $(CLOCK_RUNS) scripts/clock_account.py
	python3 scripts/clock_account.py --layout $(LAYOUT_DIR) --structure $(CLOCK_STRUCTURE_STAGE) \
		--target "make clock-account LAYOUT_DIR=$(LAYOUT_DIR)" $(CLOCK_RUNS) > $@
	@echo "clock account: $@"

# The databases are read, never made here: a rule on them would start the layout
# again wherever the stamps of LAYOUT_DIR name another folder. A stamp holds the
# database's size and date instead, and is rewritten only when they change.
$(CLOCK_ACCOUNT_DIR)/stamps/%: FORCE
	@test -f $(LAYOUT_DIR)/$*.odb || { echo "no $(LAYOUT_DIR)/$*.odb" >&2; exit 1; }
	@mkdir -p $(@D)
	@state="$$(stat -c '%n %s %Y' $(LAYOUT_DIR)/$*.odb)"; \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$state" ]; then echo "$$state" > $@; fi

# $(1) stage, $(2) corner, $(3) parasitics (estimate or extract)
define clock_run
$(CLOCK_RUN_DIR)/$(1)_$(2).tsv $(if $(filter extract,$(3)),$(CLOCK_SPEF_DIR)/$(1)_$(2).spef) &: \
		$(CLOCK_ACCOUNT_DIR)/stamps/$(1) $(CLOCK_ACCOUNT_INPUTS)
	@test -n '$$(PNR)' || { echo 'tools/tools.mk sets no PNR command' >&2; exit 1; }
	@mkdir -p $(CLOCK_RUN_DIR) $(CLOCK_SPEF_DIR)
	@echo "clock account: $(1) at $(2), $(3)"
	@MACRO_TCL=$(MACRO_TCL) SDC_FILE=$(SDC_FUNC) CORNER=$(2) STAGE=$(1) LOAD_DB=$(LAYOUT_DIR)/$(1).odb \
		PARASITICS=$(3) RC_RULES=$(CLOCK_RULES_$(2)) SPEF_OUT=$(CLOCK_SPEF_DIR)/$(1)_$(2).spef \
		OUT_FILE=$(CLOCK_RUN_DIR)/$(1)_$(2).tsv $$(PNR) scripts/clock_account.tcl \
		> $(CLOCK_RUN_DIR)/$(1)_$(2).log 2>&1 || { tail -20 $(CLOCK_RUN_DIR)/$(1)_$(2).log; exit 1; }
endef

$(foreach stage,$(CLOCK_ESTIMATE_STAGES),$(foreach corner,$(CLOCK_ACCOUNT_CORNERS),\
	$(eval $(call clock_run,$(stage),$(corner),estimate))))
$(foreach stage,$(CLOCK_ROUTED_STAGES),$(foreach corner,$(CLOCK_ACCOUNT_CORNERS),\
	$(eval $(call clock_run,$(stage),$(corner),extract))))

# CLOCK POWER
# The workload's power at ss on CLOCK_POWER_STAGE, read as make power-estimate
# reads it, with the stage's own extraction at ss. The netlist run that records
# the activity takes several minutes, so its SAIF is kept and made only when it
# is missing. The split of the clock's share is made in a second session on the
# same inputs.
CLOCK_POWER_STAGE ?= final
CLOCK_POWER_CORNER := ss_100C_1v60
CLOCK_POWER_DIR = $(CLOCK_ACCOUNT_DIR)/power
CLOCK_POWER_SPEF = $(CLOCK_SPEF_DIR)/$(CLOCK_POWER_STAGE)_$(CLOCK_POWER_CORNER).spef
CLOCK_POWER_ESTIMATE = ESTIMATE_STAGE=$(LAYOUT_DIR)/$(CLOCK_POWER_STAGE) ESTIMATE_NETLIST= \
	ESTIMATE_SPEF=$(CLOCK_POWER_SPEF) ESTIMATE_DIR=$(CLOCK_POWER_DIR)

clock-activity: $(CLOCK_POWER_DIR)/activity.saif

$(CLOCK_POWER_DIR)/activity.saif:
	@test -f $(LAYOUT_DIR)/$(CLOCK_POWER_STAGE).odb || { echo "no $(LAYOUT_DIR)/$(CLOCK_POWER_STAGE).odb" >&2; exit 1; }
	$(POWER_MAKE) power-activity $(CLOCK_POWER_ESTIMATE)

clock-power: $(CLOCK_ACCOUNT_DIR)/clock_power.rst

$(CLOCK_ACCOUNT_DIR)/clock_power.rst: $(CLOCK_POWER_DIR)/activity.saif $(CLOCK_POWER_SPEF) \
		scripts/clock_power.tcl scripts/clock_account.py flow/power_estimate.tcl
	$(POWER_MAKE) power-table $(CLOCK_POWER_ESTIMATE) > $(CLOCK_POWER_DIR)/table.log
	@mkdir -p $(CLOCK_POWER_DIR)/split
	MACRO_TCL=$(MACRO_TCL) STORE_LIBERTY=$(CLOCK_POWER_DIR)/store.lib DEF_FILE=$(LAYOUT_DIR)/$(CLOCK_POWER_STAGE).def \
		SPEF_FILE=$(CLOCK_POWER_SPEF) PORT_SDC=$(SDC_COMMON) SAIF_FILE=$(CLOCK_POWER_DIR)/activity.saif \
		SAIF_SCOPE=$(ESTIMATE_SCOPE) CLOCK_PORTS="$(ESTIMATE_CLOCK_PORTS)" CLOCK_SLEW=$(ESTIMATE_CLOCK_SLEW) \
		OUT_DIR=$(CLOCK_POWER_DIR)/split UNANNOTATED_LIMIT=$(ESTIMATE_UNANNOTATED_LIMIT) \
		SPLIT_FILE=$(CLOCK_POWER_DIR)/clock_split.tsv \
		openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit scripts/clock_power.tcl \
		> $(CLOCK_POWER_DIR)/split.log 2>&1 || { grep -v '^\[INFO' $(CLOCK_POWER_DIR)/split.log | tail -20; exit 1; }
	python3 scripts/clock_account.py --power $(CLOCK_POWER_DIR)/clock_split.tsv \
		--breakdown $(CLOCK_POWER_DIR)/breakdown.rst \
		--target "make clock-power LAYOUT_DIR=$(LAYOUT_DIR)" > $@
	@cat $@
