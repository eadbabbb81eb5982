# ==============================================================================
# clock_tree.tcl
# Clock tree cells by level and purpose, with their power
# ==============================================================================

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [read_lines $::env(TREE_MACROS)/lefs.txt] {
  read_lef $lef
}
read_def $::env(TREE_DEF)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Power of each instance
# ------------------------------------------------------------------------------

# The table is the sign-off power check's instance table, when given
array set power {}
set have_power 0
if {[info exists ::env(TREE_POWER)] && $::env(TREE_POWER) ne ""} {
  set lines [read_lines $::env(TREE_POWER)]
  if {[lindex [split [lindex $lines 0] \t] 5] ne "total_w"} {
    puts "CLOCK TREE FAIL: $::env(TREE_POWER) is not an instance power table"
    exit 1
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    set power([lindex $fields 0]) [lindex $fields 5]
  }
  set have_power 1
}

proc instance_power {inst} {
  global power have_power
  if {!$have_power} {
    return 0.0
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![info exists power($name)]} {
    puts "CLOCK TREE FAIL: $name has no row in the power table"
    exit 1
  }
  return $power($name)
}

# ------------------------------------------------------------------------------
# Walk from each clock port
# ------------------------------------------------------------------------------

# A tree cell is a buffer, an inverter or a delay cell; a clock gate passes the
# walk on to its gated net. Every other clock pin is a sink.
proc cell_kind {master} {
  set name [$master getName]
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
    return tree
  }
  if {[string match sg13g2_slgcp* $name] || [string match sg13g2_lgcp* $name]} {
    return gate
  }
  return sink
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set rows {}
set sinks 0
set spare_sinks 0
set macro_sinks 0
set deepest 0
foreach clock {clk pclk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    puts "CLOCK TREE FAIL: no port $clock"
    exit 1
  }
  set frontier [list [list [$port getNet] 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net level
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set kind   [cell_kind $master]
        if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        if {$kind eq "sink"} {
          incr sinks
          if {[$master isBlock]} {
            incr macro_sinks
          } elseif {[string match spare_* [$inst getName]]} {
            incr spare_sinks
          }
          continue
        }
        set out [output_net $inst]
        if {$out eq "NULL"} {
          continue
        }
        set fanout 0
        set drives_sink 0
        foreach load [$out getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          incr fanout
          set load_kind [cell_kind [[$load getInst] getMaster]]
          if {$load_kind eq "sink"} {
            set drives_sink 1
          }
        }
        set depth [expr {$level + 1}]
        if {$depth > $deepest} {
          set deepest $depth
        }
        if {$kind eq "gate"} {
          set purpose gate
        } elseif {$drives_sink} {
          set purpose leaf
        } elseif {$fanout == 1} {
          set purpose single
        } else {
          set purpose branch
        }
        lappend rows [list $clock $depth $purpose [$master getName] $fanout [instance_power $inst] [$inst getName]]
        lappend next [list $out $depth]
      }
    }
    set frontier $next
  }
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

array set count {}
array set watts {}
foreach row $rows {
  lassign $row clock depth purpose master fanout watt
  foreach key [list "$clock,$depth,$purpose" "$clock,all,$purpose" "all,all,$purpose" "all,master,$master"] {
    if {![info exists count($key)]} {
      set count($key) 0
      set watts($key) 0.0
    }
    incr count($key)
    set watts($key) [expr {$watts($key) + $watt}]
  }
}

proc cell {key} {
  global count watts
  if {![info exists count($key)]} {
    return [format "%6s %8s" - -]
  }
  return [format "%6d %8.3f" $count($key) [expr {1000.0 * $watts($key)}]]
}

puts "CLOCK TREE $::env(TREE_DEF)"
puts "sinks $sinks (macros $macro_sinks, spare flip-flops $spare_sinks), deepest level $deepest"
puts ""
puts [format "%-5s %5s  %15s  %15s  %15s  %15s" clock level "leaf (n mW)" "branch (n mW)" "single (n mW)" "gate (n mW)"]
foreach clock {clk pclk} {
  for {set depth 1} {$depth <= $deepest} {incr depth} {
    set line [format "%-5s %5d" $clock $depth]
    set any 0
    foreach purpose {leaf branch single gate} {
      if {[info exists count($clock,$depth,$purpose)]} {
        set any 1
      }
      append line "  [cell $clock,$depth,$purpose]"
    }
    if {$any} {
      puts $line
    }
  }
  set line [format "%-5s %5s" $clock all]
  foreach purpose {leaf branch single gate} {
    append line "  [cell $clock,all,$purpose]"
  }
  puts $line
}
set line [format "%-5s %5s" all all]
foreach purpose {leaf branch single gate} {
  append line "  [cell all,all,$purpose]"
}
puts $line
puts ""
puts "cells by master"
foreach key [lsort [array names count all,master,*]] {
  puts [format "  %-22s %s" [lindex [split $key ,] 2] [cell $key]]
}

if {[info exists ::env(TREE_LIST)] && $::env(TREE_LIST) ne ""} {
  set channel [open $::env(TREE_LIST) w]
  puts $channel "clock\tlevel\tpurpose\tmaster\tfanout\tpower_w\tinstance"
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
}
puts "CLOCK TREE DONE"
