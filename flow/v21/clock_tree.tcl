# ==============================================================================
# clock_tree.tcl
# Clock arrivals of release 2.0 restored on the power tree
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

proc tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# ------------------------------------------------------------------------------
# pclk tree cells
# ------------------------------------------------------------------------------

# Built to clk's slew aim, the small pclk tree reached its registers from
# 0.17 ns before to 0.18 ns after release 2.0's at the slow corner, from one
# placement to the next. Every cell of it is sized one step up, so that it
# comes early, and its root delay then sets the arrival.
set upsized 0
set frontier [list [[$block findBTerm pclk] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach load [input_loads $net] {
      set inst [$load getInst]
      if {![tree_cell $inst]} {
        continue
      }
      if {[regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size] && $size < 16} {
        $inst swapMaster [$db findMaster sg13g2_${kind}_[expr {$size * 2}]]
        incr upsized
      }
      lappend next [output_net $inst]
    }
  }
  set frontier $next
}
puts "clock_tree: $upsized pclk tree cells sized up"

# ------------------------------------------------------------------------------
# Root delays
# ------------------------------------------------------------------------------

# The tree built for power is shallower than release 2.0's, whose mean
# register arrival the modem top has balanced against. A chain of delay cells
# between each clock port and its tree restores that arrival at both corners.
# The chains are held through every later repair.
set root_cells {}
foreach {clock masters} [list clk $::env(CLOCK_ROOT_DELAY_CLK) pclk $::env(CLOCK_ROOT_DELAY_PCLK)] {
  if {![llength $masters]} {
    continue
  }
  set port_net [[$block findBTerm $clock] getNet]
  set loads    [input_loads $port_net]
  set first    [[lindex $loads 0] getInst]
  lassign [$first getLocation] x y
  set previous $port_net
  set index 0
  foreach master_name $masters {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "clock_tree: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master "${clock}_root_delay_$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${clock}_root_delay_net_$index"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $previous
    [$inst findITerm X] connect $net
    lappend root_cells $inst
    set previous $net
    incr index
  }
  foreach load $loads {
    $load disconnect
    $load connect $previous
  }
  puts "clock_tree: $clock root delay of $index cells: $masters"
}

foreach inst $root_cells {
  set_dont_touch [get_cells [$inst getName]]
}

source [file join [file dirname [info script]] .. clock_repair.tcl]

# Downsizing for power, where the release takes it
if {$::env(SIZING_SETUP_MARGIN) ne ""} {
  source [file join [file dirname [info script]] sizing.tcl]
}
