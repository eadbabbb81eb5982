# ==============================================================================
# unit.mk
# Unit checks run in the simulator
# ==============================================================================

UNIT_SIMULATOR := poppy verilate

.PHONY: unit-solver

unit-solver:
	SOLVER_SIMULATOR="$(UNIT_SIMULATOR)" SOLVER_BUILD=build/solver python3 tests/unit/solver/run.py
