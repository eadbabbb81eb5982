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
include v13.mk
include v21.mk
include activity.mk
include compare.mk
include proofs.mk
include doc.mk
include v22.mk
include tools/v22.mk
include tools/unit.mk
include tools/units.mk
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
	signoff run signoff/ceq_v13.toml --early $(BUILD)/placed.def --out build/signoff/early

# The test command of continuous integration
ci:
	python3 scripts/ci.py

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole sign-off runs in both modes at every corner, then the project's own
# checks run on the same layout, and either failing fails the target, except
# for an own check's miss listed in signoff/pending (own_check_verdict).
# The hand-off views are built first, since the sign-off holds the committed
# ones equal to them. The bundle's timing is then compared with the
# sign-off's report. SIGNOFF_FLAGS may add --release or --record, and RUN
# names the run in the bundles' manifests, which otherwise name none.
#
# One sign-off runs at a time, each on 8 cores. Release 2.3 is signed off
# first, then release 1.3. Each release's own checks and bundle timing run
# beside the next release's sign-off, and the bundles are built ahead, so the
# sign-offs follow each other without a gap. A failed sign-off or check does
# not stop the other; the target fails at the end.
signoff: gds v22-gds
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory -k -j 3 signoff-releases RUN=$(RUN)
	test "$$(cat $(SIGNOFF_OUT)/ceq_v23.status)" = 0
	test "$$(cat $(SIGNOFF_OUT)/ceq_v13.status)" = 0

# An own check's miss listed in signoff/pending under the check's key leaves
# the target open, as the sign-off leaves its listed items, and fails a run
# with --release, where nothing may be open. A check that did not run to its
# result line fails, listed or not, and a listed check that passes fails,
# since its row must then be removed. Arguments: key, exit status, and a
# command that succeeds when the check's log holds its result.
own_check_verdict = ( key=$(1); result=$(2); \
  listed=0; grep -q "^$$key " signoff/pending && listed=1; \
  release=0; case " $(SIGNOFF_FLAGS) " in *" --release "*) release=1;; esac; \
  if [ $$result -eq 0 ] && [ $$listed -eq 1 ]; then echo "OWN CHECK FAIL: $$key passes, remove its row from signoff/pending"; exit 1; fi; \
  if [ $$result -eq 0 ]; then exit 0; fi; \
  if ! $(3); then echo "OWN CHECK FAIL: $$key did not run to its result"; exit 1; fi; \
  if [ $$listed -eq 1 ] && [ $$release -eq 0 ]; then echo "OWN CHECK OPEN: $$key misses as listed in signoff/pending"; exit 0; fi; \
  if [ $$listed -eq 1 ]; then echo "OWN CHECK FAIL: $$key misses and a release run allows nothing open"; else echo "OWN CHECK FAIL: $$key"; fi; \
  exit 1 )

.PHONY: signoff-releases signoff-2.3 signoff-1.3 signoff-checks-2.3 signoff-checks-1.3 \
        signoff-bundle-2.3 signoff-bundle-1.3

signoff-releases: signoff-checks-2.3 signoff-checks-1.3

# Each bundle is built by a serial make of its own
signoff-bundle-2.3:
	$(MAKE) --no-print-directory -j1 handoff-2.3 RUN=$(RUN)

signoff-bundle-1.3:
	$(MAKE) --no-print-directory -j1 handoff-1.3 RUN=$(RUN)

# The sign-offs, in sequence; a failed one is written to its status file and
# the next one still runs. The sign-off gets none of this make's job slots.
signoff-2.3: signoff-bundle-2.3
	MAKEFLAGS= signoff run signoff/ceq_v23.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ceq_v23 > $(SIGNOFF_OUT)/ceq_v23.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/ceq_v23.status
	tail -3 $(SIGNOFF_OUT)/ceq_v23.log

signoff-1.3: signoff-bundle-1.3 signoff-2.3
	MAKEFLAGS= signoff run signoff/ceq_v13.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ceq_v13 > $(SIGNOFF_OUT)/ceq_v13.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/ceq_v13.status
	tail -3 $(SIGNOFF_OUT)/ceq_v13.log

# Each release's own checks and bundle timing, after its sign-off, by a
# serial make of their own
signoff-checks-2.3: signoff-2.3
	$(MAKE) --no-print-directory -j1 v22-release-checks
	$(MAKE) --no-print-directory -j1 handoff-2.3-check

signoff-checks-1.3: signoff-1.3
	$(MAKE) --no-print-directory -j1 v13-checks
	$(MAKE) --no-print-directory -j1 handoff-1.3-check

signoff-quick: gds
	signoff run signoff/ceq_v13.toml --only slack,electrical --out $(SIGNOFF_OUT)/quick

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
