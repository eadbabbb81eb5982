# ==============================================================================
# pins.tcl
# Port pins by edge, next to the logic they serve
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc macro_box {pattern} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
  }
  error "pins: no macro matches $pattern"
}

proc ports {args} {
  set block [ord::get_db_block]
  set names {}
  foreach port [$block getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$port getName]]} {
        lappend names [$port getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $args"
  }
  return $names
}

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]

lassign [macro_box *u_bank0*]     - - bank_x1 bank0_y1
lassign [macro_box *u_bank1*]     - bank1_y0 - -
lassign [macro_box *u_taps*]      - taps_y0 - -
lassign [macro_box *u_mem_path*]  - - path_x1 -
lassign [macro_box *u_mem_lags*]  lags_x0 - - -

# ------------------------------------------------------------------------------
# Edges
# ------------------------------------------------------------------------------

# West: samples enter at the read channel, where the ingest stands
set_io_pin_constraint -pin_names [ports smp_*] \
  -region [format "left:%.2f-%.2f" $bank0_y1 $bank1_y0]

# North: path estimates drop into the solver band through the gap between the
# path-estimate and correlation macros
set_io_pin_constraint -pin_names [ports pe_*] \
  -region [format "top:%.2f-%.2f" $path_x1 $lags_x0]

# East: chips leave beside the FIR lanes, between the read and tap channels
set_io_pin_constraint -pin_names [ports chp_*] \
  -region [format "right:%.2f-%.2f" $bank0_y1 $taps_y0]

# South: clocks, resets and scan east of the chip buffer, then the APB port
# at the register file in the south-east corner
set apb_x0 [expr {$die_width - 600.0}]
set_io_pin_constraint -pin_names [ports clk rst_n pclk presetn scan_*] \
  -region [format "bottom:%.2f-%.2f" [expr {$bank_x1 + 40.0}] $apb_x0]
set_io_pin_constraint -pin_names [ports apb_*] \
  -region [format "bottom:%.2f-%.2f" $apb_x0 [expr {$die_width - 30.0}]]
