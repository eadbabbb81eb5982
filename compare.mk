# ==============================================================================
# compare.mk
# Releases compared side by side with their predecessors
# ==============================================================================

COMPARE             ?= build/compare
COMPARE_RELEASE     ?= 2.0
COMPARE_SEED        ?= 6
COMPARE_CLOCKS      ?= 300000
COMPARE_LONG_SEEDS  ?= 101-116
COMPARE_LONG_CLOCKS ?= 1000000
COMPARE_JOBS        ?= 4
COMPARE_V2_FILES    := $(wildcard rtl/v2/*.sv)
COMPARE_SOURCES      = $(COMPARE)/sources.f

.PHONY: compare compare-long compare-fault compare-2.3 compare-2.3-long compare-2.3-fault

# ------------------------------------------------------------------------------
# Release pairs
# ------------------------------------------------------------------------------

# COMPARE_RELEASE names the candidate, and its predecessor is the reference.
# Release 2.0 here is rtl/v2, release 2.0's RTL with the slot and swap rules
# of releases 1.3 and 2.3. READY lists what must be built before each side's
# RTL can be read. Of the fault patches the first that applies to the
# candidate's RTL is taken, since release 2.3's chip registers may or may not
# stand behind a gate.
ifeq ($(COMPARE_RELEASE),2.0)
COMPARE_REFERENCE        := 1.3
COMPARE_REFERENCE_RTL    := rtl
COMPARE_REFERENCE_DESIGN := design.json
COMPARE_REFERENCE_READY  := $(RTL_FILES)
COMPARE_CANDIDATE_RTL    := rtl/v2
COMPARE_CANDIDATE_DESIGN := designs/ceq_v2.json
COMPARE_CANDIDATE_READY  := $(COMPARE_V2_FILES)
COMPARE_FAULT_PATCHES    := tests/faults/compare_stream1_late.patch
else ifeq ($(COMPARE_RELEASE),2.3)
COMPARE_REFERENCE        := 2.0
COMPARE_REFERENCE_RTL    := rtl/v2
COMPARE_REFERENCE_DESIGN := designs/ceq_v2.json
COMPARE_REFERENCE_READY  := $(COMPARE_V2_FILES)
COMPARE_CANDIDATE_RTL    := $(V21_BUILD)/rtl
COMPARE_CANDIDATE_DESIGN := designs/ceq_v21.json
COMPARE_CANDIDATE_READY  := $(V21_BUILD)/rtl/patched
COMPARE_FAULT_PATCHES    := tests/faults/compare_stream1_late.patch
else
$(error compare.mk: no comparison for release $(COMPARE_RELEASE), only 2.0 and 2.3)
endif

COMPARE_RENAME := --reference $(COMPARE_REFERENCE_RTL) --reference-design $(COMPARE_REFERENCE_DESIGN) \
  --reference-release $(COMPARE_REFERENCE) --candidate-design $(COMPARE_CANDIDATE_DESIGN) \
  --candidate-release $(COMPARE_RELEASE)

# Release 2.3 against rtl/v2 runs the same targets in its own folder, with
# its own copy of the patched RTL
COMPARE_2_3 := COMPARE=build/compare-2.3 COMPARE_RELEASE=2.3 V21_BUILD=build/compare-2.3

compare-2.3 compare-2.3-long compare-2.3-fault:
	$(MAKE) --no-print-directory $(COMPARE_2_3) $(subst -2.3,,$@)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The reference's modules and packages are renamed, since both tops are
# named ceq.
$(COMPARE)/sources.f: $(COMPARE_REFERENCE_READY) $(COMPARE_CANDIDATE_READY) tests/compare/rename.py \
                      $(COMPARE_REFERENCE_DESIGN) $(COMPARE_CANDIDATE_DESIGN)
	python3 tests/compare/rename.py $(COMPARE_RENAME) --candidate $(COMPARE_CANDIDATE_RTL) --out $(COMPARE)

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# One short seed of random traffic with resets, as run in CI
compare: $(COMPARE)/sources.f
	python3 tests/compare/run.py --simulator "$(COMPARE_SIMULATOR)" --build $(COMPARE)/short \
	  --seeds $(COMPARE_SEED) --clocks $(COMPARE_CLOCKS) --profile random --log $(COMPARE)/short.log

# Of every five seeds one replays the locked workload's sets back to back, one
# has a reset about every 15,000 clocks, and three are random. One line a
# seed goes to the log.
compare-long: $(COMPARE)/sources.f
	python3 tests/compare/run.py --simulator "$(COMPARE_SIMULATOR)" --build $(COMPARE)/long \
	  --seeds $(COMPARE_LONG_SEEDS) --clocks $(COMPARE_LONG_CLOCKS) --profile mixed --jobs $(COMPARE_JOBS) \
	  --log $(COMPARE)/long.log

# The deliberate bug loads stream 1's output registers of the candidate a
# clock late. The target passes only if the comparison stops on stream 1.
compare-fault: COMPARE_SOURCES = $(COMPARE)/fault/sources.f
compare-fault: $(COMPARE_REFERENCE_READY) $(COMPARE_CANDIDATE_READY) $(COMPARE_FAULT_PATCHES)
	rm -rf $(COMPARE)/fault
	mkdir -p $(COMPARE)/fault/rtl/v2
	cp $(COMPARE_CANDIDATE_RTL)/*.sv $(COMPARE)/fault/rtl/v2/
	for patch in $(COMPARE_FAULT_PATCHES) none; do \
	  test $$patch != none || { echo "compare-fault: no fault patch applies to release $(COMPARE_RELEASE)"; exit 1; }; \
	  if patch -p1 -d $(COMPARE)/fault --dry-run --silent < $$patch > /dev/null 2>&1; then \
	    patch -p1 -d $(COMPARE)/fault --no-backup-if-mismatch < $$patch; echo "compare-fault: $$patch applied"; break; \
	  fi; \
	done
	python3 tests/compare/rename.py $(COMPARE_RENAME) --candidate $(COMPARE)/fault/rtl/v2 --out $(COMPARE)/fault
	python3 tests/compare/run.py --simulator "$(COMPARE_SIMULATOR)" --build $(COMPARE)/fault/runs \
	  --seeds 1 --clocks 60000 --profile workload --expect-fail chp_s1_i,chp_s1_q --log $(COMPARE)/fault.log
