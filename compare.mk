# ==============================================================================
# compare.mk
# Releases 1.2 and 2.0 compared side by side
# ==============================================================================

COMPARE             ?= build/compare
COMPARE_SEED        ?= 6
COMPARE_CLOCKS      ?= 300000
COMPARE_LONG_SEEDS  ?= 101-116
COMPARE_LONG_CLOCKS ?= 1000000
COMPARE_JOBS        ?= 4
COMPARE_FAULT_PATCH := tests/faults/compare_stream1_late.patch
COMPARE_V2_FILES    := $(wildcard rtl/v2/*.sv)
COMPARE_SOURCES      = $(COMPARE)/sources.f

.PHONY: compare compare-long compare-fault

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Release 1.2's patched RTL is made by its own rule, in this folder. Its
# modules and packages are then renamed, since both tops are named ceq.
$(COMPARE)/release-1.2.stamp: $(RTL_FILES) $(ECO_PATCH) $(ECO_1_2_PATCH) tb/ceq_tb.sv $(wildcard model/*.py)
	$(MAKE) --no-print-directory eco-rtl-1.2 ECO_1_2=$(COMPARE)/eco-1.2
	touch $@

$(COMPARE)/sources.f: $(COMPARE)/release-1.2.stamp $(COMPARE_V2_FILES) tests/compare/rename.py \
                      designs/ceq_v2.json eco/design_1.2.json
	python3 tests/compare/rename.py --reference $(COMPARE)/eco-1.2/rtl --out $(COMPARE)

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

# The deliberate bug loads stream 1's output registers of release 2.0 a clock
# late. The target passes only if the comparison stops on stream 1.
compare-fault: COMPARE_SOURCES = $(COMPARE)/fault/sources.f
compare-fault: $(COMPARE)/release-1.2.stamp $(COMPARE_FAULT_PATCH)
	rm -rf $(COMPARE)/fault
	mkdir -p $(COMPARE)/fault/rtl/v2
	cp $(COMPARE_V2_FILES) $(COMPARE)/fault/rtl/v2/
	patch -p1 -d $(COMPARE)/fault --no-backup-if-mismatch < $(COMPARE_FAULT_PATCH)
	python3 tests/compare/rename.py --reference $(COMPARE)/eco-1.2/rtl --candidate $(COMPARE)/fault/rtl/v2 \
	  --out $(COMPARE)/fault
	python3 tests/compare/run.py --simulator "$(COMPARE_SIMULATOR)" --build $(COMPARE)/fault/runs \
	  --seeds 1 --clocks 60000 --profile workload --expect-fail chp_s1_i,chp_s1_q --log $(COMPARE)/fault.log
