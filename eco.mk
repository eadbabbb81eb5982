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

# ------------------------------------------------------------------------------
# Hand-off views of release 1.1
# ------------------------------------------------------------------------------

ECO_HANDOFF := HANDOFF=build/handoff-1.1 HANDOFF_RESULTS=$(ECO)/orfs/results/ihp-sg13g2/ceq/eco \
  HANDOFF_DESIGN=eco/design.json HANDOFF_VIEWS=views/1.1 HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/ceq_eco

.PHONY: eco eco-rtl eco-handoff eco-handoff-check eco-handoff-views

eco: $(ECO)/final.def $(ECO)/synth/ceq.v $(ECO)/ceq_routed.png $(ECO)/ceq_change.png

eco-handoff: $(ECO)/final.def
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF) HANDOFF_RUN=$(RUN)

eco-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF)

eco-handoff-views:
	$(MAKE) --no-print-directory handoff-views $(ECO_HANDOFF)

# ------------------------------------------------------------------------------
# Own checks on the changed layout
# ------------------------------------------------------------------------------

# The outline and the starting utilization are those of release 1.0, and the
# abstract built for release 1.1 must equal release 1.0's byte for byte
.PHONY: eco-checks eco-check-abstract

ECO_ABSTRACT ?= build/handoff-1.1/lef/ceq.lef

eco-check-abstract:
	cmp views/ceq.lef $(ECO_ABSTRACT)
	@echo "ABSTRACT PASS: release 1.1's abstract equals release 1.0's"

eco-checks: $(ECO)/final.def eco-check-abstract
	$(MAKE) --no-print-directory -f checks/checks.mk check-withdrawn check-read check-scan check-xprop \
	  check-clocks check-diodes check-views \
	  FLOW_BUILD=$(ECO) FLOW_RESULTS=$(ECO)/orfs/results/ihp-sg13g2/ceq/eco CHECK_DESIGN=eco/design.json \
	  CHECK_BUILD=build/checks-1.1 VIEWS_BUNDLE=build/handoff-1.1 CLOCK_SPEF_DIR=build/handoff-1.1/spef

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# The whole block, and the area of the change with only its rerouted nets
.PHONY: eco-pictures

eco-pictures: $(ECO)/ceq_routed.png $(ECO)/ceq_change.png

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
