# ==============================================================================
# Makefile
# Build targets of the equalizer
# ==============================================================================

BUILD         ?= build/flow
DESIGN_JSON   ?= design.json
THREADS       ?= 8
SIGNOFF_OUT   ?= build/signoff
SIGNOFF_FLAGS ?=
RUN           ?=

.PHONY: all synth floorplan place cts grt route gds ci ci-flow early pictures signoff signoff-quick

all: gds

include tools/flow.mk
include handoff.mk
include eco.mk
include v2.mk
include compare.mk
include faults.mk
include proofs.mk
include doc.mk
include tools/eco.mk
include tools/unit.mk
include tools/units.mk
include tools/units_equiv.mk
include tools/compare.mk

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

synth: $(BUILD)/synth/ceq.v

floorplan: $(BUILD)/floorplan.def

place: $(BUILD)/placed.def $(BUILD)/reports/placed_timing.txt $(BUILD)/checks/targets_placed.log $(BUILD)/ceq_placed.png

cts: $(BUILD)/cts.def $(BUILD)/reports/cts_timing.txt

grt: $(BUILD)/grt.def $(BUILD)/reports/grt_timing.txt

route: $(BUILD)/final.def

gds: place cts grt $(BUILD)/final.gds $(BUILD)/reports/final_timing.txt $(BUILD)/ceq_routed.png

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci-flow: $(BUILD)/checks/withdrawn.log $(BUILD)/checks/flow.log $(BUILD)/checks/targets_gplace.log \
         equivalence

early: $(BUILD)/placed.def
	signoff run signoff/ceq.toml --early $(BUILD)/placed.def --out build/signoff/early

# The test command of continuous integration
ci:
	python3 scripts/ci.py

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole sign-off runs in both modes at every corner, then the project's own
# checks run on the same layout, and either failing fails the target.
# The hand-off views are built first, since the sign-off holds the committed
# ones equal to them. The bundle's timing is then compared with the
# sign-off's report. SIGNOFF_FLAGS may add --release or --record, and RUN
# names the run in the bundles' manifests. Release 1.0 is signed off first,
# then releases 1.1 and 1.2, each a metal-only change on the one before, and
# last release 2.0, the area-recovered derivative with its own layout.
signoff: gds eco eco-1.2 v2-gds
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory handoff-1.0 RUN=$(RUN)
	signoff run signoff/ceq.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ceq > $(SIGNOFF_OUT)/ceq.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/ceq.status
	tail -3 $(SIGNOFF_OUT)/ceq.log
	$(MAKE) --no-print-directory -f checks/checks.mk checks FLOW_BUILD=$(BUILD)
	$(MAKE) --no-print-directory handoff-1.0-check
	$(MAKE) --no-print-directory handoff-1.1 RUN=$(RUN)
	signoff run signoff/ceq_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ceq_eco > $(SIGNOFF_OUT)/ceq_eco.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/ceq_eco.status
	tail -3 $(SIGNOFF_OUT)/ceq_eco.log
	$(MAKE) --no-print-directory eco-checks
	$(MAKE) --no-print-directory handoff-1.1-check
	$(MAKE) --no-print-directory handoff-1.2 RUN=$(RUN)
	signoff run signoff/ceq_eco2.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ceq_eco2 > $(SIGNOFF_OUT)/ceq_eco2.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/ceq_eco2.status
	tail -3 $(SIGNOFF_OUT)/ceq_eco2.log
	$(MAKE) --no-print-directory eco-1.2-checks
	$(MAKE) --no-print-directory handoff-1.2-check
	$(MAKE) --no-print-directory handoff-2.0 RUN=$(RUN)
	signoff run signoff/ceq_v2.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ceq_v2 > $(SIGNOFF_OUT)/ceq_v2.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/ceq_v2.status
	tail -3 $(SIGNOFF_OUT)/ceq_v2.log
	$(MAKE) --no-print-directory v2-release-checks
	$(MAKE) --no-print-directory handoff-2.0-check
	test "$$(cat $(SIGNOFF_OUT)/ceq.status)" = 0
	test "$$(cat $(SIGNOFF_OUT)/ceq_eco.status)" = 0
	test "$$(cat $(SIGNOFF_OUT)/ceq_eco2.status)" = 0
	test "$$(cat $(SIGNOFF_OUT)/ceq_v2.status)" = 0

signoff-quick: gds
	signoff run signoff/ceq.toml --only slack,electrical --out $(SIGNOFF_OUT)/quick

# ------------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------------

pictures: $(BUILD)/ceq_placed.png $(BUILD)/ceq_routed.png

$(BUILD)/ceq_placed.png: $(BUILD)/placed.def flow/picture.tcl
	PICTURE_MACROS=$(BUILD)/macros PICTURE_DEF=$(BUILD)/placed.def PICTURE_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture_placed.log 2>&1
	convert $@ -colors 32 $@

$(BUILD)/ceq_routed.png: $(BUILD)/final.def flow/picture.tcl
	PICTURE_MACROS=$(BUILD)/macros PICTURE_DEF=$(BUILD)/final.def PICTURE_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture_routed.log 2>&1
	convert $@ -colors 32 $@
