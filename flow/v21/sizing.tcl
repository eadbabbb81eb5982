# ==============================================================================
# sizing.tcl
# Cells off the critical paths downsized for power
# ==============================================================================

# Spare cells, port buffers, the gates beside the edge diodes, the clock tree
# with its roots and the clock gates keep their sizes. The first gates of the
# inputs are the cells that the edge diodes will stand beside.
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name] || [regexp {^(input|output)\d+$} $name] || [string match sg13g2_slgcp* $master]} {
    lappend kept $inst
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend kept [$iterm getInst]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend kept [$iterm getInst]
    }
  }
}
set kept [lsort -unique $kept]
set held {}
foreach inst $kept {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "sizing: [llength $kept] cells keep their sizes"

# The recovery keeps a setup margin at placement for the global route's wires,
# which read about 0.6 ns worse, and the repair there takes back what they
# need. Hold is repaired again at the global route.
estimate_parasitics -placement
repair_timing -recover_power 100 -setup_margin $::env(SIZING_SETUP_MARGIN) -match_cell_footprint
detailed_placement
estimate_parasitics -placement

foreach inst $held {
  $inst setDoNotTouch 0
}
puts "sizing: slow setup worst slack [format %.3f [worst_slack -max -corner slow]] ns"
