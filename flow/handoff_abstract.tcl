# ==============================================================================
# handoff_abstract.tcl
# Abstract LEF of the routed block
# ==============================================================================

read_db $::env(HANDOFF_DATABASE)

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF).full

# ------------------------------------------------------------------------------
# TopMetal1 left to the supply pins
# ------------------------------------------------------------------------------

# The abstract closes every occupied layer over the whole die, TopMetal1
# included. Its obstruction is dropped, because signals are routed no higher
# than Metal5, so TopMetal1 holds only the supply straps and ring, which are
# the pins that the top reaches from TopMetal2.
set source [open $::env(HANDOFF_LEF).full]
set target [open $::env(HANDOFF_LEF) w]
set in_obstruction 0
set skip 0
while {[gets $source line] >= 0} {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $words eq "END"} {
    set in_obstruction 0
    set skip 0
  } elseif {$in_obstruction && [string match "LAYER *" $words]} {
    set skip [expr {[lindex $words 1] eq "TopMetal1"}]
  }
  if {!$skip} {
    puts $target $line
  }
}
close $source
close $target
file delete $::env(HANDOFF_LEF).full

puts "handoff: abstract written to $::env(HANDOFF_LEF)"
