# ==============================================================================
# port_eco.tcl
# Port cells moved to release 2.0's places on the routed database
# ==============================================================================

# A trial change on release 2.1's routed database. The clock tree and every
# other cell stay where they are, so the registers' clock arrivals keep
# their places, and only the nets of the moved cells are routed again.
set start  $::env(ECO_START)
set work   $::env(ECO_WORK)
set output $::env(ECO_OUTPUT)

read_db $start
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] port_cells_2.0.tcl]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cells and their places before the change
# ------------------------------------------------------------------------------

set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
}

# ------------------------------------------------------------------------------
# Port cells at release 2.0's places
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set moved 0
set swapped 0
set distance 0.0
foreach {port reference master x y orientation} $port_cells {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "port_eco: no port $port"
  }
  set cells {}
  set diodes {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match edge_diode_* [[$iterm getInst] getName]]} {
      lappend diodes [$iterm getInst]
    } else {
      lappend cells [$iterm getInst]
    }
  }
  if {[llength $cells] != 1} {
    error "port_eco: $port reaches [llength $cells] cells"
  }
  set inst [lindex $cells 0]
  lassign [$inst getLocation] old_x old_y
  set new_x [expr {round($x * $dbu)}]
  set new_y [expr {round($y * $dbu)}]
  set distance [expr {$distance + (abs($new_x - $old_x) + abs($new_y - $old_y)) / double($dbu)}]
  # A buffer that release 2.0 had larger takes release 2.0's size, since it
  # now drives the wire from the port's place. Delay cells stay, for hold.
  if {[regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size]
      && [regexp {^sg13g2_buf_(\d+)$} $master -> reference_size] && $reference_size > $size} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr swapped
  }
  $inst setOrient $orientation
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus PLACED
  incr moved

  # The port's edge diode goes with its cell, or the port wire still runs
  # to the old place
  foreach diode $diodes {
    $diode setLocation $new_x $new_y
    $diode setPlacementStatus PLACED
  }
}
puts [format "port_eco: %d port cells at release 2.0's places, moved %.0f um in all, %d of them given release 2.0's cell" \
  $moved $distance $swapped]

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing of the nets of every cell that moved
# ------------------------------------------------------------------------------

set touched [dict create]
set displaced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] || [dict get $places_before $name] eq [$inst getLocation]} {
    continue
  }
  incr displaced
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "port_eco: $displaced cells moved, [dict size $touched] nets routed again"

global_route -end_incremental
write_db $work/2_global_route.odb

detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
check_placement

check_antennas -report_file $work/antennas.log

write_db $output
write_def $work/final.def
