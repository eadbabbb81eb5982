# ==============================================================================
# clock_repair.tcl
# Constraints read again and timing repaired after the tree
# ==============================================================================

# Port delays count from the mean arrival of the built tree, which the
# constraints find only once they are read with the tree in place
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup and hold at both corners
# ------------------------------------------------------------------------------

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "clock_repair: slow setup worst slack [format %.3f [worst_slack -max -corner slow]] ns"
foreach corner {slow fast} {
  puts "clock_repair: $corner hold worst slack [format %.3f [worst_slack -min -corner $corner]] ns"
}
