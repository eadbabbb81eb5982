# ==============================================================================
# activity.mk
# Simulator command of the stage and bank activity run
# ==============================================================================

# Four states, with the kit's cell and SRAM models less their specify blocks,
# on four threads. The target adds the defines and the test.
ACTIVITY_SIMULATOR = poppy sim --top ceq_tb --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 \
  -f $(ACTIVITY)/sources.f
