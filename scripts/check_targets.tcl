# ==============================================================================
# check_targets.tcl
# Floorplan and scan targets of the placed design
# ==============================================================================

set misses 0
proc miss {text} {
  global misses
  incr misses
  puts "MISS  $text"
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

read_db $::env(CHECK_DATABASE)
set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ------------------------------------------------------------------------------
# Floorplan stage
# ------------------------------------------------------------------------------

if {$::env(CHECK_STAGE) eq "floorplan"} {

  # Utilization: standard cells after scan swap and macros over the core, at
  # 56% within one point unless the macro rows set a larger core
  set target     56.0
  set tolerance  1.0
  set least_core {1540.0 1232.0}
  set cell_area  0.0
  set cell_count 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
  set core_width  [microns [expr {[$core xMax] - [$core xMin]}]]
  set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
  set core_area   [expr {$core_width * $core_height}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set held [expr {$core_width <= [lindex $least_core 0] + 0.48 || $core_height <= [lindex $least_core 1] + 3.78}]
  puts [format "check_targets: standard cells %12.0f um2 in %d cells" $cell_area $cell_count]
  puts [format "check_targets: macros         %12.0f um2 in %d macros" $macro_area [llength $macros]]
  puts [format "check_targets: core           %12.0f um2 (%.2f x %.2f um)" $core_area $core_width $core_height]
  puts [format "check_targets: utilization %.2f%% = (%.0f + %.0f) / %.0f%s" $utilization \
    $cell_area $macro_area $core_area [expr {$held ? ", held at the macro rows' least core" : ""}]]
  if {$utilization > $target + $tolerance || (!$held && $utilization < $target - $tolerance)} {
    miss [format "utilization %.2f%% is not %.0f%% within %.1f points" $utilization $target $tolerance]
  }
  set die_ratio [expr {double([$die xMax] - [$die xMin]) / ([$die yMax] - [$die yMin])}]
  if {abs($die_ratio - 1.25) > 0.005} {
    miss [format "die is %.4f:1, not 1.25:1" $die_ratio]
  }

  # Macro rows: pins face logic, channels of 40 um or none
  set halo 40.0
  foreach inst $macros {
    set name   [$inst getName]
    set master [$inst getMaster]
    set pin_low 1e12
    set pin_high -1e12
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set pin_low  [expr {min($pin_low, [$shape yMin])}]
          set pin_high [expr {max($pin_high, [$shape yMax])}]
        }
      }
    }
    if {$pin_low != 0} {
      miss "$name: signal pins of [$master getName] are not all on its bottom edge"
    }
    set box [$inst getBBox]
    set facing [expr {[$inst getOrient] in {MX R180} ? "north" : "south"}]
    if {$facing eq "north"} {
      set edge [$box yMax]
      set room [expr {[$core yMax] - $edge}]
    } else {
      set edge [$box yMin]
      set room [expr {$edge - [$core yMin]}]
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      if {[$obox xMin] >= [$box xMax] || [$obox xMax] <= [$box xMin]} {
        continue
      }
      if {$facing eq "north" && [$obox yMin] >= $edge} {
        set room [expr {min($room, [$obox yMin] - $edge)}]
      } elseif {$facing eq "south" && [$obox yMax] <= $edge} {
        set room [expr {min($room, $edge - [$obox yMax])}]
      }
    }
    puts [format "check_targets: %-44s %-4s pins face %s, %.2f um of room" $name [$inst getOrient] $facing [microns $room]]
    if {[microns $room] < $halo} {
      miss "$name: its pins face only [format %.2f [microns $room]] um of room"
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      set gap_x [expr {max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax])}]
      set gap_y [expr {max([$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax])}]
      set gap [microns [expr {max($gap_x, $gap_y)}]]
      if {$gap < $halo - 1.0 && $gap > 0.0} {
        miss "$name and [$other getName] leave a channel of [format %.2f $gap] um"
      }
    }
  }

  # Keep-outs: a soft blockage over every macro and its halo, and over the
  # channel mouths
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend soft [$blockage getBBox]
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set covered 0
    foreach area $soft {
      if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      miss "[$inst getName] has no soft blockage over it and its halo"
    }
  }
  if {[llength $soft] < [llength $macros] + 2} {
    miss "[llength $soft] soft blockages, fewer than the macros and the two channel mouths"
  }
  puts "check_targets: [llength $macros] macros, [llength $soft] soft blockages"
}

# ------------------------------------------------------------------------------
# Placement stage
# ------------------------------------------------------------------------------

