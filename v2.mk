# ==============================================================================
# v2.mk
# Release 2.0's flow, checks and pictures by name
# ==============================================================================

V2_BUILD  := build/v2
V2_DESIGN := designs/ceq_v2.json

# Release 1.x's stages, run on release 2.0's RTL with its own settings and
# build folder. The thread count is part of the synthesis stamp, so it is
# fixed here to keep runs repeatable.
V2_FLOW := BUILD=$(V2_BUILD) DESIGN_JSON=$(V2_DESIGN) THREADS=8 FLOW_CONFIG=flow/v2/config.mk \
  FLOOR_SCRIPTS="flow/v2/config.mk flow/v2/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/v2/macros.tcl flow/pdn.tcl \
                 flow/tracks.tcl flow/v2/fastroute.tcl" \
  PLACE_SCRIPTS="flow/v2/scan_stitch.tcl flow/scan_stitch.tcl flow/pins.tcl" \
  ROUTING_SCRIPT=flow/v2/fastroute.tcl

V2_STAGES := v2-synth v2-floorplan v2-cts v2-grt v2-route v2-gds v2-ci-flow v2-equivalence

.PHONY: $(V2_STAGES) v2-place v2-early v2-congestion v2-checks v2-signoff

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

$(V2_STAGES):
	$(MAKE) --no-print-directory $(V2_FLOW) $(patsubst v2-%,%,$@)

# Placement adds the congestion map, from which the density and the channel
# blockages are set
v2-place:
	$(MAKE) --no-print-directory $(V2_FLOW) place
	$(MAKE) --no-print-directory $(V2_BUILD)/ceq_congestion.png

# ------------------------------------------------------------------------------
# Early sign-off of the placed design
# ------------------------------------------------------------------------------

v2-early:
	$(MAKE) --no-print-directory $(V2_FLOW) $(V2_BUILD)/placed.def
	signoff run signoff/ceq_v2.toml -j 8 --early $(V2_BUILD)/placed.def --out build/signoff/v2-early

# ------------------------------------------------------------------------------
# Congestion map of the placed design
# ------------------------------------------------------------------------------

v2-congestion:
	$(MAKE) --no-print-directory $(V2_FLOW) $(V2_BUILD)/placed.def
	$(MAKE) --no-print-directory $(V2_BUILD)/ceq_congestion.png

$(V2_BUILD)/ceq_congestion.png: $(V2_BUILD)/placed.def flow/v2/congestion.tcl flow/v2/fastroute.tcl
	@mkdir -p $(V2_BUILD)/reports
	CONGESTION_MACROS=$(V2_BUILD)/macros CONGESTION_DEF=$(V2_BUILD)/placed.def CONGESTION_ROUTING=flow/v2/fastroute.tcl \
	  CONGESTION_REPORT=$(V2_BUILD)/reports/congestion.rpt CONGESTION_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 8 -exit flow/v2/congestion.tcl > $(V2_BUILD)/congestion.log 2>&1 \
	  || { tail -5 $(V2_BUILD)/congestion.log; exit 1; }
	grep -A12 "^Layer  *Resource" $(V2_BUILD)/congestion.log | tail -10
	convert $@ -colors 64 $@

# ------------------------------------------------------------------------------
# Own checks on the layout
# ------------------------------------------------------------------------------

# Each check takes the latest stage of release 2.0's build, so they are run
# after the full pass
v2-checks:
	$(MAKE) --no-print-directory -f checks/checks.mk check-withdrawn check-util check-read check-scan check-xprop \
	  FLOW_BUILD=$(V2_BUILD) CHECK_DESIGN=$(V2_DESIGN) CHECK_BUILD=build/checks-v2

# ------------------------------------------------------------------------------
# Whole sign-off and own checks of the routed design
# ------------------------------------------------------------------------------

v2-signoff: v2-gds
	signoff run signoff/ceq_v2.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/ceq_v2
	$(MAKE) --no-print-directory v2-checks

# ------------------------------------------------------------------------------
# Hand-off bundle
# ------------------------------------------------------------------------------

# Release 2.0 is a new abstract, with its own outline and pins. Its bundle
# keeps its target by name; make handoff builds the newest release's.
HANDOFF_2_0 := HANDOFF=build/handoff-2.0 HANDOFF_RESULTS=$(V2_BUILD)/orfs/results/ihp-sg13g2/ceq/base \
  HANDOFF_DESIGN=$(V2_DESIGN) HANDOFF_VIEWS=views/2.0 HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/ceq_v2

.PHONY: handoff-2.0 handoff-2.0-check handoff-2.0-views v2-release-checks

handoff-2.0: v2-gds
	$(MAKE) --no-print-directory handoff-bundle $(HANDOFF_2_0) HANDOFF_RUN=$(RUN)

handoff-2.0-check:
	$(MAKE) --no-print-directory handoff-bundle-check $(HANDOFF_2_0)

handoff-2.0-views:
	$(MAKE) --no-print-directory handoff-bundle-views $(HANDOFF_2_0)

# ------------------------------------------------------------------------------
# Own checks of the release
# ------------------------------------------------------------------------------

# The layout checks, then the clock report, the edge diodes and the views
# against the layout, on the bundle of make handoff-2.0
v2-release-checks: v2-checks
	$(MAKE) --no-print-directory -f checks/checks.mk check-clocks check-diodes check-views \
	  FLOW_BUILD=$(V2_BUILD) CHECK_DESIGN=$(V2_DESIGN) CHECK_BUILD=build/checks-v2 \
	  VIEWS_BUNDLE=build/handoff-2.0 VIEWS_RTL=rtl/v2/ceq.sv CLOCK_SPEF_DIR=build/handoff-2.0/spef
