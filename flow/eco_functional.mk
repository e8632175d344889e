# FUNCTIONAL ECO
# Release 1.1 is release 1.0's routed database with the bridge fix patched in. The
# RTL and testbench of release 1.0 stay as they are; the patches in eco/ are applied
# to copies under build/eco/src, which eco/ppu_eco.json describes.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := eco/ppu_eco.json
ECO_PATCHES := $(wildcard eco/*.patch)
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
