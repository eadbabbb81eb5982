# ==============================================================================
# hold.tcl
# Hold repair of the changed layout in both modes
# ==============================================================================

# Sourced by eco.tcl in steps hold (mode func) and shift (mode shift), each
# a session of its own, since a mode's port delays cannot be replaced in
# one. Hold is repaired at both corners by delay cells on data pins, to 70
# ps on the extracted parasitics of the step before, so that the release
# keeps release 2.1's worst hold less 20 ps. The repair keeps setup slack, removes no cell and
# leaves the clock nets alone. The router's own options that keep cells and
# the tree in place come from ECO_HOLD_OPTIONS.
# The port cells keep release 2.0's masters
foreach {kind name master counterpart reference_master x y orientation ports how} $interface_cells {
  if {$kind eq "port_cell"} {
    set_dont_touch [get_cells $name]
  }
}

set before [llength [$block getInsts]]
set mode [file rootname [file tail $::env(ECO_SDC)]]

puts "eco: hold: $mode worst hold slack [format %.4f [sta::worst_slack -min]] ns before repair"
repair_timing -hold -hold_margin 0.07 -setup_margin 0.2 -skip_pin_swap -skip_gate_cloning {*}$::env(ECO_HOLD_OPTIONS)
puts "eco: hold: $mode worst hold slack [format %.4f [sta::worst_slack -min]] ns after repair"
puts "eco: hold: $mode [expr {[llength [$block getInsts]] - $before}] cells added"

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
