# ==============================================================================
# check_flow.tcl
# Constraints, macros and supplies after global placement
# ==============================================================================

set misses 0
proc miss {text} {
  global misses
  incr misses
  puts "MISS  $text"
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

foreach lib [read_lines $::env(CHECK_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------

# Each query of an SDC file, as the command and its first argument
proc sdc_queries {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set queries {}
  foreach start [regexp -all -indices -inline {\[get_(?:ports|pins|cells|nets|clocks) } $text] {
    set from [lindex $start 0]
    set depth 0
    for {set at $from} {$at < [string length $text]} {incr at} {
      set char [string index $text $at]
      if {$char eq "\["} {
        incr depth
      } elseif {$char eq "\]"} {
        incr depth -1
        if {$depth == 0} {
          break
        }
      }
    }
    set words [string range $text [expr {$from + 1}] [expr {$at - 1}]]
    lappend queries [list [lindex $words 0] [lindex $words 1]]
  }
  return $queries
}

# The flow's mode is read and timed, the other modes only have their queries
# checked, with each file's own clocks
set checked 0
set mode_sdc [lindex $::env(CHECK_SDC) 0]
read_sdc $mode_sdc
foreach sdc $::env(CHECK_SDC) {
  set channel [open $sdc]
  set clocks [regexp -all -inline {create_clock -name (\S+)} [read $channel]]
  close $channel
  foreach {query patterns} [join [sdc_queries $sdc]] {
    foreach pattern $patterns {
      incr checked
      if {$query eq "get_clocks"} {
        if {$pattern ni $clocks} {
          miss "$sdc: get_clocks $pattern matches no clock of the file"
        }
      } elseif {![llength [$query -quiet $pattern]]} {
        miss "$sdc: $query $pattern matches nothing"
      }
    }
  }
}
puts "check_flow: $checked queries in [llength $::env(CHECK_SDC)] constraint files"

set report $::env(CHECK_OUT)/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks > $report
foreach line [read_lines $report] {
  if {[string match Warning* $line]} {
    miss "check_setup: $line"
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  miss "the design holds no macro"
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    miss "$name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    miss "$name at ($x, $y) is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      miss "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "check_flow: [llength $macros] macros"

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      miss "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      miss "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
puts "check_flow: $supply_pins supply pins"

# Macro pins must reach the grid, which the floorplan's database shows alone
# since standard cells sit on their rows only after legalization
puts "check_flow: [expr {$misses ? "$misses misses" : "pass"}]"
exit [expr {$misses ? 1 : 0}]
