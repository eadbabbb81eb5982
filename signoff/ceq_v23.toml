# ==============================================================================
# ceq_v23.toml
# Sign-off configuration of release 2.3, with release 2.0's port timing
# ==============================================================================

include = "signoff/ceq_v21.limits.toml"
design  = "$design_file"

# Release 2.3 is laid out by release 2.1's flow (build/v21) and changed on
# that routed database for release 2.0's port timing (build/v22), as release
# 2.2 was. A step of the change is judged from a folder of its own with
# -D layout=FOLDER.
[vars]
layout      = "build/v22"
design_file = "designs/ceq_v21.json"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

[files]
synth = "$layout/synth/ceq.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

[[rebuilt]]
committed = "views/2.3/ceq.lef"
built     = "build/handoff-2.3/lef/ceq.lef"

[[rebuilt]]
committed = "views/2.3/ceq_*.lib"
built     = "build/handoff-2.3/lib/ceq_*.lib"

# ------------------------------------------------------------------------------
# Change on the routed database of release 2.1's flow
# ------------------------------------------------------------------------------

[frozen]
start  = "build/v21/final.def"
keep   = ["logic", "pins", "pin_order", "outline"]
reason = "release 2.3 moves the port cells and edge diodes of release 2.1's flow to release 2.0's places, gives the port cells release 2.0's masters, reconnects port register clock pins and adds buffers and delay cells, without a change of function"

# The change's own count on the routed database of release 2.1's flow (run
# r32). The hold repair adds delay cells, and the arrivals step adds a cell
# ahead of 17 port registers' clock pins.
[[goal]]
figure = "cells_added"
max    = 51

# Nothing is taken out
[[goal]]
figure = "cells_removed"
max    = 0

# 26 port cells take release 2.0's master, the rest are sized by the repairs
[[goal]]
figure = "cells_resized"
max    = 42

# The port cells and edge diodes at release 2.0's places, with the cells
# that legalization moved aside, as the frozen check counts them. The scan
# port cells stay.
[[goal]]
figure = "cells_moved"
max    = 192

# The nets of every moved, resized or added cell and of each clock pin
# that changed its leaf
[[goal]]
figure = "nets_rerouted"
max    = 512

# ------------------------------------------------------------------------------
# Aims of the release
# ------------------------------------------------------------------------------

# Release 2.1's aim, kept
[[goal]]
figure = "power_mw"
max    = 33.0

[[goal]]
figure = "synth_cells"
max    = 40000

# The changed layout's figures at its first sign-off (run r32) less 20 ps,
# so that a rebuild or a later change that costs more is seen
[[goal]]
figure = "setup_slack_ns"
min    = 1.330

[[goal]]
figure = "hold_slack_ns"
min    = 0.039

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Ports without a functional budget in the specification
# ------------------------------------------------------------------------------

# The specification gives the scan ports a budget in mode shift alone. In mode
# func they carry no data, but are timed at half the core period so that no
# endpoint is left open.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.34]
output_ns = [0.0, 4.34]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Clocks and resets have only a driver in mode func.
[[timing.port]]
name   = "clk"
modes  = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "pclk"
modes  = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rst_n"
modes  = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "presetn"
modes  = ["func"]
driver = "sg13g2_buf_4"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The chains are stitched after global placement, so the netlist's scan ports
# and scan data pins are new there; mode func holds both controls at 0.
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Spare cells and edge diodes
# ------------------------------------------------------------------------------

# The layout adds 484 spare cells with 185 tie cells (spare_*) for metal-only
# changes, inputs tied and outputs open, and 128 antenna diodes at the inputs
# (edge_diode_*). The structure check finds nothing on them, since no spare
# output drives a net, and an [[allow]] entry that matches no finding fails
# that check, so none is listed here.

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain"

# In scan mode the reset ports drive the flip-flops directly, and they stay
# inactive while the chains shift.
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the reset ports stay inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.cfg_request", "u_apb_regs.cfg_acknowledge", "u_apb_regs.cfg_pending", "u_apb_regs.status_request", "u_status_sync.status_acknowledge"]
reason = "request, acknowledge and pending flags of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.cfg_buf_delay", "u_apb_regs.cfg_dec_delay", "u_apb_regs.cfg_scale"]
reason = "configuration transfer register, held from its load until the synchronized acknowledge closes the handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_status_sync.status_copy", "u_status_sync.events_copy", "u_status_sync.update_clocks_copy"]
reason = "status transfer register, held from its load until the synchronized acknowledge closes the handshake"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ceq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ceq_shift.sdc"]
