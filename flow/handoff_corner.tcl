# ==============================================================================
# handoff_corner.tcl
# Parasitics and timing model at one corner
# ==============================================================================

# One corner is loaded per session. With several, every view would take the
# slow corner's clock-to-output.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)

# Port delays count from the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {[info exists ::env(HANDOFF_RULES)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
  write_spef $::env(HANDOFF_SPEF)
}
read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts "handoff: $::env(HANDOFF_LIBRARY) setup worst slack [format %.3f [worst_slack -max]] ns"
puts "handoff: $::env(HANDOFF_LIBRARY) hold worst slack [format %.3f [worst_slack -min]] ns"

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name ceq $::env(HANDOFF_LIBERTY)
puts "handoff: timing model written to $::env(HANDOFF_LIBERTY)"
