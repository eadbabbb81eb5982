# ==============================================================================
# utilization.tcl
# Starting utilization of the floorplan against its target
# ==============================================================================

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
lassign $::env(CHECK_HALO) halo_x halo_y
set target    $::env(CHECK_TARGET)
set tolerance $::env(CHECK_TOLERANCE)

proc microns {value} {
  expr {double($value) / $::dbu}
}

# ------------------------------------------------------------------------------
# Cells and macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Taps, fill and other physical cells carry no logic and are left out
set cell_area  0.0
set cell_count 0
set macro_area 0.0
set keep_outs  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    if {![$inst isPlaced]} {
      puts "utilization: MISS macro [$inst getName] is not placed"
      exit 1
    }
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + $area}]
    lappend keep_outs [list \
      [expr {max([microns [$box xMin]] - $halo_x, [microns [$core xMin]])}] \
      [expr {max([microns [$box yMin]] - $halo_y, [microns [$core yMin]])}] \
      [expr {min([microns [$box xMax]] + $halo_x, [microns [$core xMax]])}] \
      [expr {min([microns [$box yMax]] + $halo_y, [microns [$core yMax]])}]]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {$cell_count == 0} {
  puts "utilization: MISS the database holds no standard cell"
  exit 1
}

# ------------------------------------------------------------------------------
# Area of the macros with their halos
# ------------------------------------------------------------------------------

# Halos of neighbouring macros overlap, so the union is measured on a grid of
# the rectangles' own edges
set xs [lsort -real -unique [concat {*}[lmap box $keep_outs {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -real -unique [concat {*}[lmap box $keep_outs {list [lindex $box 1] [lindex $box 3]}]]]
set keep_out_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x0 [lindex $xs $i]
  set x1 [lindex $xs [expr {$i + 1}]]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [lindex $ys [expr {$j + 1}]]
    foreach box $keep_outs {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} {
        set keep_out_area [expr {$keep_out_area + ($x1 - $x0) * ($y1 - $y0)}]
        break
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set free_area   [expr {$core_area - $keep_out_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set with_macros [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "utilization: core          %12.0f um2 (%.2f x %.2f um)" $core_area [microns [$core dx]] [microns [$core dy]]]
puts [format "utilization: macros        %12.0f um2 in %d macros" $macro_area [llength $keep_outs]]
puts [format "utilization: with halos    %12.0f um2 (halo %s x %s um)" $keep_out_area $halo_x $halo_y]
puts [format "utilization: free for cells %11.0f um2" $free_area]
puts [format "utilization: cells         %12.0f um2 in %d cells" $cell_area $cell_count]
puts [format "utilization: cells and macros over the whole core %.2f%%" $with_macros]

set result [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "UTILIZATION %s: %.2f%% of the free core, target %s%% within %s" $result $utilization $target $tolerance]
if {$result ne "PASS"} {
  exit 1
}
