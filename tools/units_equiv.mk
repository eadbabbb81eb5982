# ==============================================================================
# units_equiv.mk
# Unit equivalence of a release against its predecessor
# ==============================================================================

# Each unit of the candidate release is synthesized alone and proved against
# the golden release's RTL of the same unit. Units below it stay black boxes
# on both sides, so a line covers the unit's own logic, and the lines together
# cover the design. EQUIV_RELEASE names the candidate: release 2.0 against
# release 1.2, or release 2.1 against release 2.0. EQUIV_RTL may name a copy
# of the candidate's RTL folder.
EQUIV_RELEASE ?= 2.0
EQUIV_OUT     ?= build/verify-equiv
EQUIV_THREADS ?= 4
EQUIV_WALL    ?= 1200

# Units built into the units above them, so that those drive their inputs
# as the design does (for example EQUIV_BUILT_IN=ceq_fir)
EQUIV_BUILT_IN ?=

# READY lists what must be built before each side's RTL can be read
ifeq ($(EQUIV_RELEASE),2.0)
EQUIV_GOLDEN           := 1.2
EQUIV_GOLDEN_DESIGN    := eco/design_1.2.json
EQUIV_GOLDEN_READY      = $(ECO_1_2)/rtl/patched
EQUIV_CANDIDATE_DESIGN := designs/ceq_v2.json
EQUIV_RTL              ?= rtl/v2
EQUIV_CANDIDATE_READY   = $(EQUIV_CANDIDATE_FILES)
else ifeq ($(EQUIV_RELEASE),2.1)
EQUIV_GOLDEN           := 2.0
EQUIV_GOLDEN_DESIGN    := designs/ceq_v2.json
EQUIV_GOLDEN_READY      = $(EQUIV_GOLDEN_FILES)
EQUIV_CANDIDATE_DESIGN := designs/ceq_v21.json
EQUIV_RTL              ?= $(V21_BUILD)/rtl
EQUIV_CANDIDATE_READY   = $(EQUIV_RTL)/patched
else
$(error units_equiv.mk: no unit proofs for release $(EQUIV_RELEASE), only 2.0 and 2.1)
endif

equiv_design_files    = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
EQUIV_GOLDEN_FILES    = $(call equiv_design_files,$(EQUIV_GOLDEN_DESIGN))
EQUIV_CANDIDATE_FILES = $(addprefix $(EQUIV_RTL)/,$(notdir $(call equiv_design_files,$(EQUIV_CANDIDATE_DESIGN))))
EQUIV_LIBS            = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(shell cat $(BUILD)/macros/slow_libs.txt 2>/dev/null)

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# Line name, module, the parameters of its instance in the design and those
# that release 1.2 lacks. The work array stands twice, with the words that
# port b reads (Q_READ_B_WORDS and P_READ_B_WORDS of the solver package, in
# decimal), and the MAC units carry the solver's 27-bit tag. Should a
# candidate change a unit's parameters, the line of the unit above it fails,
# since its box is named by them.
EQUIV_UNITS := \
  work_array_q:ceq_work_array:WORDS=40,INDEX_BITS=6:READ_B_WORDS=1099511591696 \
  work_array_p:ceq_work_array:WORDS=32,INDEX_BITS=5:READ_B_WORDS=4294931216 \
  solver:ceq_solver \
  seq:ceq_seq \
  recip:ceq_recip \
  corr:ceq_corr \
  pe_intake:ceq_pe_intake \
  cmac:ceq_cmac:TAG_BITS=27 \
  mac_array:ceq_mac_array:TAG_BITS=27 \
  fir_lane:ceq_fir_lane \
  fir:ceq_fir \
  tap_store:ceq_tap_store \
  chip_buffer:ceq_chip_buffer \
  ingest:ceq_ingest \
  schedule:ceq_schedule \
  apb_regs:ceq_apb_regs \
  cfg_sync:ceq_cfg_sync \
  status_sync:ceq_status_sync \
  ceq:ceq

