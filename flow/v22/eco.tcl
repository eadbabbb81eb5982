# ==============================================================================
# eco.tcl
# One step of release 2.2's change on a routed database
# ==============================================================================

# Each step starts from the database of the step before it, changes cells,
# places and clock connections, legalizes, routes again only the nets that
# it touched, and saves its own database.
set step   $::env(ECO_STEP)
set start  $::env(ECO_START)
set work   $::env(ECO_WORK)
set output $::env(ECO_OUTPUT)
set here   [file dirname [info script]]

read_db $start
define_corners slow fast
foreach lib $::env(ECO_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
  read_liberty -corner fast $lib
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $here/../v21/fastroute.tcl
source $here/interface_2.0.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# The port budgets count from a register at the mean clock arrival, which
# the constraints find only on a propagated tree
set ::clock_tree_built 1
proc read_mode {sdc} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
read_mode $::env(ECO_SDC)

# Extracted parasitics of the start, where a step has them, in place of the
# placement estimate
if {$::env(ECO_SPEF) ne ""} {
  read_spef -corner slow $::env(ECO_SPEF)/ceq_slow.spef
  read_spef -corner fast $::env(ECO_SPEF)/ceq_fast.spef
}

# ------------------------------------------------------------------------------
# Common work
# ------------------------------------------------------------------------------

set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set touched_nets [dict create]

proc touch {net} {
  global touched_nets
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched_nets [$net getName] $net
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  return "NULL"
}

proc tree_cell {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

# The source of a clock net: the first gate or port above it through the
# tree's buffers and inverters, with the number of inversions on the way
proc clock_source {net} {
  set inversions 0
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName] [expr {$inversions % 2}]]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list none [$net getName] 0]
    }
    set master [[$driver getMaster] getName]
    if {![tree_cell $master]} {
      return [list cell [$driver getName] [expr {$inversions % 2}]]
    }
    if {[string match sg13g2_inv* $master]} {
      incr inversions
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return [list none [$driver getName] 0]
    }
    set net $input
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Step 1: port cells and edge diodes at release 2.0's places
# ------------------------------------------------------------------------------

# Only the port cells and their edge diodes move. Moving every interface
# cell (run r30, first try) stretched the nets between the moved registers
# and the logic and scan chain neighbours that stay, cost 0.86 ns of setup
# on pe_last and moved the mean pclk arrival by +325 ps.
set placed_kinds {port_cell edge_diode}

if {$step eq "places"} {
  set moved 0
  set distance_moved 0.0
  foreach {kind name master counterpart reference_master x y orientation ports how} $interface_cells {
    if {$kind ni $placed_kinds} {
      continue
    }
    set inst [find_inst $name]
    set new_x [expr {round($x * $dbu)}]
    set new_y [expr {round($y * $dbu)}]
    lassign [$inst getLocation] old_x old_y
    set distance_moved [expr {$distance_moved + (abs($new_x - $old_x) + abs($new_y - $old_y)) / double($dbu)}]
    if {$orientation ne "-"} {
      $inst setOrient $orientation
    }
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts [format "eco: places: %d interface cells at release 2.0's places, moved %.0f um in all" $moved $distance_moved]
}

# Each moved edge diode abuts its port cell, east or west, so that it stays
# within the diode check's 10 um after legalization, which moved two of them
# further away when they started on the cell's own place
proc diode_cell {diode} {
  foreach iterm [[[$diode findITerm A] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match edge_diode_* [$inst getName]] && [$iterm isInputSignal]} {
      return $inst
    }
  }
  error "eco: $diode reaches no port cell"
}

proc abut_diodes {side} {
  global interface_cells placed_kinds dbu
  set far 0
  foreach {kind name master counterpart reference_master x y orientation ports how} $interface_cells {
    if {$kind ne "edge_diode" || $kind ni $placed_kinds} {
      continue
    }
    set diode [find_inst $name]
    set cell  [diode_cell $diode]
    lassign [$cell getLocation] cell_x cell_y
    lassign [$diode getLocation] diode_x diode_y
    if {$side ne "start" && abs($diode_x - $cell_x) + abs($diode_y - $cell_y) <= 8 * $dbu} {
      continue
    }
    set offset [expr {$side eq "west" ? -[[$diode getMaster] getWidth] : [[$cell getMaster] getWidth]}]
    $diode setOrient [$cell getOrient]
    $diode setLocation [expr {$cell_x + $offset}] $cell_y
    $diode setPlacementStatus PLACED
    incr far
  }
  return $far
}

if {$step eq "places"} {
  abut_diodes start
}

# ------------------------------------------------------------------------------
# Step 2: moved registers and gates on a leaf net near their new places
# ------------------------------------------------------------------------------

# A register keeps the source of its clock: the same port, or the same gate,
# with the same number of inversions, so no register changes its clock or
# its enable. A leaf takes at most eight sinks, as the tree was built.
set leaf_limit 8

