# ==============================================================================
# v22.mk
# Release 2.3's port-timing change, checks and bundle
# ==============================================================================

# Release 2.3 is the routed database of release 2.1's flow with its interface
# logic changed to release 2.0's places, cells and clock arrivals, as release
# 2.2 changed release 2.1's. Its RTL and netlist logic are those of the routed
# database.
V22_BUILD ?= build/v22

.PHONY: v22-places v22-clocks v22-cells v22-arrivals v22-hold

v22-places: v21-gds
	$(MAKE) --no-print-directory $(V22_BUILD)/steps/places.odb

v22-clocks: v22-places
	$(MAKE) --no-print-directory $(V22_BUILD)/steps/clocks.odb

v22-cells: v22-clocks
	$(MAKE) --no-print-directory $(V22_BUILD)/steps/cells.odb

# ------------------------------------------------------------------------------
# Drop-in checks of one step
# ------------------------------------------------------------------------------

# make v22-judge STEP=places builds the step's parasitics and timing models,
# signs off its slack, and holds it to release 2.0's arrivals and models.
# Every check runs, and the target fails at the end if any failed.
STEP ?= places

V22_JUDGE := $(V22_BUILD)/judge/$(STEP)

V22_JUDGE_BUNDLE := HANDOFF=$(V22_JUDGE)/bundle HANDOFF_DATABASE=$(V22_JUDGE)/layout/step.odb \
  HANDOFF_DEF=$(V22_JUDGE)/layout/final.def HANDOFF_DESIGN=designs/ceq_v21.json \
  HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/v22-$(STEP) HANDOFF_RUN=step

.PHONY: v22-judge

v22-judge:
	rm -rf $(V22_JUDGE)
	mkdir -p $(V22_JUDGE)/layout
	cp $(V22_BUILD)/steps/$(STEP).def $(V22_JUDGE)/layout/final.def
	cp $(V22_BUILD)/steps/$(STEP).odb $(V22_JUDGE)/layout/step.odb
	ln -s $(CURDIR)/$(V21_BUILD)/synth $(V22_JUDGE)/layout/synth
	ln -s $(CURDIR)/$(V21_BUILD)/final.gds $(V22_JUDGE)/layout/final.gds
	python3 scripts/port_distance.py $(V22_BUILD)/steps/$(STEP).def --show pe_last pe_valid
	status=0; \
	MAKEFLAGS= signoff run signoff/ceq_v23.toml -D layout=$(V22_JUDGE)/layout -D design_file=$(V21_DESIGN) \
	  --only parasitics,slack -j 4 --out $(SIGNOFF_OUT)/v22-$(STEP) > $(V22_JUDGE)/signoff.log 2>&1 || status=1; \
	grep "PASS\|FAIL\|figures:" $(V22_JUDGE)/signoff.log | tail -4; \
	$(MAKE) --no-print-directory -j3 $(V22_JUDGE_BUNDLE) \
	  $(foreach corner,slow typical fast,$(V22_JUDGE)/bundle/lib/ceq_$(corner).lib) > $(V22_JUDGE)/bundle.log 2>&1 \
	  || { tail -5 $(V22_JUDGE)/bundle.log; status=1; }; \
	$(MAKE) --no-print-directory -k -j3 $(V22_JUDGE_BUNDLE) handoff-check-model-slow handoff-check-model-typical \
	  handoff-check-model-fast || status=1; \
	$(MAKE) --no-print-directory -f checks/checks.mk check-arrivals CHECK_DESIGN=$(V21_DESIGN) \
	  DROPIN_DATABASE=$(V22_JUDGE)/layout/step.odb DROPIN_SPEF_DIR=$(V22_JUDGE)/bundle/spef \
	  DROPIN_BUILD=$(V22_JUDGE)/dropin > $(V22_JUDGE)/arrivals.txt 2>&1 || status=1; \
	$(MAKE) --no-print-directory -f checks/checks.mk check-models CHECK_DESIGN=$(V21_DESIGN) \
	  DROPIN_LIB_DIR=$(V22_JUDGE)/bundle/lib > $(V22_JUDGE)/models.txt 2>&1 || status=1; \
	$(MAKE) --no-print-directory $(V22_REGISTERS); \
	$(MAKE) --no-print-directory -f checks/checks.mk check-register-arrivals DROPIN_REGISTERS=$(V22_REGISTERS) \
	  DROPIN_BUILD=$(V22_JUDGE)/dropin > $(V22_JUDGE)/registers.txt 2>&1 || status=1; \
	tail -n 1 $(V22_JUDGE)/arrivals.txt $(V22_JUDGE)/models.txt $(V22_JUDGE)/registers.txt; \
	exit $$status

# The table of every step's figures, from the judged steps and the change's
# logs
.PHONY: v22-steps-table

