# ==============================================================================
# spares.tcl
# Spare clusters, with the spare flip-flops' clocks tied off
# ==============================================================================

source [file join [file dirname [info script]] .. spares.tcl]

# A spare flip-flop on the tree takes about 4.7 uW for nothing. Its clock pin
# is tied low by a tie cell of its own, and an ECO that uses the flip-flop
# connects it to the nearest leaf net of its clock.
if {$::env(SPARE_FLOP_CLOCKS) eq "tie"} {
  set tied 0
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $flop_cell} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    lassign [$inst getLocation] x y
    set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tielo] "[$inst getName]_tie_clock"]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $::block "[$inst getName]_clock_low"]
    [$tie findITerm L_LO] connect $net
    $clock_pin connect $net
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr tied
  }
  global_connect
  puts "spares: $tied spare flip-flop clocks tied low"
}
