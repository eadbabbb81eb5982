# ==============================================================================
# resize.tcl
# Spare cells, then the port buffers at release 2.0's places
# ==============================================================================

source [file join [file dirname [info script]] spares.tcl]

if {$::env(PORT_CELL_PLACES) eq "placed"} {
  source [file join [file dirname [info script]] port_cells.tcl]
  return
}

# Fixed ahead of global placement, the port buffers are freed here, so that
# detailed placement and repair may move and size them again
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^input\d+$|^output\d+$} [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    if {[$inst isFixed]} {
      $inst setPlacementStatus PLACED
    }
    incr freed
  }
}
puts "resize: $freed port buffers freed"
