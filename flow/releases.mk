# EARLIER RELEASES
# Each release is rebuilt from git's copy of its commit, in a folder of its own under
# build/releases, by the make targets that built it then, at that commit's default
# thread count, with none of this call's settings. The netlist and final DEF of the release, and of every release that it
# is built on, must then match their release hashes.
RELEASE ?= 1.3
RELEASES_DIR := build/releases
RELEASE_DIR = $(RELEASES_DIR)/$(RELEASE)

RELEASE_COMMIT_1.0 := 07bb6638fe1035f1129b03b839ac8d945184a481
RELEASE_COMMIT_1.1 := 2e27daf9b54d4959c964f7c812ddebbfb1627f45
RELEASE_COMMIT_1.2 := bd8c2da45c12bf328e82eb85f3fe93c906aff48d
RELEASE_COMMIT_1.3 := cbd2cb0a93576cf9eaca91c30458ef929208f07d
RELEASE_COMMIT_2.0 := ef385f73336d07ac8587f82d0c49a108ceba5936
RELEASE_COMMIT_3.0 := af2c7b15320d2591d9d755b126e9c15889653441
RELEASE_COMMIT_4.0 := 4f11f222edfe689cf3e6ee19a8bf45d053519d0c
RELEASE_COMMIT_5.0 := 7807b670b613c7217bd37aba133f72964b11cd0a
RELEASE_COMMIT_5.1 := 3be7f07ca2ae7a0c81e910b07a504578330b50ec
RELEASE_COMMIT_5.2 := ab6560514e4e2aaae73a63d22dee8c1819f9eea6

RELEASE_TARGETS_1.0 := gds
RELEASE_TARGETS_1.1 := $(RELEASE_TARGETS_1.0) eco-layout
RELEASE_TARGETS_1.2 := $(RELEASE_TARGETS_1.1) spare-layout
RELEASE_TARGETS_1.3 := $(RELEASE_TARGETS_1.2) metal-layout
RELEASE_TARGETS_2.0 := gds spare-netlist
RELEASE_TARGETS_3.0 := gds spare-netlist
RELEASE_TARGETS_4.0 := gds spare-netlist
RELEASE_TARGETS_5.0 := gds spare-netlist
RELEASE_TARGETS_5.1 := gds spare-netlist
RELEASE_TARGETS_5.2 := gds spare-netlist

RELEASE_HASHES_1.0 := eco/release_1_0.sha256
RELEASE_HASHES_1.1 := $(RELEASE_HASHES_1.0) eco/release_1_1.sha256
RELEASE_HASHES_1.2 := $(RELEASE_HASHES_1.1) eco/release_1_2.sha256
RELEASE_HASHES_1.3 := $(RELEASE_HASHES_1.2) eco/release_1_3.sha256
RELEASE_HASHES_2.0 := eco/release_2_0.sha256
RELEASE_HASHES_3.0 := eco/release_3_0.sha256
RELEASE_HASHES_4.0 := eco/release_4_0.sha256
RELEASE_HASHES_5.0 := eco/release_5_0.sha256
RELEASE_HASHES_5.1 := eco/release_5_1.sha256
RELEASE_HASHES_5.2 := eco/release_5_2.sha256

.PHONY: rebuild-release check-release check-release-bad

rebuild-release:
	@test -n '$(RELEASE_COMMIT_$(RELEASE))' || { echo "no release $(RELEASE)" >&2; exit 1; }
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	git archive $(RELEASE_COMMIT_$(RELEASE)) | tar -x -C $(RELEASE_DIR)
	@echo "release $(RELEASE): make $(RELEASE_TARGETS_$(RELEASE)) in $(RELEASE_DIR)"
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(RELEASE_DIR) \
		$(RELEASE_TARGETS_$(RELEASE)) \
		> $(RELEASE_DIR)/rebuild.log 2>&1 || { tail -30 $(RELEASE_DIR)/rebuild.log; exit 1; }
	$(SELF_MAKE) check-release RELEASE=$(RELEASE)

check-release:
	@test -n '$(RELEASE_HASHES_$(RELEASE))' || { echo "no release $(RELEASE)" >&2; exit 1; }
	cd $(RELEASE_DIR) && cat $(addprefix $(CURDIR)/,$(RELEASE_HASHES_$(RELEASE))) | grep -v '^#' \
		| sha256sum --strict -c -

# A copy of the rebuilt release whose final DEF has one more line must fail the check.
check-release-bad:
	@test -d $(RELEASE_DIR)/build || { echo "release $(RELEASE) is not rebuilt in $(RELEASE_DIR)" >&2; exit 1; }
	rm -rf $(RELEASES_DIR)/bad
	mkdir -p $(RELEASES_DIR)/bad
	cd $(RELEASE_DIR) && grep -hv '^#' $(addprefix $(CURDIR)/,$(RELEASE_HASHES_$(RELEASE))) | awk '{ print $$2 }' \
		| while read -r file; do mkdir -p $(CURDIR)/$(RELEASES_DIR)/bad/$$(dirname $$file); \
			cp $$file $(CURDIR)/$(RELEASES_DIR)/bad/$$file; done
	last=$$(grep -hv '^#' $(RELEASE_HASHES_$(RELEASE)) | awk '/final.def/ { print $$2 }' | tail -1); \
	echo >> $(RELEASES_DIR)/bad/$$last; \
	if $(SELF_MAKE) check-release RELEASE=$(RELEASE) RELEASE_DIR=$(RELEASES_DIR)/bad > $(RELEASES_DIR)/bad.log 2>&1; then \
		echo "release check passed a changed DEF" >&2; exit 1; fi; \
	grep -q "$$last: FAILED" $(RELEASES_DIR)/bad.log
	@echo "release $(RELEASE) check fails on a changed final DEF, as it must"

# RELEASE 5.2'S SYNTHESIZED NETLIST
# The synthesized netlist must equal release 5.2's, line for line, by its hash in
# eco/release_5_2.sha256.
SYNTH_HASH_RELEASE := eco/release_5_2.sha256

.PHONY: check-synth check-synth-bad

check-synth: $(SYNTH_NETLIST)
	grep ' $(SYNTH_NETLIST)$$' $(SYNTH_HASH_RELEASE) | sha256sum --strict -c -

# A copy of the netlist with one more line must fail the check.
check-synth-bad: $(SYNTH_NETLIST)
	rm -rf build/synth_bad
	mkdir -p build/synth_bad/$(dir $(SYNTH_NETLIST))
	cp $(SYNTH_NETLIST) build/synth_bad/$(SYNTH_NETLIST)
	echo >> build/synth_bad/$(SYNTH_NETLIST)
	if grep ' $(SYNTH_NETLIST)$$' $(SYNTH_HASH_RELEASE) | (cd build/synth_bad && sha256sum --strict -c -) \
		> build/synth_bad.log 2>&1; then echo "netlist check passed a changed netlist" >&2; exit 1; fi
	grep -q 'FAILED' build/synth_bad.log
	@echo "netlist check fails on a changed netlist, as it must"
