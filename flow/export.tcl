# ==============================================================================
# export.tcl
# DEF and netlist of a saved stage
# ==============================================================================

read_db $::env(EXPORT_DATABASE)
write_def $::env(EXPORT_DEF)
if {[info exists ::env(EXPORT_NETLIST)]} {
  write_verilog $::env(EXPORT_NETLIST)
}
