# ==============================================================================
# check_withdrawn.tcl
# A netlist naming the withdrawn 1024x64 fails to link
# ==============================================================================

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef [read_lines $::env(CHECK_MACROS)/lefs.txt] {
  read_lef $lef
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [read_lines $::env(CHECK_MACROS)/slow_libs.txt] {
  read_liberty $lib
}

# One netlist for each shape, linked in turn: the kept shape must link and
# the withdrawn one must not
set failed 0
foreach {shape expected} {512x64 links 1024x64 fails} {
  set top "bank_$shape"
  set netlist $::env(CHECK_OUT)/$top.v
  set channel [open $netlist w]
  puts $channel "module $top (input clk);"
  puts $channel "  RM_IHPSG13_1P_${shape}_c2_bm_bist u_bank (.A_CLK(clk));"
  puts $channel "endmodule"
  close $channel

  read_verilog $netlist
  set result [expr {[catch {link_design $top} message] ? "fails" : "links"}]
  puts "check_withdrawn: a netlist naming $shape $result"
  if {$result ne $expected} {
    puts "MISS  a netlist naming $shape $result"
    set failed 1
  }
}
puts "check_withdrawn: [expr {$failed ? "fail" : "pass"}]"
exit $failed
