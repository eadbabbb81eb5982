# ==============================================================================
# ceq_v13.toml
# Sign-off configuration of release 1.3
# ==============================================================================

include = "signoff/ceq.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/synth/ceq.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# Released abstract and timing models, written by make handoff-1.3 from the
# routed database, so that every sign-off proves them equal to the layout
[[rebuilt]]
committed = "views/1.3/ceq.lef"
built     = "build/handoff-1.3/lef/ceq.lef"

[[rebuilt]]
committed = "views/1.3/ceq_*.lib"
built     = "build/handoff-1.3/lib/ceq_*.lib"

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
