# ==============================================================================
# v13.mk
# Release 1.3's bundle, checks and sign-off by name
# ==============================================================================

# Release 1.3 is release 1.x's RTL laid out anew by the flow's own stages in
# build/flow, with release 1.0's floorplan, pins and settings.
HANDOFF_1_3 := HANDOFF=build/handoff-1.3 HANDOFF_VIEWS=views/1.3 HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/ceq_v13

.PHONY: handoff-1.3 handoff-1.3-check handoff-1.3-views

handoff-1.3: gds
	$(MAKE) --no-print-directory handoff-bundle $(HANDOFF_1_3) HANDOFF_RUN=$(RUN)

handoff-1.3-check:
	$(MAKE) --no-print-directory handoff-bundle-check $(HANDOFF_1_3)

handoff-1.3-views:
	$(MAKE) --no-print-directory handoff-bundle-views $(HANDOFF_1_3)

# ------------------------------------------------------------------------------
# Own checks of the release
# ------------------------------------------------------------------------------

# The layout checks, then the abstract against release 1.0's, whose outline,
# pins and pin shapes the top has integrated
.PHONY: v13-checks v13-check-abstract v13-signoff

v13-check-abstract:
	@mkdir -p build/checks-1.3
	python3 checks/abstract_compare.py --reference views/ceq.lef --abstract build/handoff-1.3/lef/ceq.lef \
	  --antenna-report build/checks-1.3/antenna.tsv

v13-checks: gds
	status=0; \
	$(MAKE) --no-print-directory -k -f checks/checks.mk checks CHECK_BUILD=build/checks-1.3 \
	  VIEWS_BUNDLE=build/handoff-1.3 CLOCK_SPEF_DIR=build/handoff-1.3/spef || status=1; \
	$(MAKE) --no-print-directory v13-check-abstract || status=1; \
	exit $$status

v13-signoff: gds
	signoff run signoff/ceq_v13.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ceq_v13
	$(MAKE) --no-print-directory v13-checks
