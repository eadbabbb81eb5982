# ==============================================================================
# status_eco.tcl
# Metal-only status crossing fix on the routed database
# ==============================================================================

# The request synchronizer and the acknowledge of the core's status side are
# stored inverted, so that their reset value of 0 reads as busy. One spare
# inverter goes ahead of the first stage, and one behind each register whose
# value the logic reads. Scan data pins stay on the stored values, so the
# chains shift as before.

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

set request_net     [[pin_of $stage_1 D] getNet]
set seen_net        [[pin_of $stage_2 Q] getNet]
set acknowledge_net [[pin_of $acknowledge Q] getNet]

# Loads that read the value, as against the next register of the chain and
# the scan data pins, which keep the stored value
proc logic_loads {net skip} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || [list [$iterm getInst] $pin] in $skip} {
      continue
    }
    lappend loads $iterm
  }
  if {[llength $loads] == 0} {
    error "eco: [$net getName] has no load to move"
  }
  return $loads
}

set seen_loads        [logic_loads $seen_net [list [list $acknowledge D]]]
set acknowledge_loads [logic_loads $acknowledge_net {}]

# ------------------------------------------------------------------------------
# Nearest spare cluster of the register file
# ------------------------------------------------------------------------------

# A cluster holds two inverters; a NOR2 with one input left tied low serves
# as the third. The datapath's nearest cluster lies 10 um closer, but the
# input pin of its second inverter sits under another net's Metal2 wire,
# which the router then moves.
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
set nor_gates {}
foreach inst [$block getInsts] {
  if {![string match ${best_cluster}_* [$inst getName]]} {
    continue
  }
  switch -glob [[$inst getMaster] getName] {
    sg13g2_inv_* { lappend inverters $inst }
    sg13g2_nor2_* { lappend nor_gates $inst }
  }
}
set inverters [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $inverters]
set nor_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nor_gates]
if {[llength $inverters] < 2 || [llength $nor_gates] < 1} {
  error "eco: $best_cluster lacks two inverters and a NOR2"
}
puts [format "eco: cluster %s, %.1f um from the registers" $best_cluster [expr {double($best_distance) / $dbu}]]

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

# Spares are held by dont_touch through every repair; the hold is lifted for
# the rewiring only.
foreach inst [list {*}[lrange $inverters 0 1] [lindex $nor_gates 0]] {
  $inst setDoNotTouch 0
}

global_route -start_incremental

set touched [list $request_net $seen_net $acknowledge_net]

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

# Drives the given loads from a spare's output on a new net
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
}

# Request into the first stage, inverted
set inverter [lindex $inverters 0]
spare_input [pin_of $inverter A] $request_net
spare_output $inverter Y eco_status_request_n [list [pin_of $stage_1 D]]

# Request seen, back to its true value for the load condition
set inverter [lindex $inverters 1]
spare_input [pin_of $inverter A] $seen_net
spare_output $inverter Y eco_status_request_seen $seen_loads

# Acknowledge, back to its true value for the logic and the APB side
set nor_gate [lindex $nor_gates 0]
spare_input [pin_of $nor_gate A] $acknowledge_net
spare_output $nor_gate Y eco_status_acknowledge $acknowledge_loads

foreach inst [list {*}[lrange $inverters 0 1] $nor_gate] {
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
