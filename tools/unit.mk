# ==============================================================================
# unit.mk
# Unit checks run in the simulator
# ==============================================================================

UNIT_SIMULATOR   := poppy verilate
STATUS_SIMULATOR := poppy sim --top status_tb --timescale 1ns/1ps --threads 1 --seed 1

.PHONY: unit-solver test-status test-status-1.1 test-status-release

unit-solver:
	SOLVER_SIMULATOR="$(UNIT_SIMULATOR)" SOLVER_BUILD=build/solver python3 tests/unit/solver/run.py

# ------------------------------------------------------------------------------
# Status handshake
# ------------------------------------------------------------------------------

test-status: eco-rtl-1.2
	python3 tests/status/run.py --simulator "$(STATUS_SIMULATOR)" --log build/status/1.2.log \
	  $(ECO_1_2)/rtl build/status/1.2

# Release 1.1's RTL must show P4 and release 1.0's P1, each in its own case
# groups and nothing else. A simulation that gives no result fails these
# targets too, because it is not a catch.
test-status-1.1: eco-rtl
	python3 tests/status/run.py --simulator "$(STATUS_SIMULATOR)" --log build/status/1.1.log \
	  --expect-fault P4 $(ECO)/rtl build/status/1.1

test-status-release:
	python3 tests/status/run.py --simulator "$(STATUS_SIMULATOR)" --log build/status/release.log \
	  --expect-fault P1 rtl build/status/release
