# ==============================================================================
# unit.mk
# Unit checks run in the simulator
# ==============================================================================

UNIT_SIMULATOR   := poppy verilate
STATUS_SIMULATOR := poppy sim --top status_tb --timescale 1ns/1ps --threads 1 --seed 1

.PHONY: unit-solver test-status test-status-release

unit-solver:
	SOLVER_SIMULATOR="$(UNIT_SIMULATOR)" SOLVER_BUILD=build/solver python3 tests/unit/solver/run.py

# ------------------------------------------------------------------------------
# Status handshake
# ------------------------------------------------------------------------------

test-status: eco-rtl
	python3 tests/status/run.py --simulator "$(STATUS_SIMULATOR)" --log build/status/patched.log \
	  $(ECO)/rtl build/status/patched

# Release 1.0's RTL must show the fault. A simulation that gives no result
# fails this target too, because it is not a catch.
test-status-release:
	python3 tests/status/run.py --simulator "$(STATUS_SIMULATOR)" --log build/status/release.log \
	  --expect-fault rtl build/status/release
