# ==============================================================================
# compare.mk
# Simulator command of the release comparison
# ==============================================================================

# Four states, with the kit's cell and SRAM models less their specify blocks.
# One thread a run, since the long runs go four side by side. The runner adds
# the seed's stimulus folder as a plusarg.
COMPARE_SIMULATOR = poppy sim --top compare_tb --timescale 1ns/1ps -nospecify --threads 1 --build-threads 1 -f $(COMPARE_SOURCES)