v22-steps-table:
	python3 scripts/v22_steps.py --build $(V22_BUILD) --signoff $(SIGNOFF_OUT) $(V22_STEPS)

# ------------------------------------------------------------------------------
# Arrivals that the arrivals step starts from
# ------------------------------------------------------------------------------

# Every register's clock arrival at the slow and fast corners on the cells
# step, from its extracted parasitics, and on release 2.0's routed design
# (views/2.0/arrivals). arrivals.tsv holds both slow files, so that the
# arrivals step is made again when either changes.
V22_PLAN := $(V22_BUILD)/plan

V22_PLAN_BUNDLE := HANDOFF=$(V22_PLAN)/bundle HANDOFF_DATABASE=$(V22_BUILD)/steps/cells.odb \
  HANDOFF_DEF=$(V22_BUILD)/steps/cells.def HANDOFF_DESIGN=designs/ceq_v21.json

V22_REFERENCE := views/2.0/arrivals

$(V22_PLAN)/arrivals.tsv: $(V22_BUILD)/steps/cells.odb $(V22_REFERENCE)/slow.tsv $(V22_REFERENCE)/fast.tsv
	rm -rf $(V22_PLAN)
	mkdir -p $(V22_PLAN)
	$(MAKE) --no-print-directory -j2 $(V22_PLAN_BUNDLE) $(V22_PLAN)/bundle/spef/ceq_slow.spef $(V22_PLAN)/bundle/spef/ceq_fast.spef
	$(MAKE) --no-print-directory -f checks/checks.mk check-arrivals CHECK_DESIGN=$(V21_DESIGN) \
	  DROPIN_DATABASE=$(V22_BUILD)/steps/cells.odb DROPIN_SPEF_DIR=$(V22_PLAN)/bundle/spef DROPIN_BUILD=$(V22_PLAN) \
	  || true
	test -s $(V22_PLAN)/arrivals/slow.tsv
	cp $(V22_PLAN)/arrivals/slow.tsv $(V22_PLAN)/measured_slow.tsv
	cp $(V22_PLAN)/arrivals/fast.tsv $(V22_PLAN)/measured_fast.tsv
	grep -v '^#' $(V22_REFERENCE)/slow.tsv > $(V22_PLAN)/reference_slow.tsv
	grep -v '^#' $(V22_REFERENCE)/fast.tsv > $(V22_PLAN)/reference_fast.tsv
	cat $(V22_PLAN)/measured_slow.tsv $(V22_PLAN)/reference_slow.tsv > $@

# Hold is repaired on the extracted parasitics of the step before, since at
# the macros' data pins the placement estimate was 67 ps kinder than the
# extraction (run r30, second try)
$(V22_BUILD)/extract/%/spef.sha: $(V22_BUILD)/steps/%.odb
	rm -rf $(V22_BUILD)/extract/$*
	$(MAKE) --no-print-directory -j2 HANDOFF=$(V22_BUILD)/extract/$* HANDOFF_DEF=$(V22_BUILD)/steps/$*.def \
	  HANDOFF_DESIGN=$(V21_DESIGN) $(V22_BUILD)/extract/$*/spef/ceq_slow.spef $(V22_BUILD)/extract/$*/spef/ceq_fast.spef
	sha256sum $(V22_BUILD)/extract/$*/spef/ceq_slow.spef $(V22_BUILD)/extract/$*/spef/ceq_fast.spef > $@

.PHONY: v22-arrivals v22-hold v22-shift

v22-arrivals: v22-cells
	$(MAKE) --no-print-directory $(V22_BUILD)/steps/arrivals.odb

v22-hold: v22-arrivals
	$(MAKE) --no-print-directory $(V22_BUILD)/steps/hold.odb

v22-shift: v22-hold
	$(MAKE) --no-print-directory $(V22_BUILD)/steps/shift.odb

# ------------------------------------------------------------------------------
# Layout and picture
# ------------------------------------------------------------------------------

.PHONY: v22-gds

v22-gds: v22-shift
	$(MAKE) --no-print-directory $(V22_BUILD)/final.def $(V22_BUILD)/ceq_routed.png

$(V22_BUILD)/ceq_routed.png: $(V22_BUILD)/final.def flow/picture.tcl
	PICTURE_MACROS=$(V21_BUILD)/macros PICTURE_DEF=$(V22_BUILD)/final.def PICTURE_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(V22_BUILD)/picture_routed.log 2>&1
	convert $@ -colors 32 $@

# ------------------------------------------------------------------------------
# Hand-off bundle
# ------------------------------------------------------------------------------

# Release 2.3 is the newest release, so make handoff builds its bundle. It
# is a drop-in for releases 2.0, 2.1 and 2.2.
HANDOFF_2_3 := HANDOFF=build/handoff-2.3 HANDOFF_RESULTS=$(V22_BUILD)/orfs/results/ihp-sg13g2/ceq/v22 \
  HANDOFF_DESIGN=$(V21_DESIGN) HANDOFF_VIEWS=views/2.3 HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/ceq_v23

