# ==============================================================================
# port_buffers.tcl
# Port buffers placed at release 2.0's port cells
# ==============================================================================

# Left to the placer, the buffer of pe_last stood 1.1 mm from its pin, and
# the port's wire then counted into its pin capacitance and timing model.
# The ports are buffered here, ahead of global placement, and each buffer is
# fixed at the place of release 2.0's port cell, so that the placer plans the
# logic around it. The buffers are held through the placer's buffer removal
# and freed again ahead of repair (resize.tcl).
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

source [file join [file dirname [info script]] port_cells_2.0.tcl]

remove_buffers
set before [llength [$block getInsts]]
buffer_ports
set ::port_buffers [lrange [$block getInsts] $before end]
foreach inst $::port_buffers {
  $inst setDoNotTouch 1
}

# Port buffers at release 2.0's places
set placed 0
foreach {port reference master x y orientation} $port_cells {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "port_buffers: no port $port"
  }
  set cells [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
  if {[llength $cells] != 1} {
    error "port_buffers: $port reaches [llength $cells] cells, where release 2.0 has $reference alone"
  }
  set inst [lindex $cells 0]
  if {$inst ni $::port_buffers} {
    error "port_buffers: [$inst getName] on $port is no port buffer"
  }
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr placed
}
puts "port_buffers: [llength $::port_buffers] port buffers, $placed of them fixed at release 2.0's places"
