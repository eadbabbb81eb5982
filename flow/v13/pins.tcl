# ==============================================================================
# pins.tcl
# Every signal pin at its place in release 1.0
# ==============================================================================

# Release 1.3 is laid out anew for a top that has integrated release 1.0's
# abstract, so no pin is placed anew. The pin placer that follows finds
# nothing left to place.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

source [file join [file dirname [info script]] pins_1.0.tcl]

set die [$block getDieArea]
set die_now [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
foreach now $die_now then $pin_die {
  if {abs($now - $then) > 0.0005} {
    error "pins: die $die_now differs from release 1.0's $pin_die"
  }
}

set placed 0
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$port getFirstPinPlacementStatus] ne "FIRM"} {
    error "pins: [$port getName] has no place from release 1.0"
  }
  incr placed
}
if {$placed != $pin_count} {
  error "pins: $placed signal ports against $pin_count pins of release 1.0"
}
puts "pins: $placed signal pins at release 1.0's places"
