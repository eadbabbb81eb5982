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
include v21.mk
include activity.mk
include compare.mk
include faults.mk
include proofs.mk
include doc.mk
include tools/eco.mk
include tools/port_eco.mk
include v22.mk
include tools/v22.mk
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
# names the run in the bundles' manifests.
#
# One sign-off runs at a time, each on 8 cores. Release 2.2, the current
# release, is signed off first, then releases 2.1 and 2.0, then release 1.0
# and its metal-only changes 1.1 and 1.2. Each release's own checks and bundle timing
# run beside the next release's sign-off, and the bundles are built ahead, so
# the sign-offs follow each other without a gap. A failed sign-off or check does not stop the
# others; the target fails at the end.
signoff: gds eco eco-1.2 v2-gds v21-gds v22-gds
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory -k -j 3 signoff-releases RUN=$(RUN)
	test "$$(cat $(SIGNOFF_OUT)/ceq_v22.status)" = 0
	test "$$(cat $(SIGNOFF_OUT)/ceq_v21.status)" = 0
	test "$$(cat $(SIGNOFF_OUT)/ceq_v2.status)" = 0
	test "$$(cat $(SIGNOFF_OUT)/ceq.status)" = 0
	test "$$(cat $(SIGNOFF_OUT)/ceq_eco.status)" = 0
	test "$$(cat $(SIGNOFF_OUT)/ceq_eco2.status)" = 0

.PHONY: signoff-releases signoff-2.2 signoff-2.1 signoff-2.0 signoff-1.0 signoff-1.1 signoff-1.2 \
        signoff-checks-2.2 signoff-checks-2.1 signoff-checks-2.0 signoff-checks-1.0 signoff-checks-1.1 \
        signoff-checks-1.2 signoff-bundle-2.2 signoff-bundle-2.1 signoff-bundle-2.0 signoff-bundle-1.0 \
        signoff-bundle-1.1 signoff-bundle-1.2

signoff-releases: signoff-checks-2.2 signoff-checks-2.1 signoff-checks-2.0 signoff-checks-1.0 signoff-checks-1.1 \
  signoff-checks-1.2

# Each bundle is built by a serial make of its own
signoff-bundle-2.2:
	$(MAKE) --no-print-directory -j1 handoff-2.2 RUN=$(RUN)

signoff-bundle-2.1:
	$(MAKE) --no-print-directory -j1 handoff-2.1 RUN=$(RUN)

signoff-bundle-2.0:
	$(MAKE) --no-print-directory -j1 handoff-2.0 RUN=$(RUN)

signoff-bundle-1.0:
	$(MAKE) --no-print-directory -j1 handoff-1.0 RUN=$(RUN)

signoff-bundle-1.1:
	$(MAKE) --no-print-directory -j1 handoff-1.1 RUN=$(RUN)

signoff-bundle-1.2:
	$(MAKE) --no-print-directory -j1 handoff-1.2 RUN=$(RUN)

# The sign-offs, in sequence; a failed one is written to its status file and
# the next one still runs. The sign-off gets none of this make's job slots.
signoff-2.2: signoff-bundle-2.2
	MAKEFLAGS= signoff run signoff/ceq_v22.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ceq_v22 > $(SIGNOFF_OUT)/ceq_v22.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/ceq_v22.status
	tail -3 $(SIGNOFF_OUT)/ceq_v22.log

signoff-2.1: signoff-bundle-2.1 signoff-2.2
	MAKEFLAGS= signoff run signoff/ceq_v21.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ceq_v21 > $(SIGNOFF_OUT)/ceq_v21.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/ceq_v21.status
	tail -3 $(SIGNOFF_OUT)/ceq_v21.log

signoff-2.0: signoff-bundle-2.0 signoff-2.1
	MAKEFLAGS= signoff run signoff/ceq_v2.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ceq_v2 > $(SIGNOFF_OUT)/ceq_v2.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/ceq_v2.status
	tail -3 $(SIGNOFF_OUT)/ceq_v2.log

signoff-1.0: signoff-bundle-1.0 signoff-2.0
	MAKEFLAGS= signoff run signoff/ceq.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ceq > $(SIGNOFF_OUT)/ceq.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/ceq.status
	tail -3 $(SIGNOFF_OUT)/ceq.log

signoff-1.1: signoff-bundle-1.1 signoff-1.0
	MAKEFLAGS= signoff run signoff/ceq_eco.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ceq_eco > $(SIGNOFF_OUT)/ceq_eco.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/ceq_eco.status
	tail -3 $(SIGNOFF_OUT)/ceq_eco.log

signoff-1.2: signoff-bundle-1.2 signoff-1.1
	MAKEFLAGS= signoff run signoff/ceq_eco2.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ceq_eco2 > $(SIGNOFF_OUT)/ceq_eco2.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/ceq_eco2.status
	tail -3 $(SIGNOFF_OUT)/ceq_eco2.log

# Each release's own checks and bundle timing, after its sign-off, by a
# serial make of their own
signoff-checks-2.2: signoff-2.2
	$(MAKE) --no-print-directory -j1 v22-release-checks
	$(MAKE) --no-print-directory -j1 handoff-2.2-check

signoff-checks-2.1: signoff-2.1
	$(MAKE) --no-print-directory -j1 v21-release-checks
	$(MAKE) --no-print-directory -j1 handoff-2.1-check

signoff-checks-2.0: signoff-2.0
	$(MAKE) --no-print-directory -j1 v2-release-checks
	$(MAKE) --no-print-directory -j1 handoff-2.0-check

signoff-checks-1.0: signoff-1.0
	$(MAKE) --no-print-directory -j1 -f checks/checks.mk checks FLOW_BUILD=$(BUILD)
	$(MAKE) --no-print-directory -j1 handoff-1.0-check

signoff-checks-1.1: signoff-1.1
	$(MAKE) --no-print-directory -j1 eco-checks
	$(MAKE) --no-print-directory -j1 handoff-1.1-check

signoff-checks-1.2: signoff-1.2
	$(MAKE) --no-print-directory -j1 eco-1.2-checks
	$(MAKE) --no-print-directory -j1 handoff-1.2-check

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
