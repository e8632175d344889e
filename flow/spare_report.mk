# SPARE CELL REPORT
# Release 1.2's spare clusters, counted and measured against the reach rule.
SPARE_LAYOUT_DIR ?= build/spare/layout
SPARE_CHECKS ?= build/spare/checks
SPARE_REACH ?= 150
SPARE_BAD_CLUSTER ?= 053
SPARE_LEFS = $(TECH_LEF) $(CELL_LEF) $(STORE_LEF)
SPARE_REPORT = python3 scripts/spare_report.py --lef $(SPARE_LEFS) --spares flow/spare_cells.txt --limit $(SPARE_REACH)

.PHONY: spare-report spare-picture spare-report-bad eco-closeup

spare-report:
	@mkdir -p $(SPARE_CHECKS)
	@rm -f $(SPARE_CHECKS)/spare_report.txt $(SPARE_CHECKS)/spare_clusters.png
	$(SPARE_REPORT) --def $(SPARE_LAYOUT_DIR)/final.def --table $(SPARE_CHECKS)/spare_report.txt \
		--picture $(SPARE_CHECKS)/spare_clusters.png

# The picture is kept when the report fails, because it shows where the reach falls short.
spare-picture:
	-$(SELF_MAKE) spare-report
	cp $(SPARE_CHECKS)/spare_clusters.png runs/spare_clusters.png

# BAD INPUTS
# The layout without one cluster must fail the reach rule, and one with a gate
# moved into a macro group's blockage must fail the rule for what stands there.
spare-report-bad:
	@rm -rf $(SPARE_CHECKS)/bad
	@mkdir -p $(SPARE_CHECKS)/bad
	python3 scripts/drop_cells.py $(SPARE_LAYOUT_DIR)/final.def $(SPARE_CHECKS)/bad/final.def \
		--prefix spare_c$(SPARE_BAD_CLUSTER)_
	if $(SPARE_REPORT) --def $(SPARE_CHECKS)/bad/final.def --table $(SPARE_CHECKS)/bad/spare_report.txt \
		> $(SPARE_CHECKS)/bad/spare_report.log 2>&1; then \
		echo "spare report passed a layout without cluster $(SPARE_BAD_CLUSTER)" >&2; exit 1; fi
	grep '^FAIL spare report: reach .* over the limit' $(SPARE_CHECKS)/bad/spare_report.log
	@rm -f $(SPARE_CHECKS)/bad/final.def
	@echo "spare report fails on a layout without cluster $(SPARE_BAD_CLUSTER), as it must"
	awk '!done && / sky130_fd_sc_hd__nand2_1 \+/ { sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( 500000 500000 )"); done = 1 } \
		{ print }' $(SPARE_LAYOUT_DIR)/final.def > $(SPARE_CHECKS)/bad/gate_in_halo.def
	if $(SPARE_REPORT) --def $(SPARE_CHECKS)/bad/gate_in_halo.def --table $(SPARE_CHECKS)/bad/gate_in_halo.txt \
		> $(SPARE_CHECKS)/bad/gate_in_halo.log 2>&1; then \
		echo "spare report passed a gate in a blockage" >&2; exit 1; fi
	grep '^FAIL spare report: .* is no buffer or inverter' $(SPARE_CHECKS)/bad/gate_in_halo.log
	@rm -f $(SPARE_CHECKS)/bad/gate_in_halo.def
	@echo "spare report fails on a gate in a blockage, as it must"

# RELEASE 1.1 CLOSE-UP
# Cells added, removed and moved by release 1.1's change, at the bridge and over the whole die.
ECO_CLOSEUP_BEFORE ?= build/ppu/final.def
ECO_CLOSEUP_AFTER ?= build/eco/layout/final.def

eco-closeup:
	@mkdir -p $(SPARE_CHECKS)
	python3 scripts/eco_closeup.py --lef $(SPARE_LEFS) --before $(ECO_CLOSEUP_BEFORE) \
		--after $(ECO_CLOSEUP_AFTER) --picture runs/eco_1_1_bridge.png --report $(SPARE_CHECKS)/eco_closeup.txt