EQUIV_MODULES = $(sort $(foreach unit,$(EQUIV_UNITS),$(word 2,$(subst :, ,$(unit)))))
EQUIV_NAMES   = $(foreach unit,$(EQUIV_UNITS),$(firstword $(subst :, ,$(unit))))

equiv_fields  = $(subst :, ,$(filter $(1):%,$(EQUIV_UNITS)))
equiv_module  = $(word 2,$(call equiv_fields,$(1)))
equiv_params  = $(subst $(comma), ,$(word 3,$(call equiv_fields,$(1))))
equiv_new     = $(call equiv_params,$(1)) $(subst $(comma), ,$(word 4,$(call equiv_fields,$(1))))
equiv_golden  = $(if $(filter 1.2,$(EQUIV_GOLDEN)),$(call equiv_params,$(1)),$(call equiv_new,$(1)))
equiv_boxes   = $(filter-out $(call equiv_module,$(1)) $(EQUIV_BUILT_IN),$(EQUIV_MODULES))

.PHONY: equiv-units equiv-units-v2 equiv-units-2.1

# Every unit gets its line, and the target fails unless each line is proved
equiv-units equiv-units-v2: $(EQUIV_OUT)/units.txt
	@cat $<
	@! grep -q -v "^unit \| proved " $<

# Release 2.1 against release 2.0 runs in its own folder, with its own copy of
# the patched RTL and of the macro list
EQUIV_2_1 := EQUIV_RELEASE=2.1 EQUIV_OUT=build/verify-equiv-2.1 V21_BUILD=build/verify-equiv-2.1 \
  BUILD=build/verify-equiv-2.1/flow

equiv-units-2.1:
	$(MAKE) --no-print-directory $(EQUIV_2_1) equiv-units

$(EQUIV_OUT)/units.txt: $(foreach name,$(EQUIV_NAMES),$(EQUIV_OUT)/$(name)/line.txt)
	{ printf "%-16s %-18s %-15s %s\n" unit module verdict detail; cat $^; } > $@

# ------------------------------------------------------------------------------
# Port changes between the releases
# ------------------------------------------------------------------------------

# Ports of every module in both releases, and the units that each unit
# instantiates, read from its reference with every other unit boxed
$(EQUIV_OUT)/changes.json: $(EQUIV_GOLDEN_READY) $(EQUIV_CANDIDATE_READY) tools/units_equiv.py \
                           $(BUILD)/macros/macros.mk
	rm -rf $(EQUIV_OUT)/hierarchy
	mkdir -p $(EQUIV_OUT)/hierarchy
	$(SYNTHESIS) ports -o $(EQUIV_OUT)/golden_ports.json $(EQUIV_GOLDEN_FILES) > $(EQUIV_OUT)/golden_ports.log 2>&1
	$(SYNTHESIS) ports -o $(EQUIV_OUT)/candidate_ports.json $(EQUIV_CANDIDATE_FILES) > $(EQUIV_OUT)/candidate_ports.log 2>&1
	for module in $(EQUIV_MODULES); do \
	  boxes=$$(for box in $(EQUIV_MODULES); do test $$box = $$module || echo --blackbox $$box; done); \
	  $(SYNTHESIS) ref --top $$module $$boxes --boxes-by-parameters $(addprefix --lib ,$(EQUIV_LIBS)) \
	    -o $(EQUIV_OUT)/hierarchy/golden_$$module.v $(EQUIV_GOLDEN_FILES) > $(EQUIV_OUT)/hierarchy/golden_$$module.log 2>&1; \
	  $(SYNTHESIS) ref --top $$module $$boxes --boxes-by-parameters $(addprefix --lib ,$(EQUIV_LIBS)) \
	    -o $(EQUIV_OUT)/hierarchy/candidate_$$module.v $(EQUIV_CANDIDATE_FILES) > $(EQUIV_OUT)/hierarchy/candidate_$$module.log 2>&1; \
	done; true
	python3 tools/units_equiv.py changes $(EQUIV_OUT)/golden_ports.json $(EQUIV_OUT)/candidate_ports.json \
	  $(EQUIV_OUT)/hierarchy $@

