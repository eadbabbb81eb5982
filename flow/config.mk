# ==============================================================================
# config.mk
# Flow settings of the equalizer by stage
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
CEQ_BUILD   ?= $(PROJECT_DIR)/build/flow

include $(CEQ_BUILD)/macros/macros.mk

export DESIGN_NAME     = ceq
export DESIGN_NICKNAME = ceq
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

export CORNERS = slow fast

export ADDITIONAL_LEFS       = $(MACRO_LEFS)
export ADDITIONAL_GDS        = $(MACRO_GDS)
export ADDITIONAL_SLOW_LIBS  = $(MACRO_SLOW_LIBS)
export ADDITIONAL_FAST_LIBS  = $(MACRO_FAST_LIBS)
export ADDITIONAL_TYP_LIBS   = $(MACRO_TYP_LIBS)

# Decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(CEQ_BUILD)/synth/ceq.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/ceq_func.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MAKE_TRACKS        = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL      = $(PROJECT_DIR)/flow/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ------------------------------------------------------------------------------
# Macros and power grid
# ------------------------------------------------------------------------------

export MACRO_PLACE_HALO    = 40 40
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(PROJECT_DIR)/flow/v13/pins.tcl
export IO_PLACER_H                   = Metal3
export IO_PLACER_V                   = Metal2

# Timing-driven placement removes buffers, the scan_en tree among them
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1

# The free core is 48% full after placement. A target of 0.58 keeps the dense
# decode and operand logic of the solver band near that, where 0.65 packed it
# to 97% of what detailed routing can fill and 0.60 left release 1.3's global
# route 11 tracks over in the read-register and operand logic (run r31).
export PLACE_DENSITY = 0.58

# The placer swells cells until its routes fill 80% of the adjusted capacity,
# which leaves room for the tree, the repair buffers and the diodes that come
# after it. At 85% with a target of 0.58 three single tracks stayed over.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.80

# Spare clusters are placed after global placement and kept by every repair
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/spares.tcl

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# Liberty's fan-out limit of 8 binds the tree's leaves, and the root needs
# buffers along its long wires. The skew bound keeps every port register
# within 0.5 ns of the mean arrival, since the tree spends skew on timing
# without one. The tree builder's arguments are made from these three in the
# flow's tool settings.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export CTS_MAX_SKEW     = 0.40

# The SRAM clock pins stay on the register tree under the same skew target,
# which clocks them slightly ahead of the registers' mean. The 512x64 read
# path keeps its margin that way, and the SRAMs' long hold times are left to
# repair rather than to a separate macro tree.

# Port budgets count from the built tree, so repair waits for the constraints
# to be read again in the hook
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/clock_repair.tcl
export FUNCTIONAL_SDC         = $(SDC_FILE)

export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(MACRO_FAST_LIBS)

# The SRAMs' hold times need margin at the fast corner
export HOLD_SLACK_MARGIN = 0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Inputs get their diodes before the first global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/edge_diodes.tcl

# Antennas are repaired after global and after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
