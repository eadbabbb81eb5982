# ==============================================================================
# report_timing.tcl
# Stage timing at the slow and fast corners
# ==============================================================================

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib [read_lines $::env(REPORT_MACROS)/slow_libs.txt] {
  read_liberty -corner slow $lib
}
foreach lib [read_lines $::env(REPORT_MACROS)/fast_libs.txt] {
  read_liberty -corner fast $lib
}

read_db $::env(REPORT_DATABASE)

# Behind the tree the port delays count from its mean arrival
set ::clock_tree_built $::env(REPORT_TREE)
read_sdc $::env(REPORT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source $platform/setRC.tcl
if {$::env(REPORT_PARASITICS) eq "extracted"} {
  read_spef [file rootname $::env(REPORT_DATABASE)].spef
} else {
  estimate_parasitics -$::env(REPORT_PARASITICS)
}

# ------------------------------------------------------------------------------
# Setup at the slow corner
# ------------------------------------------------------------------------------

puts "slow setup worst slack [format %.3f [worst_slack -max -corner slow]] ns"
puts "slow setup total negative slack [format %.3f [total_negative_slack -max -corner slow]] ns"
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
foreach group {clk pclk} {
  report_checks -corner slow -path_delay max -path_group $group -group_path_count 3 -fields {fanout capacitance slew} -digits 3
}

# ------------------------------------------------------------------------------
# Hold at both corners
# ------------------------------------------------------------------------------

foreach corner {slow fast} {
  puts "$corner hold worst slack [format %.3f [worst_slack -min -corner $corner]] ns"
  puts "$corner hold total negative slack [format %.3f [total_negative_slack -min -corner $corner]] ns"
}
report_checks -corner fast -path_delay min -group_path_count 5 -format end

# ------------------------------------------------------------------------------
# Design rules and clock tree
# ------------------------------------------------------------------------------

report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$::clock_tree_built} {
  report_clock_skew -setup -corner slow
  report_clock_skew -hold -corner fast
  report_clock_latency -scenes slow
}
