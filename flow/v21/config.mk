# ==============================================================================
# config.mk
# Flow settings of release 2.1 by stage
# ==============================================================================

# Release 2.0's settings hold unless changed below
include $(dir $(DESIGN_CONFIG))../v2/config.mk

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Release 2.0's routing layers, with more Metal2 capacity for the tree's trunk
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/v21/fastroute.tcl

# Every pin keeps release 2.0's place
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/v21/pins.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Release 2.0's tree had 2,766 cells in 34 levels for 7,409 flip-flops, and
# took 7.57 mW, a fifth of the block. Its leaves aimed at the libraries' slew
# of 84 ps, and its repeaters stood at the delay optimum of about 150 um
# (0.0043 ns of drive time constant against 2.49 ohm and 0.145 fF per um of
# clock wire). The flip-flops' clock power is flat up to 170 ps of input
# slew, and the sign-off allows 150 ps at the typical corner, so the leaves
# aim at 130 ps at the slow corner. At that aim a buf_8 drives 400 um of clock
# wire, which sets the repeater distance. Fan-out and skew stay release 2.0's.
export CTS_MAX_SLEW     = 0.13
export CTS_BUF_DISTANCE = 400

# Release 2.0's mean register arrivals are restored by root delays, and the
# constraints are then read again for repair. The chains are measured on the
# routed layout: release 2.1's chain left release 2.3's tree 166 ps early on
# clk and 173 ps early on pclk at the slow corner, and these bring both within
# 20 ps at both corners (run r32).
export POST_CTS_TCL          = $(PROJECT_DIR)/flow/v21/clock_tree.tcl
export CLOCK_ROOT_DELAY_CLK  = sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
export CLOCK_ROOT_DELAY_PCLK = sg13g2_buf_2

# ------------------------------------------------------------------------------
# Spare cells and port cells
# ------------------------------------------------------------------------------

# Spare flip-flops are left off the clock tree (tie) or kept on it (tree)
export PRE_RESIZE_TCL    = $(PROJECT_DIR)/flow/v21/spares.tcl
export SPARE_FLOP_CLOCKS ?= tie

# Trial layouts may put the port buffers at the places of release 2.0's port
# cells, moved there after global placement (placed) or fixed there before
# it (fixed). Release 2.1's layout is made without.
PORT_CELL_PLACES ?=
export PORT_CELL_PLACES
ifneq ($(PORT_CELL_PLACES),)
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/v21/resize.tcl
endif
ifeq ($(PORT_CELL_PLACES),fixed)
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/v21/port_buffers.tcl
export DONT_BUFFER_PORTS    = 1
endif

# ------------------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------------------

# Cells off the critical paths may be downsized after the tree's repair, down
# to this setup slack at placement. On the layout with the stage gates and tied
# spares, a margin of 0.4 ns downsized 880 cells and rebuilt 46 logic cones
# for 0.05 mW and 0.8 ns of setup slack, so the sizes stay as repaired.
export SIZING_SETUP_MARGIN ?=
