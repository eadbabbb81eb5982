# ==============================================================================
# arrivals.tcl
# Port register clock arrivals set to release 2.0's
# ==============================================================================

# Sourced by eco.tcl in step arrivals. The arrivals come from the cells
# step's extracted parasitics at the slow corner and from release 2.0's
# routed design. The timer here sees placement parasitics, so each
# register's aim is release 2.0's arrival less the difference between the
# extracted and the estimated arrival at the start.
#
# For each register outside the window a few connections are tried and
# timed: each leaf of the register's own source near it, driven directly
# or through a cell of its own, a buffer or a delay cell. The nearest to the
# aim is kept.
set tolerance  0.015
set reach      [expr {250 * $dbu}]
set tried_nets 6
set own_cells  {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# The timer's names carry no escapes before brackets
proc timer_name {name} {
  return [string map {"\\" ""} $name]
}

proc read_arrivals {path} {
  set arrivals [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
      error "eco: $path: line not read: $line"
    }
    dict set arrivals [lindex $fields 0] [lindex $fields 2]
    dict lappend ::clock_arrivals($path) [lindex $fields 1] [lindex $fields 2]
  }
  close $channel
  return $arrivals
}

set measured_path  $::env(ECO_PLAN)/measured_slow.tsv
set reference_path $::env(ECO_PLAN)/reference_slow.tsv
set measured  [read_arrivals $measured_path]
set reference [read_arrivals $reference_path]

# Each clock's mean register arrival stays within 30 ps of release 2.0's,
# since moving early registers later alone moved the mean pclk arrival by
# +38 ps (run r30, fourth try)
set mean_window 0.030
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set register_count [dict create]
set mean_offset [dict create]
foreach clock [dict keys $clock_arrivals($measured_path)] {
  set values [dict get $clock_arrivals($measured_path) $clock]
  dict set register_count $clock [llength $values]
  dict set mean_offset $clock \
    [expr {[mean_of $values] - [mean_of [dict get $clock_arrivals($reference_path) $clock]]}]
}
set register_clock [dict create]
foreach path [list $measured_path] {
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {![string match "#*" $line] && [string trim $line] ne ""} {
      dict set register_clock [lindex [split $line "\t"] 0] [lindex [split $line "\t"] 1]
    }
  }
  close $channel
}

proc clock_arrival {inst} {
  estimate_parasitics -placement
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# ------------------------------------------------------------------------------
# Clock nets by source
# ------------------------------------------------------------------------------

set nets_by_source [dict create]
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
  # Leaves of registers only: a register added to a branch net or to a
  # gate's output loads every register below it (run r30, second try: the
  # response gate's registers arrived 0.38 ns later), and one added to an
  # SRAM's leaf slows the SRAM's clock edge and its read (third try: 0.28
  # ns of setup on the chip-buffer read)
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set sink_master [[[$iterm getInst] getMaster] getName]
      if {[tree_cell $sink_master] || [string match *slgcp* $sink_master] || [string match RM_IHPSG13_* $sink_master]} {
        set leaf 0
      }
    }
  }
  if {$leaf && ![string match *slgcp* $master]} {
    dict lappend nets_by_source [clock_source $net] $net
  }
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

set cell_index 0

# The register on net, directly or behind a new cell of the given master
proc connect_clock {inst net master} {
  global block cell_index
  set pin [clock_pin $inst]
  $pin disconnect
  if {$master eq ""} {
    $pin connect $net
    return {}
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_port_cell_$cell_index"]
  set leaf [odb::dbNet_create $block "clock_port_net_$cell_index"]
  incr cell_index
  $leaf setSigType CLOCK
  lassign [$inst getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $leaf
  $pin connect $leaf
  return [list $cell $leaf]
}

proc undo_clock {inst net added} {
  set pin [clock_pin $inst]
  $pin disconnect
  if {[llength $added]} {
    lassign $added cell leaf
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $leaf
  }
  $pin connect $net
}

# ------------------------------------------------------------------------------
# Each port register
# ------------------------------------------------------------------------------

set counts [dict create within 0 direct 0 own 0 kept 0]
set added_cells 0
foreach {kind name master counterpart reference_master x y orientation ports how} $interface_cells {
  if {![string match *register $kind]} {
    continue
  }
  set key [timer_name $name]
  if {![dict exists $measured $key] || ![dict exists $reference $key]} {
    error "eco: no arrival of $key"
  }
  set inst [find_inst $name]
  set pin  [clock_pin $inst]
  set net  [$pin getNet]
  set estimate [clock_arrival $inst]
  set aim [expr {[dict get $reference $key] - ([dict get $measured $key] - $estimate)}]
  if {abs($estimate - $aim) <= $tolerance} {
    dict incr counts within
    continue
  }

  # The nearest clock nets of the same source with room for one more sink
  lassign [$inst getLocation] inst_x inst_y
  set candidates {}
  set source [clock_source $net]
  foreach candidate [expr {[dict exists $nets_by_source $source] ? [dict get $nets_by_source $source] : {}}] {
    if {[sink_count $candidate] >= $leaf_limit} {
      continue
    }
    set candidate_distance [distance [net_driver $candidate] $inst_x $inst_y]
    if {$candidate_distance <= $reach} {
      lappend candidates [list $candidate_distance $candidate]
    }
  }
  set candidates [lrange [lsort -integer -index 0 $candidates] 0 [expr {$tried_nets - 1}]]

  set clock [dict get $register_clock $key]
  set best      [list $net ""]
  set best_miss [expr {abs($estimate - $aim)}]
  set best_move 0.0
  foreach entry $candidates {
    set candidate [lindex $entry 1]
    foreach own [concat [list ""] $own_cells] {
      if {$candidate eq $net && $own eq ""} {
        continue
      }
      set added [connect_clock $inst $candidate $own]
      set arrival [clock_arrival $inst]
      undo_clock $inst $net $added
      set miss [expr {abs($arrival - $aim)}]
      set shifted [expr {[dict get $mean_offset $clock] + ($arrival - $estimate) / [dict get $register_count $clock]}]
      if {$miss < $best_miss && (abs($shifted) <= $mean_window || abs($shifted) < abs([dict get $mean_offset $clock]))} {
        set best [list $candidate $own]
        set best_miss $miss
        set best_move [expr {$arrival - $estimate}]
      }
    }
  }
  dict set mean_offset $clock [expr {[dict get $mean_offset $clock] + $best_move / [dict get $register_count $clock]}]

  lassign $best chosen own
  if {$chosen eq $net && $own eq ""} {
    dict incr counts kept
    continue
  }
  set added [connect_clock $inst $chosen $own]
  touch $net
  touch $chosen
  if {[llength $added]} {
    touch [lindex $added 1]
    incr added_cells
    dict incr counts own
  } else {
    dict incr counts direct
  }
}
estimate_parasitics -placement

puts [format "eco: arrivals: %d registers within %.0f ps, %d on another clock net, %d behind a cell of their own, %d kept" \
  [dict get $counts within] [expr {$tolerance * 1000}] [dict get $counts direct] [dict get $counts own] \
  [dict get $counts kept]]
puts "eco: arrivals: $added_cells cells added on port register clock pins"
foreach clock [lsort [dict keys $mean_offset]] {
  puts [format "eco: arrivals: %s mean arrival %+.0f ps from release 2.0's, as estimated" $clock \
    [expr {[dict get $mean_offset $clock] * 1000}]]
}
