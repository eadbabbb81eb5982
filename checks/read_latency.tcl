# ==============================================================================
# read_latency.tcl
# Chip-buffer read stages from address register to lane operand
# ==============================================================================

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design ceq

set required_clocks $::env(CHECK_READ_CLOCKS)
set address_register {u_chip_buffer[./]chip_address}
set bank_macro       {u_chip_buffer[./]u_bank[01][./]u_macro$}
set lane_register    {u_fir[./]g_lane\[([0-9]+)\][./]}
set deepest          8

# Scan, clock and reset pins carry no read data
set side_pins {SCD SCE CLK RESET_B SET_B}

set misses 0
proc miss {text} {
  puts "read_latency: MISS $text"
  incr ::misses
}

proc cells_of {pins {skipped {}}} {
  set names [dict create]
  foreach pin $pins {
    if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] ni $skipped} {
      set cell [get_cells -of_objects $pin]
      dict set names [get_full_name $cell] $cell
    }
  }
  return [dict values $names]
}

proc macro_pins {macros pattern} {
  set pins {}
  foreach macro $macros {
    foreach pin [get_pins -of_objects $macro] {
      if {[string match $pattern [get_property $pin lib_pin_name]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc output_pins {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
  return $pins
}

# Registers that a set of pins reaches through logic alone
proc registers_after {pins} {
  if {![llength $pins]} {
    return {}
  }
  return [cells_of [get_fanout -from $pins -flat -endpoints_only] $::side_pins]
}

proc registers_before {pins} {
  if {![llength $pins]} {
    return {}
  }
  return [cells_of [get_fanin -to $pins -flat -startpoints_only]]
}

proc matching {cells pattern} {
  lmap cell $cells {expr {[regexp $pattern [get_full_name $cell]] ? $cell : [continue]}}
}

proc sample_names {cells} {
  set names [lsort [lmap cell $cells {get_full_name $cell}]]
  return "[llength $names]: [join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? ", ..." : ""}]"
}

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

set macros [matching [get_cells -hierarchical *] $bank_macro]
if {[llength $macros] != 2} {
  miss "found [llength $macros] chip-buffer bank macros, not 2"
}

# ------------------------------------------------------------------------------
# Address side
# ------------------------------------------------------------------------------

# Each register stage between the address register and the pins delays the
# macro's access by one clock
proc macro_clock {macro} {
  set stage [registers_before [macro_pins [list $macro] A_ADDR*]]
  for {set level 0} {$level < $::deepest && [llength $stage]} {incr level} {
    puts "read_latency: [get_full_name $macro] address, registers $level back, [sample_names $stage]"
    if {[llength [matching $stage $::address_register]]} {
      return [expr {$level + 1}]
    }
    set inputs {}
    foreach cell $stage {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni $::side_pins} {
          lappend inputs $pin
        }
      }
    }
    set stage [registers_before $inputs]
  }
  return ""
}

# ------------------------------------------------------------------------------
# Data side
# ------------------------------------------------------------------------------

# The first register of each lane that a bank's data reaches is its operand
# register
proc lane_stages {macro} {
  set lane_stage [dict create]
  set stage [registers_after [macro_pins [list $macro] A_DOUT*]]
  set seen [dict create]
  for {set level 1} {$level <= $::deepest && [llength $stage]} {incr level} {
    puts "read_latency: [get_full_name $macro] data, registers $level on, [sample_names $stage]"
    set next {}
    foreach cell $stage {
      set name [get_full_name $cell]
      if {[regexp $::lane_register $name -> lane] && ![dict exists $lane_stage $lane]} {
        dict set lane_stage $lane [list $level $name]
      }
      if {![dict exists $seen $name]} {
        dict set seen $name 1
        lappend next $cell
      }
    }
    set stage [registers_after [output_pins $next]]
  }
  return $lane_stage
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set clocks {}
foreach macro $macros {
  set bank [get_full_name $macro]
  set access [macro_clock $macro]
  if {$access eq ""} {
    miss "no read address register matching '$address_register' behind the address pins of $bank"
    continue
  }
  set lane_stage [lane_stages $macro]
  if {[dict size $lane_stage] != 4} {
    miss "the data of $bank reaches [dict size $lane_stage] lanes, not 4"
  }
  foreach lane [lsort -integer [dict keys $lane_stage]] {
    lassign [dict get $lane_stage $lane] level name
    set clock [expr {$access + $level}]
    lappend clocks $clock
    puts "read_latency: $bank access at clock $access, lane $lane operand $name at clock $clock"
    if {$clock != $required_clocks} {
      miss "lane $lane takes its operand from $bank at clock $clock, not $required_clocks"
    }
  }
}

if {$misses} {
  puts "READ LATENCY FAIL: $misses misses, operand clocks [join $clocks ,] against $required_clocks"
  exit 1
}
puts "READ LATENCY PASS: address register at clock 0, [llength $clocks] bank and lane operands at clock $required_clocks"
