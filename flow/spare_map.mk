# SPARE MAP
# The bridge fix of release 1.1 mapped onto the spare cells of release 1.2, as
# the first half of a metal-only ECO.
SPARE_LAYOUT_DIR ?= build/spare/layout
SPARE_MAP_DIR ?= build/spare/map
SPARE_CONES ?= build/eco/layout/cones.txt
SPARE_REACH ?= 150
SPARE_MAP = python3 scripts/spare_map.py --cones $(SPARE_CONES) --reach $(SPARE_REACH) \
	--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(STORE_LEF) --lib $(CELL_LIB_SLOW) --spares flow/spare_cells.txt

.PHONY: spare-map spare-map-bad

spare-map: $(SPARE_CONES) | $(STORE_LEF)
	@mkdir -p $(SPARE_MAP_DIR)
	$(SPARE_MAP) --def $(SPARE_LAYOUT_DIR)/final.def --map $(SPARE_MAP_DIR)/hr4_map.txt \
		--summary $(SPARE_MAP_DIR)/hr4_summary.txt --clusters $(SPARE_MAP_DIR)/hr4_clusters.txt

# A copy of the layout that keeps only the nearest cluster within reach must
# fail for too few spares. The clusters come from a run on the real layout,
# which writes them before it judges the counts.
SPARE_BAD_DIR := $(SPARE_MAP_DIR)/bad

spare-map-bad: $(SPARE_CONES) | $(STORE_LEF)
	@mkdir -p $(SPARE_BAD_DIR)
	rm -f $(SPARE_BAD_DIR)/clusters.txt
	$(SPARE_MAP) --def $(SPARE_LAYOUT_DIR)/final.def --map $(SPARE_BAD_DIR)/full_map.txt \
		--summary $(SPARE_BAD_DIR)/full_summary.txt --clusters $(SPARE_BAD_DIR)/clusters.txt \
		> $(SPARE_BAD_DIR)/full.log 2>&1 || true
	@test -s $(SPARE_BAD_DIR)/clusters.txt || { tail -3 $(SPARE_BAD_DIR)/full.log; \
		echo "no cluster within $(SPARE_REACH) um of the anchor to keep" >&2; exit 1; }
	@test $$(wc -l < $(SPARE_BAD_DIR)/clusters.txt) -gt 1 || { \
		echo "only one cluster within $(SPARE_REACH) um of the anchor, so none can be dropped" >&2; exit 1; }
	cp $(SPARE_LAYOUT_DIR)/final.def $(SPARE_BAD_DIR)/one_cluster.def
	for cluster in $$(tail -n +2 $(SPARE_BAD_DIR)/clusters.txt); do \
		python3 scripts/drop_cells.py $(SPARE_BAD_DIR)/one_cluster.def $(SPARE_BAD_DIR)/dropping.def \
			--prefix spare_c$${cluster}_ || exit 1; \
		mv $(SPARE_BAD_DIR)/dropping.def $(SPARE_BAD_DIR)/one_cluster.def; \
	done
	if $(SPARE_MAP) --def $(SPARE_BAD_DIR)/one_cluster.def --map $(SPARE_BAD_DIR)/hr4_map.txt \
		--summary $(SPARE_BAD_DIR)/hr4_summary.txt > $(SPARE_BAD_DIR)/one_cluster.log 2>&1; then \
		echo "spare map passed with one cluster within reach" >&2; exit 1; fi
	grep '^FAIL spare map: too few spares' $(SPARE_BAD_DIR)/one_cluster.log
	@echo "spare map fails on a layout with one cluster within reach, as it must"
