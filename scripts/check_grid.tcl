# ==============================================================================
# check_grid.tcl
# Supply pins of the macros reach the power grid
# ==============================================================================

read_db $::env(CHECK_DATABASE)

# Standard cells are still unplaced here, so only the macros and the grid count
set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "MISS  $net: $message"
    set failed 1
  }
}
puts "check_grid: [expr {$failed ? "fail" : "pass"}]"
exit $failed
