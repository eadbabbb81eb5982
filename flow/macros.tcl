# ==============================================================================
# macros.tcl
# Macro rows placed from the core edges
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set row_height 3.78
set site_width 0.48

# ------------------------------------------------------------------------------
# Placement table
# ------------------------------------------------------------------------------

# Offsets of each lower-left corner from the core's lower-left corner. Width
# and height are those of the macro, so a row can hang from the north or east
# edge. Pins are on the bottom edge in R0, so MX turns them north.
set placements {
  {*u_bank0*        {0}                      {0}                        MX}
  {*u_bank1*        {0}                      {291}                      R0}
  {*u_taps*         {0}                      {543}                      R0}
  {*u_mem_forward*  {300}                    {650}                      MX}
  {*u_mem_backward* {830}                    {650}                      MX}
  {*u_mem_path*     {0}                      {$core_height - $height}   R0}
  {*u_mem_lags*     {476}                    {$core_height - $height}   R0}
  {*u_mem_solution* {$core_width - $width}   {$core_height - $height}   R0}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set placed {}
foreach entry $placements {
  lassign $entry pattern x_offset y_offset orientation
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: $pattern matches [llength $found] macros ([lmap inst $found {$inst getName}])"
  }
  set inst [lindex $found 0]
  set master [$inst getMaster]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]

  # Offsets snap to the nearest site and row, and down where that would leave
  # the core
  set x [expr {round([expr $x_offset] / $site_width) * $site_width}]
  set y [expr {round([expr $y_offset] / $row_height) * $row_height}]
  if {$x + $width > $core_width} {
    set x [expr {floor(($core_width - $width) / $site_width) * $site_width}]
  }
  if {$y + $height > $core_height} {
    set y [expr {floor(($core_height - $height) / $row_height) * $row_height}]
  }
  set x [expr {$core_x0 + $x}]
  set y [expr {$core_y0 + $y}]

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-48s %-34s %8.2f %8.2f %s" [$inst getName] [$master getName] \
    [expr {$x - $core_x0}] [expr {$y - $core_y0}] $orientation]
  lappend placed $inst
}

foreach inst $macros {
  if {$inst ni $placed} {
    error "macros: [$inst getName] ([[$inst getMaster] getName]) has no place in the table"
  }
}

# ------------------------------------------------------------------------------
# Halos and channel blockages
# ------------------------------------------------------------------------------

# Each macro keeps 40 um on its three closed sides and none on its pin edge,
# where the registers at its pins stand. The halo is a soft blockage owned by
# the macro, and it is not clipped to the die.
set halo 40.0
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
  set south $halo_dbu
  set north $halo_dbu
  switch [$inst getOrient] {
    R0 - MY   { set south 0 }
    MX - R180 { set north 0 }
    default   { error "macros: [$inst getName] is turned [$inst getOrient], which leaves its pin edge on a side" }
  }
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $south}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $north}] $inst]
  $blockage setSoft
}
puts "macros: [llength $macros] soft blockages over the macros and their halos"

# The halos run on across the east mouths of the read and tap channels, so
# that the wires leaving each channel find free rows
proc macro_box {pattern} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
  }
  error "macros: no macro matches $pattern"
}

foreach {lower upper} {*u_bank0* *u_bank1* *u_bank1* *u_taps*} {
  lassign [macro_box $lower] - - lower_x1 lower_y1
  lassign [macro_box $upper] - upper_y0 upper_x1 -
  set mouth_x [expr {min($lower_x1, $upper_x1)}]
  set blockage [create_blockage -soft -region [list $mouth_x $lower_y1 [expr {$mouth_x + $halo}] $upper_y0]]
  puts [format "macros: soft blockage over the mouth between %s and %s, %.2f to %.2f um high" \
    $lower $upper $lower_y1 $upper_y0]
}
