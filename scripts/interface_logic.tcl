# ==============================================================================
# interface_logic.tcl
# Interface logic of a routed database in mode func
# ==============================================================================

# Writes one line per item: kind, instance, master, place, orientation, and
# the ports and path ends that it serves. The timer holds scan_en and
# scan_mode at 0 from the constraints, so paths through scan multiplexers
# and the reset bypass do not count.
read_db $::env(INTERFACE_DATABASE)
foreach lib $::env(INTERFACE_LIBS) {
  read_liberty $lib
}
read_sdc $::env(INTERFACE_SDC)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc sequential {master} {
  return [regexp {^sg13g2_(s?df|dl[hl]|slgcp)} $master]
}

# Registers behind a clock gate, through the tree's buffers and inverters
proc gated_registers {inst} {
  set registers {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[sequential $master]} {
        lappend registers [$sink getName]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [lsort $registers]
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Every cell's place
# ------------------------------------------------------------------------------

set places [open $::env(INTERFACE_PLACES) w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $places [join [list [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient] \
    [$inst getPlacementStatus]] "\t"]
}
close $places

# ------------------------------------------------------------------------------
# Port cells, edge diodes and paths
# ------------------------------------------------------------------------------

set items [dict create]

proc add_item {kind inst port end} {
  global items
  set name [$inst getName]
  if {![dict exists $items $name]} {
    dict set items $name [dict create kind $kind inst $inst ports {} ends {}]
  }
  dict with items $name {
    if {$port ne "" && $port ni $ports} {
      lappend ports $port
    }
    if {$end ne "" && $end ni $ends} {
      lappend ends $end
    }
  }
}

set path_count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set port [$bterm getName]
  set net  [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match edge_diode_* [$inst getName]]} {
      add_item edge_diode $inst $port ""
    } else {
      add_item port_cell $inst $port ""
    }
  }

  # Clock and scan ports keep only their cells: the tree and the chain ends
  # are not interface logic
  if {[regexp {^(clk|pclk|scan_.*)$} $port]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set paths [find_timing_paths -from [get_ports $port] -group_path_count 100000 -endpoint_path_count 10 \
      -unique_paths_to_endpoint -path_delay max]
  } else {
    set paths [find_timing_paths -to [get_ports $port] -group_path_count 100000 -endpoint_path_count 10 \
      -unique_paths_to_endpoint -path_delay max]
  }
  foreach path $paths {
    set insts {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && $inst ni $insts} {
        lappend insts $inst
      }
    }

    # A path that ends at a macro, or at a pin that case analysis cut off,
    # leaves its register end out
    set end_inst [expr {[$bterm getIoType] eq "INPUT" ? [lindex $insts end] : [lindex $insts 0]}]
    set end_master [[$end_inst getMaster] getName]
    if {![sequential $end_master]} {
      if {![string match RM_IHPSG13_* $end_master]} {
        continue
      }
      set end ""
    } else {
      set end [$end_inst getName]
    }
    incr path_count
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      if {[string match RM_IHPSG13_* $master] || [string match edge_diode_* [$inst getName]]} {
        continue
      }
      if {$inst eq $end_inst} {
        add_item [expr {[string match *slgcp* $master] ? "gate" : "register"}] $inst $port $end
      } elseif {[dict exists $items [$inst getName]] && [dict get $items [$inst getName] kind] eq "port_cell"} {
        add_item port_cell $inst $port $end
      } else {
        add_item logic $inst $port $end
      }
    }
  }
}

# ------------------------------------------------------------------------------
# APB register file as one cluster
# ------------------------------------------------------------------------------

# Every register and gate on pclk, with the register file's gates, which
# the timer lists by their own clock pins
set cluster 0
foreach cell [concat [all_registers -clock pclk -cells] [get_cells -quiet u_apb_regs.*clock_gate*]] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $items [$inst getName]]} {
    add_item [expr {[string match *slgcp* $master] ? "gate" : "register"}] $inst "" ""
    dict set items [$inst getName] cluster 1
    incr cluster
  }
}

# ------------------------------------------------------------------------------
# List
# ------------------------------------------------------------------------------

set channel [open $::env(INTERFACE_LIST) w]
set counts [dict create]
foreach name [lsort [dict keys $items]] {
  set item [dict get $items $name]
  set inst [dict get $item inst]
  lassign [$inst getLocation] x y
  set kind [dict get $item kind]
  if {[dict exists $item cluster]} {
    set kind cluster_$kind
  }
  dict incr counts $kind
  set gated {}
  if {[string match *gate $kind]} {
    set gated [gated_registers $inst]
  }
  puts $channel [join [list $kind $name [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient] \
    [join [lsort [dict get $item ports]] ,] [join [lsort [dict get $item ends]] ,] [join $gated ,]] "\t"]
}
close $channel

foreach kind [lsort [dict keys $counts]] {
  puts [format "interface_logic: %-16s %5d" $kind [dict get $counts $kind]]
}
puts "interface_logic: $path_count paths traced"
