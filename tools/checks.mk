# ==============================================================================
# checks.mk
# Simulator and layout tool calls of the project's own checks
# ==============================================================================

CHECK_SIMULATOR := poppy
CHECK_LAYOUT    := laypnr

# Four-state simulation of a netlist with the kit's cell models, from X and
# without the models' specify blocks: $(1) top, $(2) sources, $(3) plusargs,
# $(4) log. The simulator exits non-zero on $error.
check_simulate = $(CHECK_SIMULATOR) sim --top $(1) -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) \
  -f $(CHECK_BUILD)/cell_models.f $(2) $(3) > $(4) 2>&1

# An OpenROAD script on a database that the layout tool wrote, which only that
# tool reads: $(1) script, $(2) log
check_layout = $(CHECK_LAYOUT) -exit $(1) > $(2) 2>&1
