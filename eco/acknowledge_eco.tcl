# ==============================================================================
# acknowledge_eco.tcl
# Metal-only acknowledge hold on release 1.1's database
# ==============================================================================

# The core's status acknowledge may fall but not rise while the core is in
# reset. A spare OAI21 and inverter put the core reset and the acknowledge's
# own state into its D input:
#   D = request_seen & (rst_n | status_acknowledge)
# Scan pins stay as they are.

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
# Registers and the core reset
# ------------------------------------------------------------------------------

set stage_2     [find_inst {u_status_sync.u_request_sync.stage_2$_DFF_PP0_}]
set acknowledge [find_inst {u_status_sync.status_acknowledge$_DFF_PP0_}]

set seen_net        [[pin_of $stage_2 Q] getNet]
set acknowledge_net [[pin_of $acknowledge Q] getNet]
set next_pin        [pin_of $acknowledge D]
if {[$next_pin getNet] ne $seen_net} {
  error "eco: [$acknowledge getName]/D is not on [$seen_net getName]"
}

# Release 1.1 took the core reset into the load condition through a spare
# inverter, whose input is the core side's synchronized reset.
set inverted_net [$block findNet eco_status_core_reset]
if {$inverted_net eq "NULL"} {
  error "eco: no net eco_status_core_reset, so the start is not release 1.1"
}
set reset_net ""
foreach iterm [$inverted_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    set reset_net [[pin_of $inst A] getNet]
  }
}
if {$reset_net eq ""} {
  error "eco: no inverter drives eco_status_core_reset"
}
puts "eco: core reset [$reset_net getName], request seen [$seen_net getName],\
  acknowledge [$acknowledge_net getName]"

# ------------------------------------------------------------------------------
# Nearest spare cluster of the register file
# ------------------------------------------------------------------------------

# As in release 1.1, only the register file's clusters are taken.
set x_sum 0
set y_sum 0
foreach inst [list $stage_2 $acknowledge] {
  lassign [centre $inst] x y
  incr x_sum $x
  incr y_sum $y
}
set x_mid [expr {$x_sum / 2}]
set y_mid [expr {$y_sum / 2}]

set best_cluster ""
set best_distance 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_apb_[0-9]+)_[0-9]+_o21ai_} [$inst getName] -> cluster]} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $x_mid) + abs($y - $y_mid)}]
  if {$best_cluster eq "" || $distance < $best_distance} {
    set best_cluster  $cluster
    set best_distance $distance
  }
}

# A spare is free while every input is on one of the cluster's tie nets
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

set inverters {}
set or_gates  {}
foreach inst [$block getInsts] {
  if {![string match ${best_cluster}_* [$inst getName]] || ![is_free $inst]} {
    continue
  }
  switch -glob [[$inst getMaster] getName] {
    sg13g2_inv_*   { lappend inverters $inst }
    sg13g2_o21ai_* { lappend or_gates $inst }
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set inverters [lsort -command $by_name $inverters]
set or_gates  [lsort -command $by_name $or_gates]
if {[llength $inverters] < 1 || [llength $or_gates] < 1} {
  error "eco: $best_cluster has no free inverter or OAI21"
}
set inverter [lindex $inverters end]
set or_gate  [lindex $or_gates 0]
puts [format "eco: cluster %s, %.1f um from the registers" $best_cluster [expr {double($best_distance) / $dbu}]]

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

# Spares are held by dont_touch through every repair; the hold is lifted for
# the rewiring only.
foreach inst [list $inverter $or_gate] {
  $inst setDoNotTouch 0
}

global_route -start_incremental

set touched [list $reset_net $acknowledge_net $seen_net]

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

# Core out of reset or acknowledge held, and the request seen
spare_input [pin_of $or_gate A1] $reset_net
spare_input [pin_of $or_gate A2] $acknowledge_net
spare_input [pin_of $or_gate B1] $seen_net
set hold_net [spare_output $or_gate Y eco_status_acknowledge_low {}]

# Into the acknowledge's D
spare_input [pin_of $inverter A] $hold_net
spare_output $inverter Y eco_status_acknowledge_next [list $next_pin]

foreach inst [list $or_gate $inverter] {
  $inst setDoNotTouch 1
  puts "eco: spare [$inst getName] ([[$inst getMaster] getName]) used"
}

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
