# RELEASE 1.3 MASK LIST
# The layers that differ between release 1.2 and release 1.3, flattened, and the
# rule that only mcon, the vias up to via3 and met1 to met4 may change.
MASK_DIFF_OLD ?= build/spare/layout/final.gds
MASK_DIFF_NEW ?= build/metal/layout/final.gds
METAL_REPORTS ?= build/metal/reports
MASK_CHECKS ?= build/metal_masks
MASK_LAYERS := $(PDK_ROOT)/$(PDK)/libs.tech/klayout/tech/$(PDK).lyp
MASK_DIFF = $(KLAYOUT_PYTHON) scripts/mask_diff.py --layers $(MASK_LAYERS)

.PHONY: mask-diff mask-diff-bad metal-closeup

mask-diff:
	@mkdir -p $(METAL_REPORTS)
	@rm -f $(METAL_REPORTS)/mask_diff.txt
	$(MASK_DIFF) compare $(MASK_DIFF_OLD) $(MASK_DIFF_NEW) --threads $(TOOL_THREADS) \
		--report $(METAL_REPORTS)/mask_diff.txt

# BAD INPUT
# Release 1.2 with one poly box added in the top cell must fail the rule on poly alone.
MASK_BAD_LAYER ?= poly

mask-diff-bad:
	@rm -rf $(MASK_CHECKS)/bad
	@mkdir -p $(MASK_CHECKS)/bad
	$(MASK_DIFF) plant $(MASK_DIFF_OLD) $(MASK_CHECKS)/bad/$(MASK_BAD_LAYER).gds --layer $(MASK_BAD_LAYER)
	if $(MASK_DIFF) compare $(MASK_DIFF_OLD) $(MASK_CHECKS)/bad/$(MASK_BAD_LAYER).gds --threads $(TOOL_THREADS) \
		> $(MASK_CHECKS)/bad/mask_diff.log 2>&1; then \
		echo "mask list passed a GDS with a $(MASK_BAD_LAYER) shape added" >&2; exit 1; fi
	grep '^FAIL mask list: $(MASK_BAD_LAYER) (1) changed,' $(MASK_CHECKS)/bad/mask_diff.log
	@rm -f $(MASK_CHECKS)/bad/$(MASK_BAD_LAYER).gds
	@echo "mask list fails on a GDS with one $(MASK_BAD_LAYER) shape added, as it must"

# RELEASE 1.3 CLOSE-UP
# Used spares, freed cells and the rerouted nets of the fix. Pass OUT=runs/metal_1_3_fix.png for the run record.
METAL_CLOSEUP_BEFORE ?= build/spare/layout/final.def
METAL_CLOSEUP_AFTER ?= build/metal/layout/final.def

metal-closeup: OUT ?= $(METAL_REPORTS)/metal_1_3_fix.png
metal-closeup:
	@mkdir -p $(METAL_REPORTS) $(dir $(OUT))
	$(KLAYOUT_PYTHON) scripts/metal_closeup.py --lef $(TECH_LEF) $(CELL_LEF) $(STORE_LEF) \
		--before $(METAL_CLOSEUP_BEFORE) --after $(METAL_CLOSEUP_AFTER) \
		--picture $(OUT) --report $(METAL_REPORTS)/metal_closeup.txt
