# ==========================================================================
# release_defs.mk
# Final DEFs of the earlier builds against their releases
# ==========================================================================

.PHONY: release-defs release-defs-build release-defs-check release-defs-check-bad

# --------------------------------------------------------------------------
# Rebuild and compare
# --------------------------------------------------------------------------
# Each earlier build is made again from this checkout, the partition with
# its views first, since the top reads them, and every final DEF must equal
# the signed-off one of the layout pass that carried the flag clear into
# every build, byte for byte. runs/2026-12-27-defs.sha256 holds the sums,
# written by sha256sum from that pass's final DEFs, with the 1.0 GHz and
# ECO 1 tops as laid out again with the test_mode port buffer
# (runs/2026-12-27-flag-clear.rst, runs/2026-12-27-signoff-pass.rst). The
# partitions' equal their releases' (runs/release-3.0-defs.sha256).
RELEASE_DEFS_BUILDS := GRADE=1000 ECO=1 GRADE=1100 REV=2 ECO=2 WINDOWS=6
RELEASE_DEFS_SUMS   := runs/2026-12-27-defs.sha256

release-defs: release-defs-build
	$(MAKE) --no-print-directory release-defs-check

release-defs-build:
	@missed=""; \
	for build in $(RELEASE_DEFS_BUILDS); do \
	  { $(MAKE) --no-print-directory $$build LEVEL=rc_lane all && \
	    $(MAKE) --no-print-directory $$build LEVEL=alunite_rc finish; } || missed="$$missed $$build"; \
	done; \
	if [ -n "$$missed" ]; then echo "release-defs: the flow failed at$$missed"; exit 1; fi

release-defs-check:
	@test -s $(RELEASE_DEFS_SUMS) || { echo "FAIL release_defs: no sums in $(RELEASE_DEFS_SUMS)"; exit 1; }
	@sed 's|  build/|  $(BUILD_ROOT)/|' $(RELEASE_DEFS_SUMS) | sha256sum --strict -c; status=$$?; \
	  test $$status -eq 0 && echo "PASS release_defs: $$(wc -l < $(RELEASE_DEFS_SUMS)) final DEFs equal $(RELEASE_DEFS_SUMS)" || \
	  { echo "FAIL release_defs: a final DEF differs from $(RELEASE_DEFS_SUMS) or is missing"; exit 1; }

# The comparison must fail on a sum that no DEF has: the first line's sum
# with its first digit changed.
RELEASE_DEFS_BAD    := $(BUILD_ROOT)/checks/release_defs_bad.sha256

release-defs-check-bad:
	@mkdir -p $(dir $(RELEASE_DEFS_BAD))
	@sed '1s/^\(.\)/\1\n/; 1s/^0\n/1/; 1s/^\([^0]\)\n/0/' $(RELEASE_DEFS_SUMS) > $(RELEASE_DEFS_BAD)
	@! cmp -s $(RELEASE_DEFS_BAD) $(RELEASE_DEFS_SUMS) || { echo "release-defs-check-bad: no sum was changed"; exit 1; }
	@! $(MAKE) --no-print-directory release-defs-check RELEASE_DEFS_SUMS=$(RELEASE_DEFS_BAD) || \
	  { echo "release-defs-check-bad: a changed sum passed"; exit 1; }
	@echo "release-defs-check-bad: the changed sum was rejected as expected"
