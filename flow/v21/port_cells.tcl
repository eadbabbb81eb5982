# ==============================================================================
# port_cells.tcl
# Port buffers moved to release 2.0's port cell places
# ==============================================================================

# Each port's one cell takes the place of release 2.0's port cell after
# global placement, and detailed placement legalizes it with the rest
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

source [file join [file dirname [info script]] port_cells_2.0.tcl]

set moved 0
set distance 0.0
foreach {port reference master x y orientation} $port_cells {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "port_cells: no port $port"
  }
  set cells [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
  if {[llength $cells] != 1} {
    error "port_cells: $port reaches [llength $cells] cells, where release 2.0 has $reference alone"
  }
  set inst [lindex $cells 0]
  if {[$inst isFixed]} {
    error "port_cells: [$inst getName] on $port is fixed"
  }
  lassign [$inst getLocation] old_x old_y
  set new_x [expr {round($x * $dbu)}]
  set new_y [expr {round($y * $dbu)}]
  set distance [expr {$distance + (abs($new_x - $old_x) + abs($new_y - $old_y)) / double($dbu)}]
  $inst setOrient $orientation
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus PLACED
  incr moved
}
puts [format "port_cells: %d port cells at release 2.0's places, moved %.0f um in all" $moved $distance]
