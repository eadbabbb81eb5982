# ==============================================================================
# clock_report.tcl
# Clock insertion delay and skew at registers and SRAMs
# ==============================================================================

# One corner is loaded at a time, so that every arrival belongs to that corner
# alone
read_db $::env(CHECK_DATABASE)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Arrivals are reported without the 5% derate, which the top's own timing
# applies
unset_timing_derate

set corner $::env(CHECK_CORNER)
set block  [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A routed database is timed with the hand-off SPEF of the corner, which is
# extracted as the sign-off extracts it
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {![file exists $::env(CHECK_SPEF)]} {
    puts "CLOCK REPORT FAIL: routed database without the parasitics $::env(CHECK_SPEF)"
    exit 1
  }
  read_spef $::env(CHECK_SPEF)
  set wires "from [file tail $::env(CHECK_SPEF)]"
} else {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
  set wires "estimated from placement"
}

set tree_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr tree_buffers
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Arrivals by clock and sink
# ------------------------------------------------------------------------------

proc summary {values} {
  set count [llength $values]
  if {!$count} {
    return {0 - - - -}
  }
  set least [tcl::mathfunc::min {*}$values]
  set most  [tcl::mathfunc::max {*}$values]
  set mean  [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $least $mean $most [expr {$most - $least}]]
}

set lines {}
lappend lines "Clock insertion delay and skew, corner $corner, wires $wires, $tree_buffers clock drivers"
lappend lines [format "%-6s %-10s %6s %9s %9s %9s %9s" clock sinks count "min (ns)" "mean" "max" "skew"]
set sink_count 0
set register_lines {}
foreach clock [all_clocks] {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock [get_name $clock] -clock_pins -edge_triggered] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[string match spare_* $instance]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
      lappend register_lines [format "%s\t%s\t%.4f" $instance [get_name $clock] $arrival]
    }
  }
  foreach {kind values} [list registers $registers SRAMs $macros all [concat $registers $macros]] {
    lassign [summary $values] count least mean most skew
    if {$count} {
      lappend lines [format "%-6s %-10s %6d %9.3f %9.3f %9.3f %9.3f" [get_name $clock] $kind $count $least $mean $most $skew]
    }
  }
  incr sink_count [expr {[llength $registers] + [llength $macros]}]
}

set channel [open $::env(CHECK_OUT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

# Arrival of each register
if {[info exists ::env(CHECK_REGISTER_ARRIVALS)] && $::env(CHECK_REGISTER_ARRIVALS) ne ""} {
  set channel [open $::env(CHECK_REGISTER_ARRIVALS) w]
  puts $channel "# Register clock arrivals, corner $corner, wires $wires, database $::env(CHECK_DATABASE)"
  puts $channel "# instance\tclock\tarrival_max_rise (ns)"
  foreach line $register_lines {
    puts $channel $line
  }
  close $channel
}

if {$sink_count == 0} {
  puts "CLOCK REPORT FAIL: no clocked sink has an arrival at corner $corner"
  exit 1
}
puts "CLOCK REPORT DONE: $sink_count sinks at corner $corner in $::env(CHECK_OUT)"