if {$::env(CHECK_STAGE) eq "placement"} {

  # Spare cells, whose area stands beside the frozen netlist's utilization.
  # Global placement holds none yet.
  set spare_cells 0
  set spare_ties  0
  set spare_area  0.0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match sg13g2_tie* [$master getName]]} {
      incr spare_ties
    } else {
      incr spare_cells
    }
  }
  puts [format "check_targets: %d spare cells and %d tie cells, %.0f um2, %.2f%% of the core" \
    $spare_cells $spare_ties $spare_area [expr {100.0 * $spare_area / ([microns [$core dx]] * [microns [$core dy]])}]]

  # Pin sides by prefix
  set sides {
    smp_*     left
    pe_*      top
    chp_*     right
    apb_*     bottom
    clk       bottom
    pclk      bottom
    rst_n     bottom
    presetn   bottom
    scan_*    bottom
  }
  set counted 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set side ""
    foreach {pattern wanted} $sides {
      if {[string match $pattern $name]} {
        set side $wanted
        break
      }
    }
    if {$side eq ""} {
      miss "port $name has no side"
      continue
    }
    set box [$port getBBox]
    set at [dict create \
      left   [expr {[$box xMin] == [$die xMin]}] \
      right  [expr {[$box xMax] == [$die xMax]}] \
      bottom [expr {[$box yMin] == [$die yMin]}] \
      top    [expr {[$box yMax] == [$die yMax]}]]
    if {![dict get $at $side]} {
      miss "port $name is not on the $side edge"
    }
    foreach bpin [$port getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
          miss "port $name has a pin on $layer"
        }
      }
    }
    if {[string match apb_* $name] && [$box xMin] < ([$die xMax] + [$die xMin]) / 2} {
      miss "port $name is not in the south-east"
    }
    incr counted
  }
  puts "check_targets: $counted ports on their sides"

  # Chains, traced from each scan_in port through the port and repair buffers
  proc buffered {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach pin [[lindex $nets $index] getITerms] {
        set cell [$pin getInst]
        if {[$pin isInputSignal] && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
          set out [[$cell findITerm X] getNet]
          if {$out ne "NULL"} {
            lappend nets $out
          }
        }
      }
    }
    return $nets
  }

  set in_chain [dict create]
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set last ""
    while {$net ne "NULL"} {
      set next ""
      foreach reached [buffered $net] {
        foreach pin [$reached getITerms] {
          if {[[$pin getMTerm] getName] eq "SCD"} {
            set next [$pin getInst]
          }
        }
      }
      if {$next eq ""} {
        break
      }
      if {[dict exists $in_chain [$next getName]]} {
        miss "chain $chain runs into [$next getName] again"
        break
      }
      dict set in_chain [$next getName] $chain
      set last $next
      incr length
      set net [[$next findITerm Q] getNet]
    }
    if {$length == 0} {
      miss "chain $chain holds no flip-flop"
      continue
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set ends 0
    foreach reached [buffered $net] {
      if {$out ne "NULL" && [$out getNet] eq $reached} {
        set ends 1
      }
    }
    if {!$ends} {
      miss "chain $chain does not end at scan_out\[$chain\]"
    }
    if {[string match *stage_1* [$last getName]]} {
      miss "chain $chain ends on synchronizer stage [$last getName]"
    }
    puts "check_targets: chain $chain of $length flip-flops, ends on [$last getName]"
  }
  # Spare flip-flops stay off the chains, with the scan enable tied low and
  # the output open
  set scan_flops  0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        set enable [[$inst findITerm SCE] getNet]
        set tied 0
        if {$enable ne "NULL"} {
          foreach pin [$enable getITerms] {
            if {[[$pin getInst] getMaster] eq [$db findMaster sg13g2_tielo]} {
              set tied 1
            }
          }
        }
        if {!$tied} {
          miss "spare [$inst getName] has no tied scan enable"
        }
        if {[[$inst findITerm Q] getNet] ne "NULL"} {
          miss "spare [$inst getName] drives a net"
        }
        continue
      }
      incr scan_flops
      if {![dict exists $in_chain [$inst getName]]} {
        miss "[$inst getName] is on no chain"
      }
    } elseif {[string match sg13g2_df* [[$inst getMaster] getName]]} {
      miss "[$inst getName] is no scan flip-flop"
    }
  }
  puts "check_targets: $scan_flops scan flip-flops on 8 chains, $spare_flops spare flip-flops off them"

  # Every synchronizer first stage feeds its second stage alone
  foreach inst [$block getInsts] {
    if {![string match *stage_1* [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set readers {}
    foreach pin [[[$inst findITerm Q] getNet] getITerms] {
      if {[$pin isInputSignal] && [$pin getInst] ni $readers} {
        lappend readers [$pin getInst]
      }
    }
    if {[llength $readers] != 1} {
      miss "synchronizer stage [$inst getName] feeds [llength $readers] cells"
    }
  }

  # The scan enable is a tree within the fan-out limit
  set widest 0
  foreach net [$block getNets] {
    set loads 0
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getName] eq "SCE"} {
        incr loads
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts "check_targets: scan enable drives at most $widest enables a net"
  if {$widest > 8} {
    miss "a scan enable net drives $widest enables"
  }

  # Layers: signals up to Metal5, supplies up to TopMetal1, nothing on TopMetal2
  # A release's settings may include those of the release before it
  set config_file $::env(CHECK_CONFIG)
  set config ""
  while {$config_file ne ""} {
    set channel [open $config_file]
    set text [read $channel]
    close $channel
    append config $text
    set folder [file dirname $config_file]
    set config_file ""
    if {[regexp -line {^include \$\(dir \$\(DESIGN_CONFIG\)\)(\S+)$} $text -> included]} {
      set config_file [file join $folder $included]
    }
  }
  if {![regexp {MAX_ROUTING_LAYER\s*=\s*Metal5\s} $config]} {
    miss "the flow does not stop signal routing at Metal5"
  }
  set channel [open $::env(CHECK_ROUTING)]
  set routing [read $channel]
  close $channel
  if {![regexp {set_routing_layers -signal Metal\d-Metal5 } $routing]} {
    miss "the global router's signal layers do not end at Metal5"
  }
  set top_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          continue
        }
        if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
          incr top_shapes
        }
      }
    }
  }
  if {$top_shapes} {
    miss "$top_shapes supply shapes on TopMetal2"
  }
  foreach net {VDD VSS} {
    set supply [$block findNet $net]
    set layers {}
    foreach port [$supply getBTerms] {
      foreach bpin [$port getBPins] {
        foreach shape [$bpin getBoxes] {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
    if {![llength $layers] || [lsort -unique $layers] ne "TopMetal1"} {
      miss "$net block pins lie on [lsort -unique $layers], not TopMetal1 alone"
    }
  }
}

puts "check_targets: [expr {$misses ? "$misses misses" : "pass"}]"
exit [expr {$misses ? 1 : 0}]