# ------------------------------------------------------------------------------
# One unit
# ------------------------------------------------------------------------------

# A step that fails leaves its exit code, and the verdict line names the first
# such step, so every unit gets its line. eqcheck refuses paths through links
# and inputs in its working folder, so it runs in the real folder with its
# inputs one level below.
EQUIV_BOX_FLAGS = $$(for box in $$(cat $(@D)/boxes.txt); do echo --blackbox $$box; done)

$(EQUIV_OUT)/%/line.txt: $(EQUIV_OUT)/changes.json tools/synth_unit.tcl $(BUILD)/macros/macros.mk
	rm -rf $(@D)
	mkdir -p $(@D)/in
	python3 tools/units_equiv.py boxes $(@D) --top $(call equiv_module,$*) --changes $< --boxes $(call equiv_boxes,$*) \
	  --built-in $(EQUIV_BUILT_IN)
	$(SYNTHESIS) ref --top $(call equiv_module,$*) $(addprefix -G ,$(call equiv_golden,$*)) $(EQUIV_BOX_FLAGS) \
	  --boxes-by-parameters $(addprefix --lib ,$(EQUIV_LIBS)) -o $(@D)/in/ref.v --findings $(@D)/in/ref.found \
	  --json $(@D)/golden.json $(EQUIV_GOLDEN_FILES) > $(@D)/golden.log 2>&1; echo $$? > $(@D)/golden.rc
	$(SYNTHESIS) ref --top $(call equiv_module,$*) $(addprefix -G ,$(call equiv_new,$*)) $(EQUIV_BOX_FLAGS) \
	  --boxes-by-parameters $(addprefix --lib ,$(EQUIV_LIBS)) -o $(@D)/candidate_ref.v \
	  --json $(@D)/candidate.json $(EQUIV_CANDIDATE_FILES) > $(@D)/candidate.log 2>&1; echo $$? > $(@D)/candidate.rc
	python3 tools/units_equiv.py prepare $(@D) --top $(call equiv_module,$*) \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) --libs $(EQUIV_LIBS)
	test -e $(@D)/stop.txt || { \
	  $(SYNTHESIS) tools/synth_unit.tcl $(call equiv_module,$*) "$(strip $(call equiv_new,$*))" "$$(cat $(@D)/boxes.txt)" \
	    "$$(cat $(@D)/clocks.txt)" $(BUILD)/macros $(@D)/in $(EQUIV_THREADS) $(EQUIV_CANDIDATE_FILES) \
	    > $(@D)/synth.log 2>&1; echo $$? > $(@D)/synth.rc; }
	test -e $(@D)/stop.txt || test "$$(cat $(@D)/synth.rc)" != 0 || { \
	  python3 tools/units_equiv.py tie $(@D) --top $(call equiv_module,$*) > $(@D)/tie.log 2>&1; echo $$? > $(@D)/tie.rc; }
	test -e $(@D)/stop.txt || test "$$(cat $(@D)/synth.rc)$$(cat $(@D)/tie.rc)" != 00 || { \
	  cd $$(realpath $(@D)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > eqcheck.rc; }
	python3 tools/units_equiv.py race $(@D)
	test ! -e $(@D)/job_race.yaml || { \
	  cd $$(realpath $(@D)) && $(EQUIVALENCE) --config job_race.yaml > run_race.log 2>&1; echo $$? > eqcheck_race.rc; }
	python3 tools/units_equiv.py after-reset $(@D)
	test ! -e $(@D)/job_reset.yaml || { \
	  cd $$(realpath $(@D)) && $(EQUIVALENCE) --config job_reset.yaml > run_reset.log 2>&1; echo $$? > eqcheck_reset.rc; }
	python3 tools/units_equiv.py verdict $(@D) --name $* --top $(call equiv_module,$*) > $@.new
	mv $@.new $@
	cat $@
