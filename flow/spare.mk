# SPARE CELLS OF THE FINISHED LAYOUT
# The spare stage of the back end places and ties the clusters. Every layout
# holds them, so the chain count and the floorplan check keep the flops named
# spare_* off the chains unless told otherwise.
SPARE_PREFIX := spare_
SCAN_OFF_CHAIN := $(SPARE_PREFIX)
FLOORPLAN_SPARES := $(SPARE_PREFIX)
SPARE_REACH ?= 150
SPARE_LEFS = $(TECH_LEF) $(CELL_LEF) $(STORE_LEF)
SPARE_REPORT = python3 scripts/spare_report.py --lef $(SPARE_LEFS) --spares $(SPARE_CELLS) --limit $(SPARE_REACH) \
	--plan $(REPORT_DIR)/spare_plan.txt

.PHONY: spare-report spare-report-bad spare-netlist

# REPORT
# Like the final netlist, the report reads the finished layout without
# depending on it, so that it never starts the layout.
spare-report: $(MACRO_VIEWS)
	@test -f $(LAYOUT_DIR)/final.def || { echo "no $(LAYOUT_DIR)/final.def: the layout must be finished first" >&2; exit 1; }
	@rm -f $(REPORT_DIR)/spare_report.txt $(REPORT_DIR)/spare_clusters.png
	$(SPARE_REPORT) --def $(LAYOUT_DIR)/final.def --table $(REPORT_DIR)/spare_report.txt \
		--picture $(REPORT_DIR)/spare_clusters.png

# BAD INPUTS
# The layout without one cluster must fail for the missing cluster and the
# reach, and one without a flop of another cluster for the partial cluster.
SPARE_BAD_DIR = $(REPORT_DIR)/spare_bad
SPARE_BAD_CLUSTER ?= 053
SPARE_BAD_FLOP ?= spare_c010_flop_1

spare-report-bad: $(MACRO_VIEWS)
	@test -f $(LAYOUT_DIR)/final.def || { echo "no $(LAYOUT_DIR)/final.def: the layout must be finished first" >&2; exit 1; }
	@rm -rf $(SPARE_BAD_DIR)
	@mkdir -p $(SPARE_BAD_DIR)
	python3 scripts/drop_cells.py $(LAYOUT_DIR)/final.def $(SPARE_BAD_DIR)/no_cluster.def \
		--prefix spare_c$(SPARE_BAD_CLUSTER)_
	if $(SPARE_REPORT) --def $(SPARE_BAD_DIR)/no_cluster.def --table $(SPARE_BAD_DIR)/no_cluster.txt \
		> $(SPARE_BAD_DIR)/no_cluster.log 2>&1; then \
		echo "spare report passed a layout without cluster $(SPARE_BAD_CLUSTER)" >&2; exit 1; fi
	grep '^FAIL spare report: reach .* over the limit' $(SPARE_BAD_DIR)/no_cluster.log
	grep -q '1 clusters of the plan missing, such as $(SPARE_BAD_CLUSTER)' $(SPARE_BAD_DIR)/no_cluster.log
	@rm -f $(SPARE_BAD_DIR)/no_cluster.def
	@echo "spare report fails on a layout without cluster $(SPARE_BAD_CLUSTER), as it must"
	python3 scripts/drop_cells.py $(LAYOUT_DIR)/final.def $(SPARE_BAD_DIR)/no_flop.def --pattern $(SPARE_BAD_FLOP)
	if $(SPARE_REPORT) --def $(SPARE_BAD_DIR)/no_flop.def --table $(SPARE_BAD_DIR)/no_flop.txt \
		> $(SPARE_BAD_DIR)/no_flop.log 2>&1; then \
		echo "spare report passed a layout without $(SPARE_BAD_FLOP)" >&2; exit 1; fi
	grep '^FAIL spare report: .*is partial, short of flop' $(SPARE_BAD_DIR)/no_flop.log
	@rm -f $(SPARE_BAD_DIR)/no_flop.def
	@echo "spare report fails on a cluster short of a flop, as it must"

# NETLIST FOR SIGN-OFF
# The synthesized netlist with the spare and tie cells of the final DEF added,
# so that it holds every cell of the layout. It is kept beside the layout
# that it was taken from.
SPARE_NETLIST_DIR := $(LAYOUT_DIR)/spare_netlist
SPARE_NETLIST := $(SPARE_NETLIST_DIR)/$(TOP).v
SPARE_NETLIST_INPUTS := $(SYNTH_NETLIST) $(LAYOUT_DIR)/final.def scripts/spare_netlist.py

spare-netlist: $(SPARE_NETLIST)

$(STAMP_DIR)/spare_netlist: $(SPARE_NETLIST_INPUTS) FORCE
	$(call stamp,$(SPARE_NETLIST_INPUTS))

$(SPARE_NETLIST): $(STAMP_DIR)/spare_netlist
	@mkdir -p $(@D)
	python3 scripts/spare_netlist.py --top $(TOP) --netlist $(SYNTH_NETLIST) --def $(LAYOUT_DIR)/final.def --out $@
