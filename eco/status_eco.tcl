# ==============================================================================
# status_eco.tcl
# Metal-only status crossing fix on the routed database
# ==============================================================================

# The core's request synchronizer and acknowledge keep their state through a
# core reset, and the load of the status copy waits for the end of the reset.
# Their reset pins move to a spare tie-high cell, and a spare inverter and
# NOR2 add the core reset to the load condition. Scan pins stay as they are.

set start  $::env(ECO_START)
set work   $::env(ECO_WORK)
set output $::env(ECO_OUTPUT)

read_db $start
source flow/fastroute.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_of {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Registers of the status side
# ------------------------------------------------------------------------------

set stage_1     [find_inst {u_status_sync.u_request_sync.stage_1$_DFF_PP0_}]
set stage_2     [find_inst {u_status_sync.u_request_sync.stage_2$_DFF_PP0_}]
set acknowledge [find_inst {u_status_sync.status_acknowledge$_DFF_PP0_}]

set reset_net       [[pin_of $acknowledge RESET_B] getNet]
set seen_net        [[pin_of $stage_2 Q] getNet]
set acknowledge_net [[pin_of $acknowledge Q] getNet]

foreach inst [list $stage_1 $stage_2] {
  if {[[pin_of $inst RESET_B] getNet] ne $reset_net} {
    error "eco: [$inst getName] is not on the acknowledge's reset net"
  }
}

# The load condition is a NAND2 of the request seen and the inverted
# acknowledge
set load_gate ""
foreach iterm [$seen_net getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_nand2_* [[$inst getMaster] getName]]} {
    set load_gate $inst
  }
}
if {$load_gate eq ""} {
  error "eco: no NAND2 reads [$seen_net getName]"
}
set load_pin ""
foreach pin {A B} {
  set net [[pin_of $load_gate $pin] getNet]
  if {$net eq $seen_net} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]]
        && [[[pin_of $inst A] getNet] getName] eq [$acknowledge_net getName]} {
      set load_pin [pin_of $load_gate $pin]
    }
  }
}
if {$load_pin eq ""} {
  error "eco: [$load_gate getName] does not read the inverted acknowledge"
}
puts "eco: load condition [$load_gate getName]/[[$load_pin getMTerm] getName] on [[$load_pin getNet] getName]"

# ------------------------------------------------------------------------------
# Nearest spare cluster of the register file
# ------------------------------------------------------------------------------

# The register file's clusters are taken, since the datapath's nearest one
# has its inverters' input pins under other nets' Metal2 wires, which the
# router then moves.
set x_sum 0
set y_sum 0
foreach inst [list $stage_1 $stage_2 $acknowledge] {
  lassign [centre $inst] x y
  incr x_sum $x
  incr y_sum $y
}
set x_mid [expr {$x_sum / 3}]
set y_mid [expr {$y_sum / 3}]

set best_cluster ""
set best_distance 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_apb_[0-9]+)_[0-9]+_inv_} [$inst getName] -> cluster]} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $x_mid) + abs($y - $y_mid)}]
  if {$best_cluster eq "" || $distance < $best_distance} {
    set best_cluster  $cluster
    set best_distance $distance
  }
}

set inverters {}
set nor_gates  {}
set tie_highs  {}
foreach inst [$block getInsts] {
  if {![string match ${best_cluster}_* [$inst getName]]} {
    continue
  }
  switch -glob [[$inst getMaster] getName] {
    sg13g2_inv_*  { lappend inverters $inst }
    sg13g2_nor2_* { lappend nor_gates $inst }
    sg13g2_tiehi  { lappend tie_highs $inst }
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set inverters [lsort -command $by_name $inverters]
set nor_gates [lsort -command $by_name $nor_gates]
set tie_highs [lsort -command $by_name $tie_highs]
if {[llength $inverters] < 1 || [llength $nor_gates] < 1 || [llength $tie_highs] < 1} {
  error "eco: $best_cluster lacks an inverter, a NOR2 or a tie-high cell"
}
set inverter [lindex $inverters 0]
set nor_gate [lindex $nor_gates 0]
set tie_net  [[pin_of [lindex $tie_highs 0] L_HI] getNet]
puts [format "eco: cluster %s, %.1f um from the registers" $best_cluster [expr {double($best_distance) / $dbu}]]

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

# Spares are held by dont_touch through every repair; the hold is lifted for
# the rewiring only.
foreach inst [list $inverter $nor_gate] {
  $inst setDoNotTouch 0
}

global_route -start_incremental

set touched [list $reset_net $acknowledge_net [$load_pin getNet]]

# Takes a spare's input off its tie net onto a signal
proc spare_input {iterm net} {
  upvar touched touched
  set tie [$iterm getNet]
  if {$tie eq "NULL" || ![string match spare_* [$tie getName]]} {
    error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not tied"
  }
  if {$tie ni $touched} {
    lappend touched $tie
  }
  set held [$tie isDoNotTouch]
  $tie setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $tie setDoNotTouch $held
}

# A spare's output on a new net, driving the given pins
proc spare_output {inst pin name loads} {
  upvar touched touched
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  [pin_of $inst $pin] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lappend touched $net
  return $net
}

# Registers off the reset, onto the spare tie-high cell
set held [$tie_net isDoNotTouch]
$tie_net setDoNotTouch 0
foreach inst [list $stage_1 $stage_2 $acknowledge] {
  set iterm [pin_of $inst RESET_B]
  $iterm disconnect
  $iterm connect $tie_net
}
$tie_net setDoNotTouch $held
lappend touched $tie_net

# Core reset, active high
spare_input [pin_of $inverter A] $reset_net
set core_reset [spare_output $inverter Y eco_status_core_reset {}]

# Acknowledge low and the core out of reset, into the load condition
spare_input [pin_of $nor_gate A] $acknowledge_net
spare_input [pin_of $nor_gate B] $core_reset
spare_output $nor_gate Y eco_status_load_allowed [list $load_pin]

foreach inst [list $inverter $nor_gate] {
  $inst setDoNotTouch 1
  puts "eco: spare [$inst getName] ([[$inst getMaster] getName]) used"
}
puts "eco: reset pins of three registers on [$tie_net getName]"

write_db $work/1_rewired.odb

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: net [$net getName] ([llength [$net getITerms]] pins) rerouted"
}
puts "eco: [llength $touched] nets rerouted"

global_route -end_incremental
write_db $work/2_global_route.odb

detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
write_db $work/3_route.odb

check_antennas -report_file $work/antennas.log

write_db $output
