# ==============================================================================
# utilization.tcl
# Starting utilization of the floorplan against its target
# ==============================================================================

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block     [ord::get_db_block]
set dbu       [$block getDefUnits]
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

# Fill, decap, antenna and tap cells carry no logic and are left out
set cell_area   0.0
set cell_count  0
set macro_area  0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    if {![$inst isPlaced]} {
      puts "utilization: MISS macro [$inst getName] is not placed"
      exit 1
    }
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {$cell_count == 0} {
  puts "utilization: MISS the layout holds no standard cell"
  exit 1
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "utilization: standard cells %12.0f um2 in %d cells" $cell_area $cell_count]
puts [format "utilization: macros         %12.0f um2 in %d macros" $macro_area $macro_count]
puts [format "utilization: core           %12.0f um2 (%.2f x %.2f um)" $core_area [microns [$core dx]] [microns [$core dy]]]
puts [format "utilization: (%.0f + %.0f) / %.0f = %.2f%%" $cell_area $macro_area $core_area $utilization]

set result [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "UTILIZATION %s: %.2f%% of the core, target %s%% within %s" $result $utilization $target $tolerance]
if {$result ne "PASS"} {
  exit 1
}
