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

# Built to clk's slew aim, the small pclk tree reached its registers 0.17 ns
# later than release 2.0's at the slow corner, 0.09 ns with its cells one size
# up. Every cell of it is sized two steps up, to at most a 16x drive, which
# brings the estimate at placement within 0.04 ns.
set upsized 0
foreach step {1 2} {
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
}
puts "clock_tree: $upsized steps up on pclk tree cells"

# Its single buffers that stand within 60 um of the one tree cell they drive
# only delay their branch. They are taken out, which spreads pclk's registers
# further within its 26 ns period and brings its mean arrival 0.03 ns earlier.
set removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set in  [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  if {$in eq "NULL" || $out eq "NULL" || ![string match *pclk* [$out getName]]} {
    continue
  }
  set loads [input_loads $out]
  if {[llength $loads] != 1 || ![tree_cell [[lindex $loads 0] getInst]]} {
    continue
  }
  lassign [$inst getLocation] x0 y0
  lassign [[[lindex $loads 0] getInst] getLocation] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) >= 60.0 * [$block getDbUnitsPerMicron]} {
    continue
  }
  set load [lindex $loads 0]
  $load disconnect
  $load connect $in
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  incr removed
}
puts "clock_tree: $removed single pclk buffers taken out"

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
