# ==============================================================================
# floorplan.tcl
# Core and die outline from the measured area
# ==============================================================================

set row_height   3.78
set site_width   0.48
set utilization  0.56
set aspect       1.25

# Plan figures, used while the netlist holds no logic
set planned_cell_area 490000.0

# The macro rows need at least this core
set least_core_width  1540.0
set least_core_height 1232.0

# Room for the Metal5 and TopMetal1 ring, on whole rows and sites
set margin_rows  6
set margin_sites 59

# ------------------------------------------------------------------------------
# Measured areas
# ------------------------------------------------------------------------------

# Buffers are left out, since the floorplan removes them before placement.
# Flip-flops count at the size of their scan twins, which replace them before
# the grid is built.
set synthesized_area 0.0
set cell_area  0.0
set cell_count 0
set macro_area 0.0
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set synthesized_area [expr {$synthesized_area + $area}]
  if {[string match sg13g2_df* [$master getName]]} {
    set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
}

if {$cell_area > 0.0} {
  set used_cell_area $cell_area
  set source "measured"
} else {
  set used_cell_area $planned_cell_area
  set source "planned"
}

# ------------------------------------------------------------------------------
# Core
# ------------------------------------------------------------------------------

set core_area [expr {($used_cell_area + $macro_area) / $utilization}]
set height [expr {max(sqrt($core_area / $aspect), $least_core_height)}]
set width  [expr {max($aspect * $height, $least_core_width)}]

set rows  [expr {int(ceil($height / $row_height - 1e-9))}]
set sites [expr {int(ceil($width / $site_width - 1e-9))}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]

set core_x [expr {$margin_sites * $site_width}]
set core_y [expr {$margin_rows * $row_height}]
set die_width  [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]

puts "floorplan: synthesized cells   [format %10.0f $synthesized_area] um2 in $cell_count cells (without buffers)"
puts "floorplan: with scan twins     [format %10.0f $cell_area] um2"
puts "floorplan: macros              [format %10.0f $macro_area] um2"
puts "floorplan: cell area used      [format %10.0f $used_cell_area] um2 ($source)"
puts "floorplan: core at [format %.0f [expr {$utilization * 100}]]%          [format %10.0f $core_area] um2, [format %.1f [expr {sqrt($core_area / $aspect) * $aspect}]] x [format %.1f [expr {sqrt($core_area / $aspect)}]] um"
puts "floorplan: least core          [format %.2f $least_core_width] x [format %.2f $least_core_height] um"
puts "floorplan: core                [format %.2f $core_width] x [format %.2f $core_height] um ($sites sites, $rows rows)"
puts "floorplan: die                 [format %.2f $die_width] x [format %.2f $die_height] um, [format %.4f [expr {$die_width / $die_height}]]:1"
puts "floorplan: utilization         [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
