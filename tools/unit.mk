# ==============================================================================
# unit.mk
# Unit checks run in the simulator
# ==============================================================================

UNIT_SIMULATOR   := poppy verilate
STATUS_SIMULATOR := poppy sim --top status_tb --timescale 1ns/1ps --threads 1 --seed 1
MAC_SIMULATOR    := poppy sim --top mac_tb --timescale 1ns/1ps --threads 1

.PHONY: unit-solver unit-solver-v2 unit-mac test-status test-status-v2

unit-solver:
	SOLVER_SIMULATOR="$(UNIT_SIMULATOR)" SOLVER_BUILD=build/solver python3 tests/unit/solver/run.py

unit-solver-v2:
	SOLVER_SIMULATOR="$(UNIT_SIMULATOR)" SOLVER_BUILD=build/solver-v2 python3 tests/unit/solver/run.py --rtl rtl/v2

# ------------------------------------------------------------------------------
# MAC unit against release 1.x's
# ------------------------------------------------------------------------------

# Release 2.x's MAC unit moves registers, so it is compared with release 1.x's
# unit in simulation, clock by clock, at two seeds. MAC_ARGS=+over_range adds a
# sum beyond the schedule's range, which must fail.
unit-mac:
	@mkdir -p build/mac
	sed 's/^module ceq_cmac /module ceq_cmac_reference /' rtl/ceq_cmac.sv > build/mac/ceq_cmac_reference.sv
	for seed in 1 2; do \
	  $(MAC_SIMULATOR) rtl/v2/ceq_cmac.sv rtl/v2/ceq_clock_gate.sv tests/unit/solver/clock_gate_cell.sv \
	    build/mac/ceq_cmac_reference.sv tests/unit/mac/mac_tb.sv \
	    +seed=$$seed $(MAC_ARGS) > build/mac/seed_$$seed.log 2>&1; status=$$?; \
	  tail -2 build/mac/seed_$$seed.log; \
	  test $$status -eq 0 && test "$$(tail -1 build/mac/seed_$$seed.log)" = "BENCH PASS" || exit 1; \
	done

# ------------------------------------------------------------------------------
# Status handshake
# ------------------------------------------------------------------------------

test-status:
	python3 tests/status/run.py --simulator "$(STATUS_SIMULATOR)" --log build/status/1.3.log \
	  rtl build/status/1.3

# Release 2.x clocks the transfer register and the APB side's capture through
# clock gates, with scan_en held low. STATUS_V2_RTL and STATUS_V2_OUT run the
# test on another copy of the RTL.
STATUS_V2_RTL ?= rtl/v2
STATUS_V2_OUT ?= build/status/v2

test-status-v2:
	python3 tests/status/run.py --simulator "$(STATUS_SIMULATOR)" --log $(STATUS_V2_OUT).log \
	  --scan-en $(STATUS_V2_RTL) $(STATUS_V2_OUT)