.PHONY: handoff handoff-check handoff-views handoff-2.3 handoff-2.3-check handoff-2.3-views

handoff: handoff-2.3

handoff-check: handoff-2.3-check

handoff-views: handoff-2.3-views

handoff-2.3: v22-gds
	$(MAKE) --no-print-directory handoff-bundle $(HANDOFF_2_3) HANDOFF_RUN=$(RUN)

handoff-2.3-check:
	$(MAKE) --no-print-directory handoff-bundle-check $(HANDOFF_2_3)

handoff-2.3-views:
	$(MAKE) --no-print-directory handoff-bundle-views $(HANDOFF_2_3)

# ------------------------------------------------------------------------------
# Own checks of the release
# ------------------------------------------------------------------------------

# The layout checks of release 2.1's flow on the changed layout, the clock report,
# the edge diodes and the views against the layout, then the bundle against
# release 2.0's views as a drop-in, with each interface register's arrival
V22_REGISTERS := $(V22_BUILD)/interface_registers.txt

.PHONY: v22-checks v22-release-checks v22-dropin-checks v22-signoff

$(V22_REGISTERS): flow/v22/interface_2.0.tcl
	@mkdir -p $(@D)
	awk '$$1 ~ /register$$/ { gsub(/[{}\\]/, "", $$2); print $$2 }' $< > $@

v22-checks: v22-gds
	$(MAKE) --no-print-directory -f checks/checks.mk check-withdrawn check-read check-scan check-xprop \
	  FLOW_BUILD=$(V22_BUILD) FLOW_RESULTS=$(V22_BUILD)/orfs/results/ihp-sg13g2/ceq/v22 CHECK_DESIGN=$(V21_DESIGN) \
	  CHECK_BUILD=build/checks-v23

v22-release-checks: v22-checks
	$(MAKE) --no-print-directory -f checks/checks.mk check-clocks check-diodes check-views \
	  FLOW_BUILD=$(V22_BUILD) FLOW_RESULTS=$(V22_BUILD)/orfs/results/ihp-sg13g2/ceq/v22 CHECK_DESIGN=$(V21_DESIGN) \
	  CHECK_BUILD=build/checks-v23 VIEWS_BUNDLE=build/handoff-2.3 VIEWS_RTL=$(V21_BUILD)/rtl/ceq.sv \
	  CLOCK_SPEF_DIR=build/handoff-2.3/spef
	$(MAKE) --no-print-directory v22-dropin-checks

# Every check runs, and the target fails at the end if any failed. The
# models' miss is listed in signoff/pending as dropin_models_2.3.
V22_DROPIN := CHECK_DESIGN=$(V21_DESIGN) DROPIN_BUNDLE=build/handoff-2.3 DROPIN_VIEWS=views/2.0 \
  DROPIN_BUILD=build/checks-v23/dropin

# The models' miss counts as run only with every corner read and the
# comparison's result line written
V22_MODELS_LOG := build/checks-v23/dropin/models.txt
V22_MODELS_RAN := { grep -q "^MODELS FAIL: [0-9]" $(V22_MODELS_LOG) && ! grep -q " not read" $(V22_MODELS_LOG); }

v22-dropin-checks: $(V22_REGISTERS)
	@mkdir -p build/checks-v23/dropin
	status=0; \
	$(MAKE) --no-print-directory -k -f checks/checks.mk check-abstract check-arrivals $(V22_DROPIN) || status=1; \
	$(MAKE) --no-print-directory -f checks/checks.mk check-models $(V22_DROPIN) > $(V22_MODELS_LOG) 2>&1; \
	result=$$?; cat $(V22_MODELS_LOG); \
	$(call own_check_verdict,dropin_models_2.3,$$result,$(V22_MODELS_RAN)) || status=1; \
	$(MAKE) --no-print-directory -f checks/checks.mk check-register-arrivals DROPIN_REGISTERS=$(V22_REGISTERS) \
	  DROPIN_BUILD=build/checks-v23/dropin || status=1; \
	exit $$status

v22-signoff: v22-gds
	signoff run signoff/ceq_v23.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ceq_v23
	$(MAKE) --no-print-directory v22-release-checks

# ------------------------------------------------------------------------------
# Early sign-off
# ------------------------------------------------------------------------------

# The change places nothing anew, so release 2.3's constraints and taps are
# judged on the placed design of release 2.1's flow, which the change starts
# from after routing
.PHONY: v22-early

v22-early: $(V21_BUILD)/rtl/patched
	$(MAKE) --no-print-directory $(V21_FLOW) $(V21_BUILD)/placed.def
	signoff run signoff/ceq_v23.toml -j 8 --early $(V21_BUILD)/placed.def --out build/signoff/v23-early
