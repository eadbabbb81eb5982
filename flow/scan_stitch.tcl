# ==============================================================================
# scan_stitch.tcl
# Scan chains by location and the scan_en tree
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Chains 0 to 6 share the core clock, chain 7 takes the APB clock
set chain_clocks {clk clk clk clk clk clk clk pclk}
set tree_buffer  sg13g2_buf_4
set tree_fanout  8

proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input ""
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
        set input $pin
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc pin_location {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin_name} {
  set pin [$inst findITerm $pin_name]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin_name"]
    $pin connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# Scan flip-flops by clock
# ------------------------------------------------------------------------------

set flops [dict create clk {} pclk {}]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', which no chain takes"
  }
  dict lappend flops $clock $inst
  if {[string match *stage_1* [$inst getName]]} {
    lappend first_stages $inst
  }
}

# A synchronizer's first stage is followed by its second stage, so that it
# feeds nothing but that flip-flop
set second_of [dict create]
foreach inst $first_stages {
  set readers {}
  foreach pin [[output_net $inst Q] getITerms] {
    if {[$pin isInputSignal]} {
      lappend readers [$pin getInst]
    }
  }
  if {[llength $readers] != 1 || ![string match sg13g2_sdf* [[[lindex $readers 0] getMaster] getName]]} {
    error "scan_stitch: synchronizer stage [$inst getName] feeds [llength $readers] cells, not one flip-flop"
  }
  dict set second_of [$inst getName] [lindex $readers 0]
}
set second_names [lmap inst [dict values $second_of] {$inst getName}]

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# The flops of a clock are cut into as many vertical stripes as the clock has
# chains, and each stripe is walked in rows of alternating direction
set row_pitch [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set chains {}
foreach clock {clk pclk} {
  set members {}
  foreach inst [dict get $flops $clock] {
    if {[$inst getName] ni $second_names} {
      lassign [pin_location [$inst findITerm CLK]] x y
      lappend members [list $x $y $inst]
    }
  }
  set count [llength [lsearch -all $chain_clocks $clock]]
  set members [lsort -integer -index 0 $members]
  set size [expr {int(ceil(double([llength $members]) / $count))}]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set part [lrange $members [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]
    set keyed {}
    foreach member $part {
      lassign $member x y inst
      set row [expr {$y / $row_pitch}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $key $inst]
    }
    set order {}
    foreach member [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      set inst [lindex $member 2]
      lappend order $inst
      if {[dict exists $second_of [$inst getName]]} {
        lappend order [dict get $second_of [$inst getName]]
      }
    }
    lappend chains $order
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set order [lindex $chains $chain]
  if {![llength $order]} {
    error "scan_stitch: chain $chain has no flip-flop"
  }
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: the design has no scan_in\[$chain\] or scan_out\[$chain\] port"
  }

  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach inst $order {
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      $data disconnect
    }
    $data connect $previous
    set previous [output_net $inst Q]
  }

  # The tied-off output takes the last flop's Q instead
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    foreach pin [$old_net getITerms] {
      set cell [$pin getInst]
      $pin disconnect
      if {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
        odb::dbInst_destroy $cell
      }
    }
    $scan_out disconnect
    if {![llength [$old_net getBTerms]]} {
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $previous

  set last [lindex $order end]
  if {[$last getName] in [lmap inst $first_stages {$inst getName}]} {
    error "scan_stitch: chain $chain ends on synchronizer stage [$last getName]"
  }
  puts [format "scan_stitch: chain %d on %-4s %5d flip-flops, from %s to %s" $chain \
    [lindex $chain_clocks $chain] [llength $order] [[lindex $order 0] getName] [$last getName]]
}

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------

# Sinks are grouped by halving the larger extent until a group fits one buffer,
# then the buffers are grouped the same way up to the port
proc split_sinks {sinks fanout} {
  if {[llength $sinks] <= $fanout} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [split_sinks [lrange $sorted $half end] $fanout]]
}

set scan_enable [$block findNet scan_en]
set sinks {}
foreach pin [$scan_enable getITerms] {
  lassign [pin_location $pin] x y
  lappend sinks [list $x $y $pin]
}
set buffer_master [$db findMaster $tree_buffer]
set level 0
set buffers 0
while {[llength $sinks] > $tree_fanout} {
  set next {}
  set index 0
  foreach group [split_sinks $sinks $tree_fanout] {
    set name "scan_en_tree_${level}_$index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $net
    set x_sum 0
    set y_sum 0
    foreach sink $group {
      lassign $sink x y pin
      $pin disconnect
      $pin connect $net
      incr x_sum $x
      incr y_sum $y
    }
    set x [expr {$x_sum / [llength $group]}]
    set y [expr {$y_sum / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    $input connect $scan_enable
    lappend next [list $x $y $input]
    incr index
    incr buffers
  }
  set sinks $next
  incr level
}
global_connect
puts "scan_stitch: scan_en tree of $buffers buffers in $level levels"