if {$step eq "clocks"} {
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![tree_cell $master] && ![string match *slgcp* $master]} {
      continue
    }
    dict lappend leaves [clock_source $net] $net
  }

  # Tree cells follow their sinks, from the leaves up: a buffer or inverter
  # whose sinks have mostly moved stands at the middle of all its sinks.
  # The roots at the clock pins stay.
  set followed [dict create]
  foreach {kind name master counterpart reference_master x y orientation ports how} $interface_cells {
    if {$kind in $placed_kinds} {
      dict set followed $name 1
    }
  }
  set tree_moves 0
  for {set level 0} {$level < 8} {incr level} {
    set moved_now 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "NULL" || [dict exists $followed [$driver getName]]} {
        continue
      }
      if {![tree_cell [[$driver getMaster] getName]] || [regexp {_root_delay_|^clkbuf_0_} [$driver getName]]} {
        continue
      }
      set sinks 0
      set moved_sinks 0
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        incr sinks
        if {[dict exists $followed [$sink getName]]} {
          incr moved_sinks
        }
        lassign [$sink getLocation] sink_x sink_y
        set sum_x [expr {$sum_x + $sink_x}]
        set sum_y [expr {$sum_y + $sink_y}]
      }
      if {!$sinks || 2 * $moved_sinks < $sinks} {
        continue
      }
      $driver setLocation [expr {round($sum_x / $sinks)}] [expr {round($sum_y / $sinks)}]
      $driver setPlacementStatus PLACED
      dict set followed [$driver getName] 1
      incr moved_now
    }
    incr tree_moves $moved_now
    if {!$moved_now} {
      break
    }
  }
  puts "eco: clocks: $tree_moves tree cells at the middle of their moved sinks"

  # A moved register still far from its leaf takes the nearest leaf of its
  # own source
  set moved 0
  set kept 0
  set near [expr {60 * $dbu}]
  foreach {kind name master counterpart reference_master x y orientation ports how} $interface_cells {
    if {(![string match *register $kind] && ![string match *gate $kind]) || $kind ni $placed_kinds} {
      continue
    }
    set inst  [find_inst $name]
    set pin   [clock_pin $inst]
    set net   [$pin getNet]
    set source [clock_source $net]
    lassign [$inst getLocation] inst_x inst_y
    set best $net
    set best_distance [distance [net_driver $net] $inst_x $inst_y]
    if {$best_distance <= $near} {
      incr kept
      continue
    }
    foreach candidate [dict get $leaves $source] {
      if {$candidate eq $net || [sink_count $candidate] >= $leaf_limit} {
        continue
      }
      set candidate_distance [distance [net_driver $candidate] $inst_x $inst_y]
      if {$candidate_distance < $best_distance} {
        set best $candidate
        set best_distance $candidate_distance
      }
    }
    if {$best eq $net} {
      incr kept
      continue
    }
    touch $net
    touch $best
    $pin disconnect
    $pin connect $best
    incr moved
  }
  puts "eco: clocks: $moved registers and gates on a nearer leaf of their own clock, $kept kept their leaf"

  # The logic around a moved register stays where it was, so some of its
  # nets now run a millimetre. Once the registers are on their new leaves,
  # those nets are buffered and their drivers sized, while the interface
  # cells and the port nets keep what they have. The scan chains were
  # stitched by release 2.1's places, so a moved register's scan output
  # may now run far to the next element.
  detailed_placement
  foreach {kind name master counterpart reference_master x y orientation ports how} $interface_cells {
    set_dont_touch [get_cells $name]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL" && ![[$bterm getNet] isSpecial]} {
      set_dont_touch [get_nets [[$bterm getNet] getName]]
    }
  }
  estimate_parasitics -placement
  puts "eco: clocks: worst setup slack [format %.4f [sta::worst_slack -max]] ns before repair"
  repair_design {*}$::env(ECO_DESIGN_OPTIONS)
  repair_timing -setup -setup_margin 0.2 -skip_pin_swap -skip_gate_cloning {*}$::env(ECO_SETUP_OPTIONS)
  estimate_parasitics -placement
  puts "eco: clocks: worst setup slack [format %.4f [sta::worst_slack -max]] ns after repair"
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

# ------------------------------------------------------------------------------
# Step 3: release 2.0's master on every port cell
# ------------------------------------------------------------------------------

if {$step eq "cells"} {
  set swapped 0
  foreach {kind name master counterpart reference_master x y orientation ports how} $interface_cells {
    if {$kind ne "port_cell"} {
      continue
    }
    set inst [find_inst $name]
    if {[[$inst getMaster] getName] eq $reference_master} {
      continue
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $reference_master]
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    incr swapped
  }
  puts "eco: cells: $swapped port cells given release 2.0's master"
}

# ------------------------------------------------------------------------------
# Steps 4 and 5: arrivals, then hold in each mode
# ------------------------------------------------------------------------------

if {$step in {arrivals hold shift}} {
  source $here/[expr {$step eq "shift" ? "hold" : $step}].tcl
}

# ------------------------------------------------------------------------------
# Legal places and routing of every touched net
# ------------------------------------------------------------------------------

detailed_placement
if {$step eq "places"} {
  foreach side {west east} {
    set far [abut_diodes $side]
    puts "eco: places: $far edge diodes more than 8 um from their port cell, set $side of it again"
    if {!$far} {
      break
    }
    detailed_placement
  }
}
check_placement -verbose

set displaced 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    continue
  }
  lassign [dict get $places_before $name] location master
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location eq [$inst getLocation]} {
    continue
  }
  incr displaced
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $step: $displaced cells moved, $resized resized, [dict size $touched_nets] nets routed again"

global_route -end_incremental
write_db $work/${step}_global_route.odb

detailed_route -output_drc $work/${step}_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
check_placement

check_antennas -report_file $work/${step}_antennas.log

write_db $output
write_def [file rootname $output].def
