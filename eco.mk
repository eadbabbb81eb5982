# ==============================================================================
# eco.mk
# Metal-only change of release 1.0 into release 1.1
# ==============================================================================

ECO       ?= build/eco
ECO_PATCH := eco/status_reset.patch

# ------------------------------------------------------------------------------
# Patched copy of the RTL
# ------------------------------------------------------------------------------

# rtl/ stays at release 1.0, so that make rebuilds its database; the change is
# applied to a copy.
eco-rtl: $(ECO)/rtl/patched

$(ECO)/rtl/patched: $(RTL_FILES) $(ECO_PATCH)
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)/rtl
	cp $(RTL_FILES) $(ECO)/rtl/
	patch -p1 -d $(ECO) --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# Release 1.2 changes release 1.1's copy once more, and its patch also holds a
# bench run, whose case the patched model writes into the copy.
ECO_1_2       ?= build/eco-1.2
ECO_1_2_PATCH := eco/acknowledge.patch

eco-rtl-1.2: $(ECO_1_2)/rtl/patched

$(ECO_1_2)/rtl/patched: $(RTL_FILES) $(ECO_PATCH) $(ECO_1_2_PATCH) tb/ceq_tb.sv $(wildcard model/*.py)
	rm -rf $(ECO_1_2)/rtl $(ECO_1_2)/tb $(ECO_1_2)/model $(ECO_1_2)/tests
	mkdir -p $(ECO_1_2)/rtl $(ECO_1_2)/tb $(ECO_1_2)/model $(ECO_1_2)/tests/cases
	cp $(RTL_FILES) $(ECO_1_2)/rtl/
	cp tb/ceq_tb.sv $(ECO_1_2)/tb/
	cp model/*.py $(ECO_1_2)/model/
	patch -p1 -d $(ECO_1_2) --no-backup-if-mismatch < $(ECO_PATCH)
	patch -p1 -d $(ECO_1_2) --no-backup-if-mismatch < $(ECO_1_2_PATCH)
	python3 $(ECO_1_2)/model/gen_cases.py --out $(ECO_1_2)/tests/cases --only core_held
	touch $@

# ------------------------------------------------------------------------------
# Hand-off bundles by release
# ------------------------------------------------------------------------------

# Each release's bundle is built by name, and make handoff builds the newest
# (release 2.0, in v2.mk). Release 1.0's bundle is the flow's own, in
# build/handoff.
HANDOFF_1_1 := HANDOFF=build/handoff-1.1 HANDOFF_RESULTS=$(ECO)/orfs/results/ihp-sg13g2/ceq/eco \
  HANDOFF_DESIGN=eco/design.json HANDOFF_VIEWS=views/1.1 HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/ceq_eco
HANDOFF_1_2 := HANDOFF=build/handoff-1.2 HANDOFF_RESULTS=$(ECO_1_2)/orfs/results/ihp-sg13g2/ceq/eco \
  HANDOFF_DESIGN=eco/design_1.2.json HANDOFF_VIEWS=views/1.2 HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/ceq_eco2

.PHONY: eco eco-rtl eco-rtl-1.2 eco-1.2 \
  handoff-1.0 handoff-1.0-check handoff-1.0-views handoff-1.1 handoff-1.1-check handoff-1.1-views \
  handoff-1.2 handoff-1.2-check handoff-1.2-views

eco: $(ECO)/final.def $(ECO)/synth/ceq.v $(ECO)/ceq_routed.png $(ECO)/ceq_change.png

eco-1.2: $(ECO_1_2)/final.def $(ECO_1_2)/synth/ceq.v $(ECO_1_2)/ceq_routed.png $(ECO_1_2)/ceq_change.png

handoff-1.0:
	$(MAKE) --no-print-directory handoff-bundle HANDOFF_RUN=$(RUN)

handoff-1.0-check:
	$(MAKE) --no-print-directory handoff-bundle-check HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/ceq

handoff-1.0-views:
	$(MAKE) --no-print-directory handoff-bundle-views

handoff-1.1: $(ECO)/final.def
	$(MAKE) --no-print-directory handoff-bundle $(HANDOFF_1_1) HANDOFF_RUN=$(RUN)

handoff-1.1-check:
	$(MAKE) --no-print-directory handoff-bundle-check $(HANDOFF_1_1)

handoff-1.1-views:
	$(MAKE) --no-print-directory handoff-bundle-views $(HANDOFF_1_1)

handoff-1.2: $(ECO_1_2)/final.def
	$(MAKE) --no-print-directory handoff-bundle $(HANDOFF_1_2) HANDOFF_RUN=$(RUN)

handoff-1.2-check:
	$(MAKE) --no-print-directory handoff-bundle-check $(HANDOFF_1_2)

handoff-1.2-views:
	$(MAKE) --no-print-directory handoff-bundle-views $(HANDOFF_1_2)

# ------------------------------------------------------------------------------
# Own checks on the changed layout
# ------------------------------------------------------------------------------

# The outline and the starting utilization are those of release 1.0, and the
# abstract built for release 1.1 must equal release 1.0's byte for byte.
# Release 1.1's four-state check must show its known fault.
.PHONY: eco-checks eco-check-abstract

ECO_ABSTRACT ?= build/handoff-1.1/lef/ceq.lef

eco-check-abstract:
	cmp views/ceq.lef $(ECO_ABSTRACT)
	@echo "ABSTRACT PASS: release 1.1's abstract equals release 1.0's"

eco-checks: $(ECO)/final.def eco-check-abstract
	$(MAKE) --no-print-directory -f checks/checks.mk check-withdrawn check-read check-scan check-xprop \
	  check-clocks check-diodes check-views XPROP_EXPECT=P4 \
	  FLOW_BUILD=$(ECO) FLOW_RESULTS=$(ECO)/orfs/results/ihp-sg13g2/ceq/eco CHECK_DESIGN=eco/design.json \
	  CHECK_BUILD=build/checks-1.1 VIEWS_BUNDLE=build/handoff-1.1 CLOCK_SPEF_DIR=build/handoff-1.1/spef

# Release 1.2 is checked the same way, on its own layout and bundle
.PHONY: eco-1.2-checks eco-1.2-check-abstract

ECO_1_2_ABSTRACT ?= build/handoff-1.2/lef/ceq.lef

eco-1.2-check-abstract:
	cmp views/ceq.lef $(ECO_1_2_ABSTRACT)
	@echo "ABSTRACT PASS: release 1.2's abstract equals release 1.0's"

eco-1.2-checks: $(ECO_1_2)/final.def eco-1.2-check-abstract
	$(MAKE) --no-print-directory -f checks/checks.mk check-withdrawn check-read check-scan check-xprop \
	  check-clocks check-diodes check-views \
	  FLOW_BUILD=$(ECO_1_2) FLOW_RESULTS=$(ECO_1_2_RESULTS) CHECK_DESIGN=eco/design_1.2.json \
	  CHECK_BUILD=build/checks-1.2 VIEWS_BUNDLE=build/handoff-1.2 CLOCK_SPEF_DIR=build/handoff-1.2/spef

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# The whole block, and the area of the change with only its rerouted nets
.PHONY: eco-pictures

eco-pictures: $(ECO)/ceq_routed.png $(ECO)/ceq_change.png $(ECO_1_2)/ceq_routed.png $(ECO_1_2)/ceq_change.png

$(ECO)/ceq_routed.png: $(ECO)/final.def flow/picture.tcl
	PICTURE_MACROS=$(BUILD)/macros PICTURE_DEF=$(ECO)/final.def PICTURE_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO)/picture_routed.log 2>&1
	convert $@ -colors 32 $@

$(ECO)/ceq_change.png: $(ECO)/final.def flow/picture.tcl
	PICTURE_MACROS=$(BUILD)/macros PICTURE_DEF=$(ECO)/final.def PICTURE_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  PICTURE_AREA="820 20 1010 150" \
	  PICTURE_NETS="$$(sed -n 's/^eco: net \([^ ]*\) .*rerouted$$/\1/p' $(ECO)/steps/eco.log)" \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO)/picture_change.log 2>&1
	convert $@ -colors 32 $@

$(ECO_1_2)/ceq_routed.png: $(ECO_1_2)/final.def flow/picture.tcl
	PICTURE_MACROS=$(BUILD)/macros PICTURE_DEF=$(ECO_1_2)/final.def PICTURE_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO_1_2)/picture_routed.log 2>&1
	convert $@ -colors 32 $@

$(ECO_1_2)/ceq_change.png: $(ECO_1_2)/final.def flow/picture.tcl
	PICTURE_MACROS=$(BUILD)/macros PICTURE_DEF=$(ECO_1_2)/final.def PICTURE_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  PICTURE_AREA="820 20 1010 150" \
	  PICTURE_NETS="$$(sed -n 's/^eco: net \([^ ]*\) .*rerouted$$/\1/p' $(ECO_1_2)/steps/eco.log)" \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO_1_2)/picture_change.log 2>&1
	convert $@ -colors 32 $@
